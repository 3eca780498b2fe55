#!/usr/bin/env python3
# =============================================================================
# padmap.py  Pad map and package leads from the final DEF
# =============================================================================

import argparse
import os
import re
import sys
import textwrap
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
PAD_PREFIX = "sg13g2_IOPad"
BOND_PREFIX = "bondpad"
SIDES = ["west", "north", "east", "south"]
ROTATED = {"E", "W", "FE", "FW"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Package: counter-clockwise from lead 1 at the north end of the west side
LEAD_SIDES = ["west", "south", "east", "north"]
LEADS_PER_SIDE = 17


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lefs(lefs):
    sizes = {}
    classes = {}
    macro = None
    for lef in lefs:
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["CLASS"] and macro:
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
            elif words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    return sizes, classes


# The kit's Liberty gives drive_current in mA, whatever its current_unit says
def read_drives(liberty):
    drives = {}
    cell = None
    for line in open(liberty):
        found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*drive_current\s*:\s*([\d.]+)\s*;", line)
        if found and cell:
            drives[cell] = float(found.group(1))
    return drives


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


def build_rows(components, connections, sizes, classes, drives, die, bond_pin):
    bonds = []
    for name, component in components.items():
        if component["master"].startswith(BOND_PREFIX):
            point = centre(component, sizes)
            bonds.append((name, point, side_of(point, die)))
    rows = []
    for name, component in components.items():
        master = component["master"]
        if master.startswith(BOND_PREFIX):
            continue
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        point = centre(component, sizes)
        side = side_of(point, die)
        along = 1 if side in ("west", "east") else 0
        pitch = min(sizes[master])

        # The bond pad sits outside its pad, on the same line across the side
        near = [bond for bond in bonds if bond[2] == side and abs(bond[1][along] - point[along]) < pitch / 2]
        if len(near) != 1:
            raise ValueError(f"{name}: {len(near)} bond pads in line with it instead of 1")
        bond_name, bond_point, _ = near[0]
        signal = connections.get((bond_name, bond_pin)) or connections.get((name, bond_pin))
        if signal is None:
            raise ValueError(f"{name}: no net on the pad or its bond pad")

        supply = classes.get(master, "").endswith("POWER")
        output = classes.get(master, "") in ("PAD OUTPUT", "PAD INOUT")
        if output and master not in drives:
            raise ValueError(f"{name}: no drive_current for {master} in the Liberty")
        rows.append({"side": side, "instance": name, "pad": name if supply else signal, "cell": master,
                     "signal": signal, "centre": point, "bond": bond_point,
                     "drive": f"{drives[master]:g} mA" if output else ""})

    # West and east from north, north and south from west
    def order(row):
        x, y = row["centre"]
        return (SIDES.index(row["side"]), -y if row["side"] in ("west", "east") else x)

    rows.sort(key=order)
    count = {}
    for row in rows:
        count[row["side"]] = count.get(row["side"], 0) + 1
        row["order"] = count[row["side"]]
    return rows


# -----------------------------------------------------------------------------
# Leads
# -----------------------------------------------------------------------------

# Place on the ring, counter-clockwise in sides from the north end of the
# west side, for a bond pad of the die and for a lead of the package
def die_place(row, die):
    x, y = row["bond"]
    width, height = die[2] - die[0], die[3] - die[1]
    fraction = {"west": (die[3] - y) / height, "south": (x - die[0]) / width,
                "east": (y - die[1]) / height, "north": (die[2] - x) / width}[row["side"]]
    return LEAD_SIDES.index(row["side"]) + fraction


def lead_place(lead):
    return (lead - 1) // LEADS_PER_SIDE + ((lead - 1) % LEADS_PER_SIDE + 0.5) / LEADS_PER_SIDE


def ring_distance(first, second):
    gap = abs(first - second) % 4
    return min(gap, 4 - gap)


# Pads and leads keep their order around the ring, so no two bond wires
# cross. Surplus leads stay open only on the sides whose pad count falls
# furthest short of the leads, and the assignment minimizes the squared ring
# distance between each pad and its lead over every rotation.
def assign_leads(rows, die):
    lead_count = LEADS_PER_SIDE * len(LEAD_SIDES)
    spare = lead_count - len(rows)
    if spare < 0:
        raise ValueError(f"{len(rows)} pads for {lead_count} leads")
    shortfall = {side: LEADS_PER_SIDE - sum(row["side"] == side for row in rows) for side in LEAD_SIDES}
    open_sides = [side for side in LEAD_SIDES if shortfall[side] == max(shortfall.values())]

    ring = sorted(rows, key=lambda row: (LEAD_SIDES.index(row["side"]), die_place(row, die)))
    places = [die_place(row, die) for row in ring]
    best = None
    for first in range(1, lead_count + 1):
        leads = [(first - 1 + step) % lead_count + 1 for step in range(lead_count)]
        may_open = [LEAD_SIDES[(lead - 1) // LEADS_PER_SIDE] in open_sides for lead in leads]
        infinity = float("inf")
        # cost[i][j]: first i pads on the first j leads
        cost = [[infinity] * (lead_count + 1) for _ in range(len(ring) + 1)]
        step_back = [[None] * (lead_count + 1) for _ in range(len(ring) + 1)]
        cost[0][0] = 0.0
        for j in range(1, lead_count + 1):
            if may_open[j - 1] and cost[0][j - 1] < infinity:
                cost[0][j] = cost[0][j - 1]
                step_back[0][j] = "open"
        for i in range(1, len(ring) + 1):
            for j in range(i, lead_count + 1):
                bonded = cost[i - 1][j - 1] + ring_distance(places[i - 1], lead_place(leads[j - 1])) ** 2
                skipped = cost[i][j - 1] if may_open[j - 1] else infinity
                if bonded <= skipped:
                    cost[i][j], step_back[i][j] = bonded, "bond"
                else:
                    cost[i][j], step_back[i][j] = skipped, "open"
        total = cost[len(ring)][lead_count]
        if best is None or total < best[0] - 1e-12:
            best = (total, leads, step_back)
    if best is None or best[0] == float("inf"):
        raise ValueError("no lead assignment keeps the bond wires apart")

    _, leads, step_back = best
    i, j = len(ring), lead_count
    unbonded = []
    while j > 0:
        if step_back[i][j] == "bond":
            ring[i - 1]["lead"] = leads[j - 1]
            i -= 1
        else:
            unbonded.append(leads[j - 1])
        j -= 1
    if i != 0 or len(unbonded) != spare:
        raise ValueError("lead assignment left pads without leads")
    return sorted(unbonded), open_sides


def lead_side(lead):
    return LEAD_SIDES[(lead - 1) // LEADS_PER_SIDE]


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

NUMBER_WORDS = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine"]


def spans(numbers):
    numbers = sorted(numbers)
    if len(numbers) > 2:
        return f"{numbers[0]} to {numbers[-1]}"
    return " and ".join(map(str, numbers))


def count_words(count):
    return NUMBER_WORDS[count] if count < len(NUMBER_WORDS) else str(count)


def words_list(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def lead_rule(rows, unbonded, open_sides):
    parts = []
    for side in SIDES:
        own = [row for row in rows if row["side"] == side]
        away = {}
        for row in own:
            if lead_side(row["lead"]) != side:
                away.setdefault(lead_side(row["lead"]), []).append(row)
        for target, moved in away.items():
            parts.append(f"{side} pads {spans([row['order'] for row in moved])} to leads "
                         f"{spans([row['lead'] for row in moved])} of the {target} side")
    counts = ", ".join(f"{sum(row['side'] == side for row in rows)} {side}" for side in SIDES)
    text = (f"The die sides hold {counts} pads against {LEADS_PER_SIDE} leads on each side of the package. "
            "Pads and leads are taken in the same counter-clockwise order, so no two bond wires cross, "
            "and the leads are chosen so that each pad's place along its side, as a fraction of the side, "
            "matches its lead's place as closely as possible in the least-squares sense. ")
    if parts:
        text += "The surplus of the long sides bonds round the corners: " + words_list(parts) + ". "
    text += (f"The {words_list(open_sides)} sides fall furthest short of their leads, so the "
             f"{count_words(len(unbonded))} open leads lie there.")
    return text


def render(rows, unbonded, open_sides, source, die):
    header = ["Side", "Order", "Pad", "Cell", "Signal", "Bond x (um)", "Bond y (um)", "Drive", "Lead"]
    body = [[row["side"], str(row["order"]), row["pad"], row["cell"], row["signal"],
             f"{row['bond'][0]:.1f}", f"{row['bond'][1]:.1f}", row["drive"] or "--", str(row["lead"])]
            for row in rows]
    widths = [max(len(cells[column]) for cells in [header] + body) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + " ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    def paragraph(text):
        return textwrap.wrap(text, 78, break_on_hyphens=False)

    intro = (f"The pad map below is read from the final layout. The die is {die[2] - die[0]:.1f} x "
             f"{die[3] - die[1]:.1f} um, and bond-pad centres are given in um from its south-west "
             f"corner. It holds {len(rows)} bonded pads. West and east pads are counted from the north, "
             "north and south pads from the west. Pad is the signal for a signal pad and the instance "
             "for a supply pad, and Drive is the output cell's drive current. Lead is the package lead, "
             "counted counter-clockwise from lead 1 at the north end of the west side.")
    by_side = []
    for side in LEAD_SIDES:
        leads = [str(lead) for lead in unbonded if lead_side(lead) == side]
        if leads:
            by_side.append(f"{'leads' if len(leads) > 1 else 'lead'} {words_list(leads)} on the {side} side")
    open_text = f"{count_words(len(unbonded)).capitalize()} leads are not bonded: {words_list(by_side)}."
    lines = [".. " + "=" * 75,
             ".. pad_map.rst : pad map and package leads, generated",
             ".. " + "=" * 75,
             f".. Generated by flow/padmap.py from {source} with 'make pad-map'.",
             ".. Edit the generator, not this file.", "",
             *paragraph(intro), "",
             ".. table:: Pad map", "", rule, line(header), rule]
    lines += [line(cells) for cells in body]
    lines += [rule, "", *paragraph(open_text), "", *paragraph(lead_rule(rows, unbonded, open_sides)), ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/pnr/final.def")
    parser.add_argument("--lef", nargs="+", default=[str(PLATFORM / "lef" / "sg13g2_io.lef"),
                                                     str(PLATFORM / "lef" / "bondpad_70x70.lef")])
    parser.add_argument("--liberty", default=str(PLATFORM / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"))
    parser.add_argument("--bond-pin", default="pad")
    parser.add_argument("--expect", type=int, default=65, help="number of bonded pads")
    parser.add_argument("--output", default="doc/pad_map.rst")
    args = parser.parse_args()

    try:
        sizes, classes = read_lefs(args.lef)
        drives = read_drives(args.liberty)
        die, components, connections = read_def(args.def_file, (PAD_PREFIX, BOND_PREFIX))
        if die is None:
            raise ValueError(f"{args.def_file} has no DIEAREA")
        rows = build_rows(components, connections, sizes, classes, drives, die, args.bond_pin)
        if len(rows) != args.expect:
            raise ValueError(f"{len(rows)} pads instead of {args.expect}")
        unbonded, open_sides = assign_leads(rows, die)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL pad map: {error}")
        return 1

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(render(rows, unbonded, open_sides, args.def_file, die))
    print(f"Pad map: {len(rows)} pads on leads, {', '.join(map(str, unbonded))} open, written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
