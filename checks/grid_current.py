#!/usr/bin/env python3
# =============================================================================
# grid_current.py  Grid current density and static drop per rail
# =============================================================================

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

TILE_UM = 20.0
TOLERANCE_UM = 0.002
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SLIT_COLUMNS = ["layer", "net", "x0", "y0", "x1", "y1", "loss_x", "loss_y"]
SLIT_WIDE_UM = 30.0


# -----------------------------------------------------------------------------
# Technology LEF
# -----------------------------------------------------------------------------

def read_lef(path):
    """Layer order, DC limits (mA per um or per cut), fixed vias and minimum widths"""
    order, limits, cut_layers, vias, widths = [], {}, set(), {}, {}
    layer = via = via_layer = skip = None
    for line in open(path):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0].upper()
        if skip is not None:
            skip = None if key == "END" and words[1:2] == [skip] else skip
        elif key in ("PROPERTYDEFINITIONS", "VIARULE", "NONDEFAULTRULE", "SPACING") and layer is None \
                and via is None:
            skip = words[1] if key in ("VIARULE", "NONDEFAULTRULE") else words[0]
        elif key == "LAYER" and via is None and layer is None:
            layer = words[1]
            order.append(layer)
        elif key == "END" and layer is not None and words[1:2] == [layer]:
            layer = None
        elif layer is not None and key == "TYPE" and words[1].upper() == "CUT":
            cut_layers.add(layer)
        elif layer is not None and key == "WIDTH" and len(words) == 2 and layer not in widths:
            widths[layer] = float(words[1])
        elif layer is not None and key == "DCCURRENTDENSITY" and words[1].upper() == "AVERAGE":
            limits[layer] = float(words[2])
        elif key == "VIA" and layer is None:
            via, vias[words[1]] = words[1], defaultdict(list)
        elif via is not None and key == "LAYER":
            via_layer = words[1]
        elif via is not None and key == "RECT":
            vias[via][via_layer].append(tuple(float(value) for value in words[1:5]))
        elif via is not None and key == "END" and words[1:2] == [via]:
            via = None
    return order, limits, cut_layers, vias, widths


def read_macros(paths):
    """Size and supply pin rectangles by layer of each macro"""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0].upper()
            if key == "MACRO":
                macro = macros[words[1]] = {"size": (0.0, 0.0), "pins": defaultdict(list)}
            elif macro and key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro and key == "PIN":
                pin = words[1]
            elif macro and pin and key == "LAYER":
                layer = words[1]
            elif macro and pin and key == "RECT":
                macro["pins"][pin].append((layer, tuple(float(value) for value in words[-4:])))
            elif macro and pin and key == "END" and words[1:2] == [pin]:
                pin = None
    return macros


def placed(rect, location, orient, size):
    """A macro rectangle moved to its DEF location and orientation"""
    (x, y), (width, height) = location, size
    corners = []
    for px, py in ((rect[0], rect[1]), (rect[2], rect[3])):
        corners.append({"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py),
                        "FS": (px, height - py), "W": (height - py, px), "E": (py, width - px),
                        "FW": (py, px), "FE": (height - py, width - px)}[orient])
    (ax, ay), (bx, by) = corners
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


# -----------------------------------------------------------------------------
# DEF supply wiring
# -----------------------------------------------------------------------------

def generated_via(words, units):
    """Rectangles by layer of a VIARULE via of the DEF"""
    values = {}
    for index, word in enumerate(words):
        if word == "+":
            values[words[index + 1]] = words[index + 2:]
    bottom, cut, top = values["LAYERS"][:3]
    size_x, size_y = (int(value) / units for value in values["CUTSIZE"][:2])
    space_x, space_y = (int(value) / units for value in values["CUTSPACING"][:2])
    enclosure = [int(value) / units for value in values["ENCLOSURE"][:4]]
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"])[:2])
    half_x = (columns * size_x + (columns - 1) * space_x) / 2
    half_y = (rows * size_y + (rows - 1) * space_y) / 2
    return {cut: [(-half_x, -half_y, half_x, half_y)] * (rows * columns),
            bottom: [(-half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1])],
            top: [(-half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3])]}


def read_def(path, nets, lef_vias, cut_layers, macros):
    """Metal rectangles and vias of each supply net, in um, with the supply
    pins of the given macros"""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = dict(lef_vias)
    start = text.find("\nVIAS ")
    if start >= 0:
        for statement in text[start:text.index("END VIAS", start)].split(";")[1:]:
            words = statement.split()
            if len(words) > 2 and words[0] == "-":
                vias[words[1]] = generated_via(words[2:], units)

    wiring = {net: {"metal": [], "vias": []} for net in nets}
    start = text.index("\nSPECIALNETS ")
    for statement in text[start:text.index("END SPECIALNETS", start)].split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or match.group(1) not in wiring:
            continue
        net = wiring[match.group(1)]
        net["pins"] = set(re.findall(r"\(\s*\*\s+(\S+)\s*\)", statement.split("+")[0]))
        for piece in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", statement)[1:]:
            words = piece.split()
            layer, width = words[0], int(words[1]) / units
            points, last = [], None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", piece):
                last = (float(last[0] if x == "*" else int(x) / units),
                        float(last[1] if y == "*" else int(y) / units))
                points.append(last)
            via_name = words[-1] if words[-1] in vias else None
            if via_name:
                x, y = points[-1]
                rects = [rect for shapes in vias[via_name].values() for rect in shapes]
                footprint = (x + min(rect[0] for rect in rects), y + min(rect[1] for rect in rects),
                             x + max(rect[2] for rect in rects), y + max(rect[3] for rect in rects))
                for via_layer, shapes in vias[via_name].items():
                    if via_layer in cut_layers:
                        net["vias"].append((via_layer, footprint, len(shapes)))
                    else:
                        net["metal"].extend((via_layer, (x + a, y + b, x + c, y + d)) for a, b, c, d in shapes)
            elif len(points) == 2:
                (x1, y1), (x2, y2) = points
                half = width / 2
                net["metal"].append((layer, (min(x1, x2) - half, min(y1, y2) - half,
                                             max(x1, x2) + half, max(y1, y2) + half)))

    # Supply pins of placed macros and pads
    for net in wiring.values():
        net["routed"] = len(net["metal"])
    start = text.index("\nCOMPONENTS ")
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
    for statement in text[start:text.index("END COMPONENTS", start)].split(";")[1:]:
        match = pattern.search(statement)
        if not match or match.group(2) not in macros:
            continue
        macro = macros[match.group(2)]
        location = (int(match.group(3)) / units, int(match.group(4)) / units)
        for net in wiring.values():
            for pin in net.get("pins", ()):
                for layer, rect in macro["pins"].get(pin, ()):
                    net["metal"].append((layer, placed(rect, location, match.group(5), macro["size"])))
    return wiring


# -----------------------------------------------------------------------------
# Slit plates
# -----------------------------------------------------------------------------

def read_slits(path):
    """Plates of the slit stage's report with the share of their width that
    slits take for a current along x and along y"""
    plates, header = [], None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if header is None:
            header = words
            missing = [name for name in SLIT_COLUMNS if name not in header]
            if missing:
                raise ValueError(f"{path}: no column {', '.join(missing)}")
            continue
        if len(words) != len(header):
            raise ValueError(f"{path} line {number}: {len(words)} fields, not {len(header)}")
        row = dict(zip(header, words))
        plate = {"layer": row["layer"], "net": row["net"],
                 "box": tuple(float(row[name]) for name in ("x0", "y0", "x1", "y1")),
                 "loss": (float(row["loss_x"]), float(row["loss_y"]))}
        if not all(0.0 <= loss < 1.0 for loss in plate["loss"]):
            raise ValueError(f"{path} line {number}: width lost {row['loss_x']} and {row['loss_y']}")
        plates.append(plate)
    if header is None:
        raise ValueError(f"{path}: no header")
    return plates


def apply_slits(wiring, plates):
    """Each routed supply shape inside a slit plate takes the plate's loss.
    A plate that matches no shape, or a shape wide enough for slits that
    no plate covers, means the report is of another layout."""
    lines = []
    for name, net in wiring.items():
        net["slit"] = {}
        for plate in (plate for plate in plates if plate["net"] == name):
            x0, y0, x1, y1 = plate["box"]
            found = 0
            for index, (layer, rect) in enumerate(net["metal"][:net["routed"]]):
                overlap = max(0.0, min(rect[2], x1) - max(rect[0], x0)) * max(0.0, min(rect[3], y1) - max(rect[1], y0))
                if layer == plate["layer"] and overlap >= 0.5 * (rect[2] - rect[0]) * (rect[3] - rect[1]) > 0:
                    net["slit"][index] = plate["loss"]
                    found += 1
            if not found:
                raise ValueError(f"slit plate of {name} on {plate['layer']} at {plate['box']} matches no DEF shape")
            lines.append(f"{name:4} {plate['layer']:10} slit plate ({x0:.2f}, {y0:.2f}) ({x1:.2f}, {y1:.2f}) "
                         f"loses {100 * plate['loss'][0]:.1f} % of its width along x, "
                         f"{100 * plate['loss'][1]:.1f} % along y")
        for index, (layer, rect) in enumerate(net["metal"][:net["routed"]]):
            if min(rect[2] - rect[0], rect[3] - rect[1]) > SLIT_WIDE_UM and index not in net["slit"]:
                raise ValueError(f"no slit figures for the {name} plate on {layer} at "
                                 f"({rect[0]:.2f}, {rect[1]:.2f}) ({rect[2]:.2f}, {rect[3]:.2f})")
    return lines


# -----------------------------------------------------------------------------
# Spatial index
# -----------------------------------------------------------------------------

class Index:
    def __init__(self):
        self.tiles = defaultdict(list)

    def add(self, layer, rect, item):
        low_x, low_y = (rect[0] - TOLERANCE_UM) // TILE_UM, (rect[1] - TOLERANCE_UM) // TILE_UM
        high_x, high_y = (rect[2] + TOLERANCE_UM) // TILE_UM, (rect[3] + TOLERANCE_UM) // TILE_UM
        for tile_x in range(int(low_x), int(high_x) + 1):
            for tile_y in range(int(low_y), int(high_y) + 1):
                self.tiles[(layer, tile_x, tile_y)].append((rect, item))

    def around(self, layer, x, y):
        for rect, item in self.tiles.get((layer, int(x // TILE_UM), int(y // TILE_UM)), ()):
            if rect[0] - TOLERANCE_UM <= x <= rect[2] + TOLERANCE_UM and \
               rect[1] - TOLERANCE_UM <= y <= rect[3] + TOLERANCE_UM:
                yield rect, item


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_current(path, wiring, technology):
    """Worst density by layer, lines over the limit, the count judged at
    minimum width or one cut because no DEF shape holds them, and the worst
    density by layer of the wires whose narrowest point is a slit plate"""
    order, limits, cut_layers, _, min_widths = technology
    metal, cuts = Index(), Index()
    for index, (layer, rect) in enumerate(wiring["metal"]):
        metal.add(layer, rect, wiring["slit"].get(index))
    arrays = []
    for layer, rect, count in wiring["vias"]:
        cuts.add(layer, rect, len(arrays))
        arrays.append({"layer": layer, "cuts": count, "current": 0.0,
                       "at": ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)})

    worst, over, outside, plates = {}, [], 0, {}

    def judge(layer, density, x, y, unit):
        if density > worst.get(layer, (-1.0,))[0]:
            worst[layer] = (density, x, y)
        if density > limits[layer]:
            over.append(f"{layer} ({x:.2f}, {y:.2f}) {density:.3f} {unit}")

    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if [field.strip() for field in next(reader)] != CURRENT_HEADER:
            raise ValueError(f"{path}: header is not {','.join(CURRENT_HEADER)}")
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise ValueError(f"{path} line {number}: {len(row)} fields")
            layer0, layer1 = row[0], row[3]
            x0, y0, x1, y1, amperes = (float(row[index]) for index in (1, 2, 4, 5, 6))
            milliamps = abs(amperes) * 1e3

            # Wire: the narrowest cross-section at five points along it,
            # each the widest shape there, since pad rails abut cell to cell.
            # A slit plate counts with the width that its slits leave.
            if layer0 == layer1:
                along_x = abs(x1 - x0) >= abs(y1 - y0)
                widths = []
                for step in (0.0, 0.25, 0.5, 0.75, 1.0):
                    here = [((rect[3] - rect[1]) * (1 - (loss or (0.0, 0.0))[0]) if along_x
                             else (rect[2] - rect[0]) * (1 - (loss or (0.0, 0.0))[1]), loss is not None)
                            for rect, loss in metal.around(layer0, x0 + step * (x1 - x0), y0 + step * (y1 - y0))]
                    widths.append(max(here, default=(0.0, False)))
                width, slit = min(widths)
                if width == 0.0:
                    outside += 1
                    width = min_widths[layer0]
                judge(layer0, milliamps / width, x0, y0, "mA/um")
                if slit and milliamps / width > plates.get(layer0, (-1.0,))[0]:
                    plates[layer0] = (milliamps / width, x0, y0)
                continue

            # Via: summed over the array under either end
            low, high = sorted((order.index(layer0), order.index(layer1)))
            between = [layer for layer in order[low + 1:high] if layer in cut_layers]
            if len(between) != 1:
                raise ValueError(f"{path} line {number}: {layer0} and {layer1} are not neighbours")
            found = list(cuts.around(between[0], x0, y0)) + list(cuts.around(between[0], x1, y1))
            if found:
                arrays[min(found, key=lambda entry: arrays[entry[1]]["cuts"])[1]]["current"] += milliamps
            else:
                outside += 1
                judge(between[0], milliamps, x0, y0, "mA/cut")

    for array in arrays:
        judge(array["layer"], array["current"] / array["cuts"], *array["at"], "mA/cut")
    return worst, over, outside, plates


def check_drop(path, supply):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if [field.strip() for field in next(reader)] != VOLTAGE_HEADER:
            raise ValueError(f"{path}: header is not {','.join(VOLTAGE_HEADER)}")
        volts = []
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise ValueError(f"{path} line {number}: {len(row)} fields")
            volts.append((float(row[5]), row[0]))
    if not volts:
        raise ValueError(f"{path}: no voltages")
    low, high = min(volts), max(volts)
    if high[0] < supply / 2:
        return high
    return supply - low[0], low[1]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder of NET.current.csv and NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"))
    parser.add_argument("--macro-lef", nargs="*", default=[], help="LEFs of pads and macros whose pins carry grid current")
    parser.add_argument("--slits", required=True, help="slit figures of the GDS stage")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--drop-pct", type=float, default=3.0)
    args = parser.parse_args()

    failed = False
    try:
        technology = read_lef(args.lef)
        order, limits, cut_layers, lef_vias, _ = technology
        if not limits:
            raise ValueError(f"{args.lef}: no DCCURRENTDENSITY")
        wiring = read_def(args.def_file, args.nets, lef_vias, cut_layers, read_macros(args.macro_lef))
        for line in apply_slits(wiring, read_slits(args.slits)):
            print(line)
        for net in args.nets:
            worst, over, outside, plates = check_current(os.path.join(args.ir, f"{net}.current.csv"),
                                                         wiring[net], technology)
            for layer in order:
                if layer in worst:
                    density, x, y = worst[layer]
                    unit = "mA/cut" if layer in cut_layers else "mA/um"
                    print(f"{net:4} {layer:10} worst {density:9.4f} {unit:6} limit {limits[layer]:5.2f} "
                          f"at ({x:.2f}, {y:.2f})")
            for layer, (density, x, y) in plates.items():
                print(f"{net:4} {layer:10} worst {density:9.4f} mA/um  limit {limits[layer]:5.2f} "
                      f"at ({x:.2f}, {y:.2f}) on a slit plate")
            for line in over[:20]:
                print(f"{net:4} over the limit: {line}")
            if outside:
                print(f"{net:4} {outside} segments in cell or pad pins, judged at minimum width or one cut")
            drop, where = check_drop(os.path.join(args.ir, f"{net}.voltage.csv"), args.supply)
            limit = args.supply * args.drop_pct / 100
            print(f"{net:4} static drop {drop * 1e3:.2f} mV at {where}, limit {limit * 1e3:.1f} mV")
            failed |= bool(over) or drop > limit
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"FAIL grid current: {error}")
        return 1
    print(f"{'FAIL' if failed else 'PASS'} grid current: {' '.join(args.nets)} against DCCURRENTDENSITY "
          f"and {args.drop_pct:g}% static drop")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
