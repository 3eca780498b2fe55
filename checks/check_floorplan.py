#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py  Placed layout against floorplan and scan targets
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

# Pad map: west and east from north, north and south from west
PAD_MAP = {
    "west": ["in_data[15]", "in_data[14]", "in_data[13]", "u_iovdd_w0", "u_iovss_w0",
             "in_data[12]", "in_data[11]", "in_data[10]", "in_data[9]", "in_data[8]",
             "in_valid", "in_clk", "in_stall",
             "in_data[7]", "in_data[6]", "in_data[5]", "in_data[4]", "in_data[3]",
             "u_iovdd_w1", "u_iovss_w1", "in_data[2]", "in_data[1]", "in_data[0]"],
    "east": ["trk_data[15]", "trk_data[14]", "trk_data[13]", "u_iovdd_e0", "u_iovss_e0",
             "trk_data[12]", "trk_data[11]", "trk_data[10]", "trk_data[9]", "trk_data[8]",
             "trk_clk", "trk_strobe",
             "trk_data[7]", "trk_data[6]", "trk_data[5]", "trk_data[4]", "trk_data[3]",
             "u_iovdd_e1", "u_iovss_e1", "trk_data[2]", "trk_data[1]", "trk_data[0]"],
    "north": ["u_vdd_n0", "u_vss_n0", "ring_clk", "ring_in", "u_vdd_n1", "u_vss_n1",
              "ring_out", "fault", "u_vdd_n2", "u_vss_n2"],
    "south": ["u_vdd_s0", "u_vss_s0", "core_clk", "rst_n", "u_vdd_s1", "u_vss_s1",
              "test_mode", "scan_en", "u_vdd_s2", "u_vss_s2"],
}


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro = None
        kind = ""
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, kind = words[1], ""
            elif macro and words[:1] == ["CLASS"]:
                kind = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]), kind)
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


def plain(name):
    return name.replace("\\", "")


def read_def(path):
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

    # Pad nets are special, so connections come from both net sections
    pin_net = {}
    routed_layers = set()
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
            head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD)", statement)[0]
            for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if component not in ("PIN", "*"):
                    pin_net[(plain(component), pin)] = net
            if kind == "NETS":
                routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    return {"die": die, "rows": rows, "components": components,
            "pin_net": pin_net, "routed_layers": routed_layers}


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


def check_pads(layout, sizes):
    x_die, y_die = layout["die"][2], layout["die"][3]
    faults = []
    for side, names in PAD_MAP.items():
        placed = []
        for name in names:
            component = pad_component(layout, name)
            if component is None:
                faults.append(f"no pad for {name}")
                continue
            x0, y0, x1, y1 = box(layout, sizes, component)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            nearest = min((x, "west"), (x_die - x, "east"), (y, "south"), (y_die - y, "north"))[1]
            if nearest != side:
                faults.append(f"{name} is on the {nearest} side, not {side}")
            placed.append((-y if side in ("west", "east") else x, name))
        order = [name for _, name in sorted(placed)]
        if not faults and order != names:
            faults.append(f"{side} order {order}")
    if faults:
        return False, "; ".join(faults[:4])
    return True, f"{sum(len(v) for v in PAD_MAP.values())} pads on their sides in map order"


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


def check_layers(layout, settings):
    faults = []
    if settings.get("signal_layer_max") != SIGNAL_LAYERS[-1]:
        faults.append(f"signal_layer_max is {settings.get('signal_layer_max')}")
    if settings.get("signal_layer_min") not in SIGNAL_LAYERS:
        faults.append(f"signal_layer_min is {settings.get('signal_layer_min')}")
    grid = {settings.get("grid_layer_vertical"), settings.get("grid_layer_across")}
    if grid != GRID_LAYERS:
        faults.append(f"grid layers are {sorted(str(g) for g in grid)}")
    stray = layout["routed_layers"] - set(SIGNAL_LAYERS)
    if stray:
        faults.append(f"signal wires on {sorted(stray)}")
    if faults:
        return False, "; ".join(faults)
    return True, f"signals {settings['signal_layer_min']} to {settings['signal_layer_max']}, grid on TopMetal1 and TopMetal2"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/pnr/place.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--chains", default="build/pnr/scan_chains.txt")
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef"))
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef_dir)
        layout = read_def(args.def_file)
        settings = read_settings(args.settings)
        chains = read_chains(args.chains)
    except (OSError, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL inputs: {error}")
        return 2

    results = [
        ("utilization", check_utilization(layout, sizes)),
        ("keep-outs", check_keepouts(layout, sizes)),
        ("orientation", check_orientation(layout, sizes)),
        ("pads", check_pads(layout, sizes)),
        ("scan chains", check_chains(layout, chains)),
        ("routing layers", check_layers(layout, settings)),
    ]
    for item, (ok, text) in results:
        print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")
    return 0 if all(ok for _, (ok, _) in results) else 1


if __name__ == "__main__":
    sys.exit(main())
