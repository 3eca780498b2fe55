#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py  Layout against floorplan, pad map and scan targets
# =============================================================================

import argparse
import glob
import os
import re
import sys

# Targets
UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 3.0
MACRO_HALO_UM = 10.0
MACRO_CELL = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
CHAIN_COUNT = 16
CHAIN_SPREAD = 0.05
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {"TopMetal1", "TopMetal2"}
SCAN_CELL = "sg13g2_sdfrbp_1"
BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER_CELL = re.compile(r"sg13g2_inv_")

# Bank slots from south to north in each column; MX is FS in DEF
SLOT_ORIENT = ["FS", "N", "FS", "N"]

# Pad map document: columns read by header name
PAD_MAP_COLUMNS = ["Side", "Order", "Pad", "Cell", "Signal"]
SIDES = ["west", "north", "east", "south"]


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_lef(folder):
    """Macro sizes and classes, and the technology's layer order, default
    wire widths and fixed vias"""
    sizes, order, widths, vias = {}, [], {}, {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        block = kind = name = None
        for line in open(path, errors="replace"):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0].upper()
            if block is None:
                if key in ("MACRO", "LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) > 1:
                    block, name = key, words[1]
                    if key == "MACRO":
                        kind = ""
                    elif key == "LAYER":
                        order.append(name)
                    elif key == "VIA":
                        vias[name] = {}
                elif key in ("PROPERTYDEFINITIONS", "SPACING", "UNITS"):
                    block, name = key, key
            elif key == "END" and words[1:2] == [name]:
                block = None
            elif block == "MACRO" and key == "CLASS":
                kind = " ".join(words[1:])
            elif block == "MACRO" and key == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]), kind)
            elif block == "LAYER" and key == "WIDTH" and len(words) == 2:
                widths.setdefault(name, float(words[1]))
            elif block == "VIA" and key == "LAYER":
                via_layer = words[1]
                vias[name].setdefault(via_layer, [])
            elif block == "VIA" and key == "RECT":
                vias[name][via_layer].append(tuple(float(value) for value in words[-4:]))
    return sizes, {"order": order, "widths": widths, "vias": vias}


def plain(name):
    return name.replace("\\", "")


def read_def(path, technology):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * max(step_x, 1)) / units))

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for statement in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[plain(name)] = (master, int(x) / units, int(y) / units, orient)

    vias = dict(technology["vias"])
    start = text.find("\nVIAS ")
    if start >= 0:
        for statement in text[start:text.index("END VIAS", start)].split(";")[1:]:
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if len(words) > 2 and words[0] == "-":
                vias[words[1]] = def_via(words[2:], units)

    # Pad nets are special, so connections come from both net sections
    outside = set(technology["order"]) - set(technology["signal"])
    pin_net = {}
    signal = {"shapes": [], "wires": 0, "vias": 0, "layers": set()}
    for kind in ("SPECIALNETS", "NETS"):
        start = text.find("\n" + kind + " ")
        if start < 0:
            continue
        section = text[start:text.index("END " + kind, start)]
        for statement in section.split(";\n")[1:]:
            match = re.match(r"\s*-\s+(\S+)", statement)
            if not match:
                continue
            net = plain(match.group(1))
            parts = re.split(r"\+\s+(?=(?:ROUTED|FIXED|COVER|SHIELD|NOSHIELD|RECT|POLYGON|VIA)\s)", statement, 1)
            head = parts[0]
            for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if component not in ("PIN", "*"):
                    pin_net[(plain(component), pin)] = net
            use = re.search(r"\+\s*USE\s+(\w+)", statement)
            if len(parts) == 1 or (use and use.group(1) in SUPPLY_USE):
                continue
            words = ("+ " + parts[1]).replace("(", " ( ").replace(")", " ) ").split()
            for layers, area in routing_shapes(words, vias, technology["widths"], units, kind == "SPECIALNETS"):
                signal["wires" if len(layers) == 1 else "vias"] += 1
                signal["layers"].update(layers)
                if not outside.isdisjoint(layers):
                    signal["shapes"].append((net, layers, area))

    # Ports, placed with their pins
    start = text.find("\nPINS ")
    if start >= 0:
        for statement in text[start:text.index("END PINS", start)].split(";")[1:]:
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if "NET" not in words or ("USE" in words and words[words.index("USE") + 1] in SUPPLY_USE):
                continue
            net = plain(words[words.index("NET") + 1])
            for layer, area in port_shapes(words, units):
                signal["layers"].add(layer)
                if layer in outside:
                    signal["shapes"].append((net, (layer,), area))
    return {"die": die, "rows": rows, "components": components,
            "pin_net": pin_net, "signal": signal}


# -----------------------------------------------------------------------------
# Signal routing
# -----------------------------------------------------------------------------

SUPPLY_USE = ("POWER", "GROUND")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SKIP_ONE = {"MASK", "STYLE", "TAPERRULE", "SHAPE", "DO", "BY", "USE", "SOURCE", "WEIGHT", "PATTERN",
            "ESTCAP", "ORIGINAL", "NONDEFAULTRULE", "VOLTAGE", "FREQUENCY"}


def def_via(words, units):
    """Layers and rectangles of a via of the DEF's VIAS section"""
    rects = {}
    values = {}
    for index, word in enumerate(words):
        if word == "+" and index + 1 < len(words):
            values.setdefault(words[index + 1], words[index + 2:])
        if word in ("RECT", "POLYGON") and index > 0 and words[index - 1] == "+":
            layer = words[index + 1]
            numbers = [int(value) / units for value in words[index + 2:]
                       if re.fullmatch(r"-?\d+", value)][:8 if word == "POLYGON" else 4]
            xs, ys = numbers[0::2], numbers[1::2]
            rects.setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys)))
    if "LAYERS" in values:
        bottom, cut, top = values["LAYERS"][:3]
        size_x, size_y = (int(value) / units for value in values["CUTSIZE"][:2])
        space_x, space_y = (int(value) / units for value in values["CUTSPACING"][:2])
        enclosure = [int(value) / units for value in values["ENCLOSURE"][:4]]
        count_y, count_x = (int(value) for value in values.get("ROWCOL", ["1", "1"])[:2])
        half_x = (count_x * size_x + (count_x - 1) * space_x) / 2
        half_y = (count_y * size_y + (count_y - 1) * space_y) / 2
        rects = {bottom: [(-half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1])],
                 cut: [(-half_x, -half_y, half_x, half_y)],
                 top: [(-half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3])]}
    if not rects:
        raise ValueError(f"via {words[0] if words else ''} of the DEF has no layers")
    return rects


def via_shape(rects, point):
    boxes = [rect for shapes in rects.values() for rect in shapes] or [(0, 0, 0, 0)]
    return (tuple(rects), (point[0] + min(b[0] for b in boxes), point[1] + min(b[1] for b in boxes),
                           point[0] + max(b[2] for b in boxes), point[1] + max(b[3] for b in boxes)))


def read_point(words, index, last, units):
    end = words.index(")", index)
    values = words[index + 1:end]
    x = last[0] if values[0] == "*" else int(values[0]) / units
    y = last[1] if values[1] == "*" else int(values[1]) / units
    return (x, y), end + 1


def routing_shapes(words, vias, widths, units, special):
    """Layers and box of every wire, via and patch of a net's routing"""
    shapes = []
    layer, width, last, virtual = None, 0.0, None, False
    index = 0
    while index < len(words):
        word = words[index]
        after_plus = index > 0 and words[index - 1] == "+"
        if word == "+":
            index += 1
        elif word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "SHIELD"):
            index += 2 if word == "SHIELD" else 1
            layer, last = words[index], None
            if layer not in widths:
                raise ValueError(f"routing on unknown layer {layer}")
            width = widths[layer]
            index += 1
            if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
                width = int(words[index]) / units
                index += 1
        elif word == "(":
            point, index = read_point(words, index, last or (0, 0), units)
            if last is not None and not virtual:
                half = width / 2
                shapes.append(((layer,), (min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                          max(last[0], point[0]) + half, max(last[1], point[1]) + half)))
            last, virtual = point, False
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif word == "RECT" and not after_plus:
            end = words.index(")", index)
            a, b, c, d = (int(value) / units for value in words[index + 2:end])
            shapes.append(((layer,), (last[0] + a, last[1] + b, last[0] + c, last[1] + d)))
            index = end + 1
        elif word in ("RECT", "POLYGON") and after_plus:
            layer = words[index + 1]
            index += 2
            points = []
            while index < len(words) and words[index] == "(":
                point, index = read_point(words, index, points[-1] if points else (0, 0), units)
                points.append(point)
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            shapes.append(((layer,), (min(xs), min(ys), max(xs), max(ys))))
        elif word == "VIA" and after_plus:
            rects = vias.get(words[index + 1])
            if rects is None:
                raise ValueError(f"unknown via {words[index + 1]}")
            index += 2
            while index < len(words) and (words[index] in ORIENTS or words[index] == "("):
                if words[index] == "(":
                    point, index = read_point(words, index, (0, 0), units)
                    shapes.append(via_shape(rects, point))
                else:
                    index += 1
        elif word in SKIP_ONE:
            index += 2
        elif word == "STEP":
            index += 3
        elif word in ORIENTS or word in ("TAPER", "FIXEDBUMP"):
            index += 1
        elif word in vias:
            if last is None:
                raise ValueError(f"via {word} without a point")
            shapes.append(via_shape(vias[word], last))
            index += 1
        else:
            raise ValueError(f"unknown via or keyword {word} in the routing")
    return shapes


def port_shapes(words, units):
    """Placed layer shapes of a port of the PINS section"""
    shapes, pending = [], []
    index = 0
    while index < len(words):
        if words[index] == "PORT":
            pending = []
        elif words[index] == "LAYER":
            layer = words[index + 1]
            while words[index] != "(":
                index += 1
            (a, b), index = read_point(words, index, (0, 0), units)
            (c, d), index = read_point(words, index, (0, 0), units)
            pending.append((layer, (a, b, c, d)))
            continue
        elif words[index] in ("PLACED", "FIXED", "COVER"):
            (x, y), index = read_point(words, index + 1, (0, 0), units)
            orient = words[index]
            for layer, rect in pending:
                corners = [oriented(point, orient) for point in ((rect[0], rect[1]), (rect[2], rect[3]))]
                xs, ys = [x + p[0] for p in corners], [y + p[1] for p in corners]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            pending = []
        index += 1
    return shapes


def oriented(point, orient):
    x, y = point
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def table_columns(rule):
    """Column spans of a simple table's rule line"""
    return [(match.start(), match.end()) for match in re.finditer(r"=+", rule)]


def read_pad_map(path):
    """Pads by side in the document's order, each with its cell and signal.
    West and east count from the north, north and south from the west."""
    lines = open(path).read().splitlines()
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"\s*=+( +=+)+\s*", line)]
    for first, second, third in zip(rules, rules[1:], rules[2:]):
        spans = table_columns(lines[first])
        if table_columns(lines[second]) != spans or table_columns(lines[third]) != spans:
            continue
        starts = [a for a, _ in spans] + [None]
        header = [lines[first + 1][starts[index]:starts[index + 1]].strip() for index in range(len(spans))]
        if all(name in header for name in PAD_MAP_COLUMNS):
            break
    else:
        raise ValueError(f"{path}: no table with the columns {', '.join(PAD_MAP_COLUMNS)}")

    position = {name: header.index(name) for name in PAD_MAP_COLUMNS}
    pad_map = {side: {} for side in SIDES}
    for number in range(second + 1, third):
        line = lines[number]
        if not line.strip():
            continue
        cells = [line[starts[index]:starts[index + 1]].strip() for index in range(len(spans))]
        row = {name: cells[index] for name, index in position.items()}
        side = row["Side"].lower()
        if side not in pad_map or not row["Order"].isdigit() or not all(row.values()):
            raise ValueError(f"{path} line {number + 1}: can't parse {line.strip()!r}")
        order = int(row["Order"])
        if order in pad_map[side]:
            raise ValueError(f"{path} line {number + 1}: {side} {order} given twice")
        pad_map[side][order] = (row["Pad"], row["Cell"], row["Signal"])
    for side, rows in pad_map.items():
        if sorted(rows) != list(range(1, len(rows) + 1)):
            raise ValueError(f"{path}: {side} pads are numbered {sorted(rows)}, not from 1 without gaps")
    return {side: [rows[order] for order in sorted(rows)] for side, rows in pad_map.items()}


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "scan_in": words[3], "scan_out": words[5],
                           "flops": int(words[7]), "lockups": int(words[9]), "elements": []})
        else:
            chains[-1]["elements"].append((words[2], words[3]))
    return chains


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def box(layout, sizes, name):
    master, x, y, orient = layout["components"][name]
    width, height = sizes[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pad_component(layout, name):
    if name in layout["components"]:
        return name
    for (component, pin), net in layout["pin_net"].items():
        if pin == "pad" and net == name and layout["components"].get(component, ("",))[0].startswith("sg13g2_IOPad"):
            return component
    return None


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_utilization(layout, sizes):
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows))
    row_height = min(sizes[m][1] for m, *_ in layout["components"].values()
                     if sizes.get(m, (0, 0, ""))[2] == "CORE")
    core_area = (core[2] - core[0]) * (core[3] + row_height - core[1])
    used = 0.0
    for master, *_ in layout["components"].values():
        width, height, kind = sizes[master]
        if kind == "BLOCK" or (kind.startswith("CORE") and "SPACER" not in kind):
            used += width * height
    value = 100.0 * used / core_area
    ok = abs(value - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
    return ok, f"{value:.1f} % of the core (target {UTILIZATION_PCT} +/- {UTILIZATION_TOLERANCE_PCT})"


def macros(layout):
    return sorted(n for n, c in layout["components"].items() if c[0] == MACRO_CELL)


def check_keepouts(layout, sizes):
    halos = []
    for name in macros(layout):
        x0, y0, x1, y1 = box(layout, sizes, name)
        halos.append((name, (x0 - MACRO_HALO_UM, y0 - MACRO_HALO_UM, x1 + MACRO_HALO_UM, y1 + MACRO_HALO_UM)))
    intruders = []
    for name, (master, *_rest) in layout["components"].items():
        if not sizes[master][2].startswith("CORE"):
            continue
        cell = box(layout, sizes, name)
        intruders += [(name, macro) for macro, halo in halos if overlaps(cell, halo)]
    if intruders:
        return False, f"{len(intruders)} cells inside a {MACRO_HALO_UM} um halo, such as {intruders[0][0]} at {intruders[0][1]}"
    return True, f"no cell within {MACRO_HALO_UM} um of {len(halos)} macros"


def check_orientation(layout, sizes):
    found = {}
    for name in macros(layout):
        match = re.search(r"u_bank_(\d+)", name)
        if match:
            found[int(match.group(1))] = name
    if sorted(found) != list(range(8)):
        return False, f"banks found: {sorted(found)}"
    faults = []
    for bank, name in found.items():
        orient = layout["components"][name][3]
        if orient != SLOT_ORIENT[bank % 4]:
            faults.append(f"bank {bank} is {orient}, not {SLOT_ORIENT[bank % 4]}")
    for first in (0, 4):
        heights = [layout["components"][found[first + s]][2] for s in range(4)]
        if heights != sorted(heights):
            faults.append(f"banks {first} to {first + 3} are not stacked from south to north")
    if layout["components"][found[0]][1] >= layout["components"][found[4]][1]:
        faults.append("banks 0 to 3 are not west of banks 4 to 7")
    if faults:
        return False, "; ".join(faults)
    return True, "banks 0 to 7 in MX, R0, MX, R0 from south to north, 0 to 3 west"


def check_pads(layout, sizes, pad_map):
    x_die, y_die = layout["die"][2], layout["die"][3]
    faults = []
    mapped = set()
    for side, rows in pad_map.items():
        names = [name for name, _, _ in rows]
        placed = []
        for name, cell, _ in rows:
            component = pad_component(layout, name)
            if component is None:
                faults.append(f"no pad for {name}")
                continue
            mapped.add(component)
            master = layout["components"][component][0]
            if master != cell:
                faults.append(f"{name} is a {master}, not {cell}")
            x0, y0, x1, y1 = box(layout, sizes, component)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            nearest = min((x, "west"), (x_die - x, "east"), (y, "south"), (y_die - y, "north"))[1]
            if nearest != side:
                faults.append(f"{name} is on the {nearest} side, not {side}")
            placed.append((-y if side in ("west", "east") else x, name))
        order = [name for _, name in sorted(placed)]
        if not faults and order != names:
            wrong = next(index for index, (a, b) in enumerate(zip(order, names)) if a != b)
            faults.append(f"{side} pad {wrong + 1} is {order[wrong]}, the map has {names[wrong]}")

    # Every bonded pad of the layout has its row
    pads = sorted(name for name, (master, *_rest) in layout["components"].items()
                  if sizes.get(master, (0, 0, ""))[2].startswith("PAD")
                  and sizes[master][2] != "PAD SPACER")
    unmapped = [name for name in pads if name not in mapped]
    if unmapped:
        faults.append(f"{len(unmapped)} pads are not in the pad map, such as {unmapped[0]}")
    if faults:
        return False, "; ".join(faults[:4])
    return True, f"{len(pads)} pads on their sides in map order"


def buffered(layout, net):
    """Nets that a net reaches through buffers and inverter pairs, itself included"""
    forward = layout.setdefault("buffer_forward", {})
    if not forward:
        for (component, pin), source in layout["pin_net"].items():
            master = layout["components"].get(component, ("",))[0]
            if pin == "A" and BUFFER_CELL.match(master):
                forward.setdefault(source, []).append((layout["pin_net"].get((component, "X")), 0))
            elif pin == "A" and INVERTER_CELL.match(master):
                forward.setdefault(source, []).append((layout["pin_net"].get((component, "Y")), 1))
    reached = {(net, 0)}
    frontier = [(net, 0)]
    while frontier:
        frontier = [(n, (parity + flip) % 2) for source, parity in frontier
                    for n, flip in forward.get(source, []) if (n, (parity + flip) % 2) not in reached]
        reached.update(frontier)
    return {n for n, parity in reached if parity == 0}


def check_chains(layout, chains):
    components = layout["components"]
    pin_net = layout["pin_net"]
    faults = []
    if len(chains) != CHAIN_COUNT:
        faults.append(f"{len(chains)} chains")
    lengths = [chain["flops"] for chain in chains]
    members = set()
    for index, chain in enumerate(chains):
        if (chain["index"], chain["scan_in"], chain["scan_out"]) != (index, f"in_data[{index}]", f"trk_data[{index}]"):
            faults.append(f"chain {index} runs {chain['scan_in']} to {chain['scan_out']}")
            continue
        pad_in = pad_component(layout, chain["scan_in"])
        previous = pin_net.get((pad_in, "p2c"))
        broken = False
        for kind, name in chain["elements"]:
            data_pin = "SCD" if kind == "flop" else "D"
            if name not in components or pin_net.get((name, data_pin)) not in buffered(layout, previous):
                faults.append(f"chain {index}: {name} {data_pin} is not on the previous stage")
                broken = True
                break
            previous = pin_net.get((name, "Q"))
            if kind == "flop":
                members.add(name)
        pad_out = pad_component(layout, chain["scan_out"])
        if not broken and pin_net.get((pad_out, "c2p")) not in buffered(layout, previous):
            faults.append(f"chain {index} does not end at the register of {chain['scan_out']}")
        if sum(1 for kind, _ in chain["elements"] if kind == "flop") != chain["flops"]:
            faults.append(f"chain {index} lists another length than it holds")
    scan_flops = {n for n, c in components.items() if c[0] == SCAN_CELL}
    if scan_flops - members:
        faults.append(f"{len(scan_flops - members)} scan flops in no chain")
    if lengths and (max(lengths) - min(lengths)) > CHAIN_SPREAD * sum(lengths) / len(lengths):
        faults.append(f"lengths {min(lengths)} to {max(lengths)}")
    if faults:
        return False, "; ".join(faults[:4])
    return True, (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
                  f"in_data[i] to trk_data[i], {sum(c['lockups'] for c in chains)} lockups")


def uncovered(area, boxes):
    """Parts of a box that no box of a list covers"""
    left = [area]
    for cover in boxes:
        remaining = []
        for x0, y0, x1, y1 in left:
            if not overlaps((x0, y0, x1, y1), cover):
                remaining.append((x0, y0, x1, y1))
                continue
            if y0 < cover[1]:
                remaining.append((x0, y0, x1, cover[1]))
            if cover[3] < y1:
                remaining.append((x0, cover[3], x1, y1))
            low, high = max(y0, cover[1]), min(y1, cover[3])
            if x0 < cover[0]:
                remaining.append((x0, low, cover[0], high))
            if cover[2] < x1:
                remaining.append((cover[2], low, x1, high))
        left = remaining
    return [part for part in left if part[2] - part[0] > 1e-6 and part[3] - part[1] > 1e-6]


def ring_boxes(layout, sizes):
    """Outlines of the I/O cells and bond pads on each net"""
    boxes = {}
    for (component, pin), net in layout["pin_net"].items():
        master = layout["components"].get(component, ("",))[0]
        kind = sizes.get(master, (0, 0, ""))[2]
        if kind == "COVER" or (kind.startswith("PAD") and kind != "PAD SPACER"):
            boxes.setdefault(net, []).append(box(layout, sizes, component))
    return boxes


def check_layers(layout, settings, sizes):
    faults = []
    if settings.get("signal_layer_max") != SIGNAL_LAYERS[-1]:
        faults.append(f"signal_layer_max is {settings.get('signal_layer_max')}")
    if settings.get("signal_layer_min") not in SIGNAL_LAYERS:
        faults.append(f"signal_layer_min is {settings.get('signal_layer_min')}")
    grid = {settings.get("grid_layer_vertical"), settings.get("grid_layer_across")}
    if grid != GRID_LAYERS:
        faults.append(f"grid layers are {sorted(str(g) for g in grid)}")

    # Signal shapes off Metal1 to Metal5 pass only as the pad ring's own:
    # a bond pad, its port, or its join to the I/O cell, on that pad's net
    signal = layout["signal"]
    rings = ring_boxes(layout, sizes)
    stray, on_ring = [], 0
    for net, layers, area in signal["shapes"]:
        if net in rings and not uncovered(area, rings[net]):
            on_ring += 1
        else:
            stray.append((net, layers, area))
    if stray:
        net, layers, area = stray[0]
        kind = "wire" if len(layers) == 1 else "via"
        faults.append(f"{len(stray)} signal shapes outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, "
                      f"such as the {kind} of {net} on {' '.join(layers)} at "
                      f"({area[0]:.2f}, {area[1]:.2f}) ({area[2]:.2f}, {area[3]:.2f})")
    if faults:
        return False, "; ".join(faults)
    return True, (f"signals {settings['signal_layer_min']} to {settings['signal_layer_max']} "
                  f"({signal['wires']} wires, {signal['vias']} vias), {on_ring} pad ring shapes above "
                  f"{SIGNAL_LAYERS[-1]}, grid on TopMetal1 and TopMetal2")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/pnr/place.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--chains", default="build/pnr/scan_chains.txt")
    parser.add_argument("--pad-map", default="doc/pad_map.rst")
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef"))
    args = parser.parse_args()

    try:
        sizes, technology = read_lef(args.lef_dir)
        order = technology["order"]
        technology["signal"] = order[order.index(SIGNAL_LAYERS[0]):order.index(SIGNAL_LAYERS[-1]) + 1]
        layout = read_def(args.def_file, technology)
        settings = read_settings(args.settings)
        chains = read_chains(args.chains)
        pad_map = read_pad_map(args.pad_map)
    except (OSError, ValueError, AttributeError, IndexError, KeyError) as error:
        print(f"FAIL inputs: {error}")
        return 2

    results = [
        ("utilization", check_utilization(layout, sizes)),
        ("keep-outs", check_keepouts(layout, sizes)),
        ("orientation", check_orientation(layout, sizes)),
        ("pads", check_pads(layout, sizes, pad_map)),
        ("scan chains", check_chains(layout, chains)),
        ("routing layers", check_layers(layout, settings, sizes)),
    ]
    for item, (ok, text) in results:
        print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")
    return 0 if all(ok for _, (ok, _) in results) else 1


if __name__ == "__main__":
    sys.exit(main())
