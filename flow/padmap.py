#!/usr/bin/env python3
# =============================================================================
# padmap.py  Pad map table from the final DEF
# =============================================================================

import argparse
import os
import re
import sys
import textwrap
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
PAD_PREFIX = "sg13g2_IOPad"
BOND_PREFIX = "bondpad"
SIDES = ["west", "north", "east", "south"]
ROTATED = {"E", "W", "FE", "FW"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_sizes(lefs):
    sizes = {}
    macro = None
    for lef in lefs:
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    return sizes


# -----------------------------------------------------------------------------
# DEF reading
# -----------------------------------------------------------------------------

def read_def(path, prefixes):
    units = 1000.0
    die = None
    components = {}
    connections = {}
    section = None
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
            section = words[0]
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(value) / units for value in (words[2], words[3], words[6], words[7])]
        elif section == "COMPONENTS" and words[0] == "-":
            master = words[2]
            if master.startswith(prefixes) and "(" in words:
                at = words.index("(")
                components[plain(words[1])] = {"master": master, "x": float(words[at + 1]) / units,
                                               "y": float(words[at + 2]) / units, "orient": words[at + 4]}
        elif section in ("NETS", "SPECIALNETS"):
            # Connections stand ahead of the first '+' of each net
            if words[0] == "-":
                net = plain(words[1])
                text = line.split("-", 1)[1]
            elif net is None:
                continue
            else:
                text = line
            head = text.split("+", 1)
            for instance, pin in CONNECTION.findall(head[0]):
                if instance not in ("*", "PIN"):
                    connections[(plain(instance), pin)] = net
            if len(head) > 1 or ";" in head[0]:
                net = None
    return die, components, connections


# -----------------------------------------------------------------------------
# Pads by side
# -----------------------------------------------------------------------------

def centre(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ROTATED:
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def side_of(point, die):
    x, y = point
    gaps = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(gaps, key=gaps.get)


def build_rows(components, connections, sizes, die, bond_pin):
    bonds = []
    for name, component in components.items():
        if component["master"].startswith(BOND_PREFIX):
            point = centre(component, sizes)
            bonds.append((name, point, side_of(point, die)))
    rows = []
    for name, component in components.items():
        if component["master"].startswith(BOND_PREFIX):
            continue
        if component["master"] not in sizes:
            raise ValueError(f"no LEF size for {component['master']}")
        point = centre(component, sizes)
        side = side_of(point, die)
        along = 1 if side in ("west", "east") else 0
        pitch = min(sizes[component["master"]])
        # The bond pad sits outside its pad, on the same line across the side
        near = [bond for bond in bonds if bond[2] == side and abs(bond[1][along] - point[along]) < pitch / 2]
        if len(near) != 1:
            raise ValueError(f"{name}: {len(near)} bond pads in line with it instead of 1")
        bond_name, bond_point, _ = near[0]
        signal = connections.get((bond_name, bond_pin)) or connections.get((name, bond_pin))
        if signal is None:
            raise ValueError(f"{name}: no net on the pad or its bond pad")
        rows.append({"side": side, "instance": name, "cell": component["master"], "signal": signal,
                     "pad": point, "bond": bond_point})

    # West and east from north, north and south from west
    def order(row):
        x, y = row["pad"]
        return (SIDES.index(row["side"]), -y if row["side"] in ("west", "east") else x)

    rows.sort(key=order)
    count = {}
    for row in rows:
        count[row["side"]] = count.get(row["side"], 0) + 1
        row["order"] = count[row["side"]]
    return rows


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

def render(rows, source, die):
    header = ["Side", "Order", "Instance", "Cell", "Signal", "Pad x", "Pad y", "Bond x", "Bond y"]
    units = ["", "", "", "", "", "(um)", "(um)", "(um)", "(um)"]
    body = [[row["side"], str(row["order"]), row["instance"], row["cell"], row["signal"],
             f"{row['pad'][0]:.1f}", f"{row['pad'][1]:.1f}", f"{row['bond'][0]:.1f}", f"{row['bond'][1]:.1f}"]
            for row in rows]
    widths = [max(len(cells[column]) for cells in [header, units] + body) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + " ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    counts = ", ".join(f"{sum(row['side'] == side for row in rows)} {side}" for side in SIDES)
    text = (f"Generated by flow/padmap.py from {source}. The die is {die[2] - die[0]:.1f} x "
            f"{die[3] - die[1]:.1f} um with its origin at the south-west corner, and its ring holds "
            f"{len(rows)} bonded pads ({counts}). West and east pads are counted from the north, north "
            "and south pads from the west. Each pad is given with the centre of its cell and of its "
            "bond pad.")
    lines = [".. " + "=" * 75,
             ".. padmap.rst : pad map of the final layout",
             ".. " + "=" * 75, "",
             "Pad map", "=======", "",
             *textwrap.wrap(text, 78, break_on_hyphens=False), "",
             ".. table:: Pad map", "", rule, line(header), line(units), rule]
    lines += [line(cells) for cells in body]
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/pnr/final.def")
    parser.add_argument("--lef", nargs="+", default=[str(PLATFORM / "sg13g2_io.lef"),
                                                     str(PLATFORM / "bondpad_70x70.lef")])
    parser.add_argument("--bond-pin", default="pad")
    parser.add_argument("--expect", type=int, default=65, help="number of bonded pads")
    parser.add_argument("--output", default="build/handoff/padmap.rst")
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        die, components, connections = read_def(args.def_file, (PAD_PREFIX, BOND_PREFIX))
        if die is None:
            raise ValueError(f"{args.def_file} has no DIEAREA")
        rows = build_rows(components, connections, sizes, die, args.bond_pin)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL pad map: {error}")
        return 1
    if len(rows) != args.expect:
        print(f"FAIL pad map: {len(rows)} pads instead of {args.expect}")
        return 1

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(render(rows, args.def_file, die))
    print(f"Pad map: {len(rows)} pads written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
