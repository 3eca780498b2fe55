#!/usr/bin/env python3
# =============================================================================
# power_groups.py  Power and enable duty of the clock gating candidates
# =============================================================================

import argparse
import collections
import json
import os
import re
import sys
from pathlib import Path

STDCELL_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
IO_LIB = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"

BANKS = 8
WORDS = 8
WORD_BITS = 64

FLOP_CELL = re.compile(r"sg13g2_s?dfr")
CLOCK_BUFFER_CELL = re.compile(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")

GROUP_PATTERNS = [
    ("word_store", re.compile(r"^u_core\.u_in_port\.word_store\[(\d+)\]\$")),
    ("read_data", re.compile(r"^u_core\.u_xbar\.g_bank\[(\d)\]\.read_data_q\[\d+\]\$")),
    ("request_address", re.compile(r"^u_core\.u_xbar\.g_bank\[(\d)\]\.request_address\[\d+\]\$")),
    ("request_data", re.compile(r"^u_core\.u_xbar\.g_bank\[(\d)\]\.request_data\[\d+\]\$")),
]

GROUP_TITLES = {
    "word_store": "in_port word store",
    "read_data": "bank_xbar read data",
    "request_address": "bank_xbar request address",
    "request_data": "bank_xbar request data",
}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_instance_power(path):
    power = {}
    with open(path) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = {
                "cell": fields[1],
                "internal": float(fields[2]),
                "switching": float(fields[3]),
                "leakage": float(fields[4]),
                "total": float(fields[5]),
            }
    return power


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    with open(path) as script:
        for line in script:
            match = pattern.match(line)
            if match:
                pin = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[pin] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_output_pins(paths):
    outputs = collections.defaultdict(set)
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)")
    direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)')
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1).split("[")[0]
                    continue
                match = direction_pattern.match(line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    """Return {instance: (cell, {pin: [nets]})} from a flat structural netlist."""
    text = Path(path).read_text()
    body = text[text.index(";", text.index("module")) + 1:]
    statement_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    instances = {}
    for statement in body.split(";"):
        match = statement_pattern.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        cell, name, connections = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, nets in connection_pattern.findall(connections):
            nets = nets.strip().strip("{}")
            pins[pin] = [net.strip().lstrip("\\") for net in nets.split(",") if net.strip()]
        instances[name] = (cell, pins)
    return instances


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, instances, output_pins):
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in output_pins.get(cell, ()):
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def output_nets(self, name, output_pins):
        cell, pins = self.instances[name]
        return [net for pin, nets in pins.items() if pin in output_pins.get(cell, ()) for net in nets]

    def input_nets(self, name, output_pins):
        cell, pins = self.instances[name]
        return [net for pin, nets in pins.items() if pin not in output_pins.get(cell, ()) for net in nets]


# ----------------------------------------------------------------------------
# Group membership
# ----------------------------------------------------------------------------

def find_groups(power):
    groups = collections.defaultdict(list)
    for name, row in power.items():
        if not FLOP_CELL.match(row["cell"]):
            continue
        for group, pattern in GROUP_PATTERNS:
            match = pattern.match(name)
            if match:
                index = int(match.group(1))
                if group == "word_store":
                    index //= WORD_BITS
                groups[(group, index)].append(name)
    return groups


# ----------------------------------------------------------------------------
# Clock tree attribution
# ----------------------------------------------------------------------------

def clock_tree_shares(netlist, output_pins, member_of):
    """Share of each clock buffer's power that belongs to each group key.

    A buffer whose sinks are all one group's flops counts fully. A leaf
    buffer that also drives other sinks counts pro rata by its direct loads.
    """
    sinks = {}

    def buffer_sinks(name):
        if name in sinks:
            return sinks[name]
        sinks[name] = []
        found = []
        for net in netlist.output_nets(name, output_pins):
            for load, pin in netlist.loads.get(net, []):
                if CLOCK_BUFFER_CELL.match(netlist.cell(load)):
                    found.extend(buffer_sinks(load))
                else:
                    found.append((load, pin))
        sinks[name] = found
        return found

    leaves = set()
    for flop in member_of:
        net = netlist.net(flop, "CLK")
        driver = netlist.driver.get(net)
        if driver and CLOCK_BUFFER_CELL.match(netlist.cell(driver[0])):
            leaves.add(driver[0])

    # clock cells above the leaves
    candidates = set(leaves)
    frontier = list(leaves)
    while frontier:
        name = frontier.pop()
        for net in netlist.input_nets(name, output_pins):
            driver = netlist.driver.get(net)
            if driver and CLOCK_BUFFER_CELL.match(netlist.cell(driver[0])) and driver[0] not in candidates:
                candidates.add(driver[0])
                frontier.append(driver[0])

    shares = collections.defaultdict(dict)
    kinds = {}
    for name in candidates:
        keys = {member_of.get(load) for load, _ in buffer_sinks(name)}
        if len(keys) == 1 and None not in keys:
            shares[name][keys.pop()] = 1.0
            kinds[name] = "dedicated"
            continue
        if name not in leaves:
            continue
        direct = [load for net in netlist.output_nets(name, output_pins) for load, _ in netlist.loads.get(net, [])]
        counts = collections.Counter(member_of.get(load) for load in direct)
        for key, count in counts.items():
            if key is not None:
                shares[name][key] = count / len(direct)
        kinds[name] = "shared leaf"
    return shares, kinds


# ----------------------------------------------------------------------------
# Hold logic of the word store
# ----------------------------------------------------------------------------

def hold_logic(netlist, output_pins, flops):
    """Cells whose every load is one word's D pins or that word's own hold cells."""
    flop_set = set(flops)
    owned = set()
    frontier = [netlist.net(flop, "D") for flop in flops]
    while frontier:
        net = frontier.pop()
        driver = netlist.driver.get(net)
        if not driver:
            continue
        name = driver[0]
        if name in owned or name in flop_set or FLOP_CELL.match(netlist.cell(name)):
            continue
        loads = [(load, pin) for out in netlist.output_nets(name, output_pins) for load, pin in netlist.loads.get(out, [])]
        if all((load in flop_set and pin == "D") or load in owned for load, pin in loads):
            owned.add(name)
            frontier.extend(netlist.input_nets(name, output_pins))
    # a second pass picks up shared select buffers once their loads are owned
    changed = True
    while changed:
        changed = False
        for name in list(owned):
            for net in netlist.input_nets(name, output_pins):
                driver = netlist.driver.get(net)
                if not driver or driver[0] in owned or FLOP_CELL.match(netlist.cell(driver[0])):
                    continue
                loads = [(load, pin) for out in netlist.output_nets(driver[0], output_pins) for load, pin in netlist.loads.get(out, [])]
                if all((load in flop_set and pin == "D") or load in owned for load, pin in loads):
                    owned.add(driver[0])
                    changed = True
    return owned


def cone_boundary(netlist, output_pins, owned):
    """Nets entering the hold logic from outside, with the number of cone pins they feed."""
    boundary = collections.Counter()
    for name in owned:
        for net in netlist.input_nets(name, output_pins):
            driver = netlist.driver.get(net)
            if not driver or driver[0] not in owned:
                boundary[net] += 1
    return boundary


# ----------------------------------------------------------------------------
# Flop clock-pin power from sign-off's own figures
# ----------------------------------------------------------------------------

def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def d_pin_energy(path, cell):
    """Energy (J) per D toggle of a flop cell, from its unconditional D-pin table at the smallest slew."""
    text = Path(path).read_text()
    start = text.index(f"cell ({cell})")
    pin = text.index("pin (D)", start)
    block = text[pin:text.index("pin (RESET_B)", pin)]
    tables = re.findall(r'internal_power \(\) \{\s*rise_power.*?values \( \\\s*"([\d.]+),.*?fall_power.*?values \( \\\s*"([\d.]+),', block, re.S)
    rise, fall = (float(value) for value in tables[-1])
    return (rise + fall) / 2 * 1e-12


def fit_flop_energy(power, activity, cell, d_energy):
    """Least-squares energies per CLK, Q and SCD toggle for one flop cell.

    D toggles almost exactly with Q in a flop that loads every cycle, so the
    D-pin energy is taken from the Liberty and removed before the fit.
    """
    terms = ("CLK", "Q", "SCD")
    size = len(terms)
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    samples = 0
    for name, row in power.items():
        if row["cell"] != cell:
            continue
        rates = [activity.get(f"{name}.{pin}", (None, None))[0] for pin in terms + ("D",)]
        if None in rates or not 2.4e8 < rates[0] < 2.6e8:
            continue
        value = row["internal"] - d_energy * rates[-1]
        for i in range(size):
            right[i] += rates[i] * value
            for j in range(size):
                normal[i][j] += rates[i] * rates[j]
        samples += 1
    energy = dict(zip(terms, solve(normal, right)))
    energy["D"] = d_energy
    return energy, samples


# ----------------------------------------------------------------------------
# Macro input pin power
# ----------------------------------------------------------------------------

def macro_pin_energy(path, bus):
    """Rise and fall energy (pJ) of one bus pin, with A_MEN high and low."""
    text = Path(path).read_text()
    start = text.index(f"bus({bus})")
    block = text[start:text.index("timing()", start)]
    energy = {}
    for when, body in re.findall(r'when\s*:\s*"(!?A_MEN)";(.*?)\n\t}', block, re.S):
        rise = float(re.search(r"rise_power.*?values\s*\(([\d.]+)\)", body, re.S).group(1))
        fall = float(re.search(r"fall_power.*?values\s*\(([\d.]+)\)", body, re.S).group(1))
        energy[when] = (rise, fall)
    return energy


def pin_power(rate, menable_duty, energy):
    """Internal power (W) of an input pin toggling at rate, half rises and half falls."""
    on = sum(energy["A_MEN"]) / 2
    off = sum(energy["!A_MEN"]) / 2
    return rate * (menable_duty * on + (1 - menable_duty) * off) * 1e-12


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, required=True, help="output folder of a whole sign-off run")
    parser.add_argument("--netlist", type=Path, required=True, help="final netlist of the same layout")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()
    SIGNOFF = arguments.signoff
    global CHIP_POWER_MW
    CHIP_POWER_MW = json.load(open(SIGNOFF / "report.json"))["figures"]["power_mw"]

    power = read_instance_power(SIGNOFF / "power" / "instances.tsv")
    activity = read_activity(SIGNOFF / "activity" / "activity.tcl")
    macro_lib = SIGNOFF / "power" / "macro0.lib"
    output_pins = read_output_pins([STDCELL_LIB, IO_LIB, macro_lib])
    netlist = Netlist(read_netlist(arguments.netlist), output_pins)

    chip_w = sum(row["total"] for row in power.values())
    groups = find_groups(power)
    member_of = {flop: key for key, flops in groups.items() for flop in flops}

    lines = []

    def out(text=""):
        lines.append(text)

    out(f"chip total from instances.tsv      {chip_w * 1e3:10.3f} mW")
    out(f"flops in groups                    {len(member_of):10d}")

    # flop energies
    energies = {}
    for cell in sorted({power[flop]["cell"] for flop in member_of}):
        energies[cell], samples = fit_flop_energy(power, activity, cell, d_pin_energy(STDCELL_LIB, cell))
        fitted = energies[cell]
        out(f"{cell} fit over {samples} flops: CLK {fitted['CLK'] * 1e12:.4f} pJ  "
            f"Q {fitted['Q'] * 1e12:.4f} pJ  D (Liberty) {fitted['D'] * 1e12:.4f} pJ  SCD {fitted['SCD'] * 1e12:.4f} pJ per toggle")

    # clock leaves
    shares, kinds = clock_tree_shares(netlist, output_pins, member_of)
    clock_w = collections.defaultdict(float)
    clock_cells = collections.defaultdict(list)
    for name, by_key in shares.items():
        for key, share in by_key.items():
            clock_w[key] += share * power[name]["total"]
            clock_cells[key].append((name, kinds[name], share))

    # enables
    def duty(pin):
        return activity[pin][1]

    def rate(pin):
        return activity[pin][0]

    in_clk_hz = rate("in_clk") / 2
    core_hz = rate("core_clk") / 2
    pointer_pin = next(pin for pin in activity if re.match(r"u_core\.u_in_port\.write_pointer\[0\]\$.*\.Q$", pin))
    word_duty = rate(pointer_pin) / WORDS / in_clk_hz

    def bank_pin(bank, register, pin):
        prefix = f"u_core.u_xbar.g_bank[{bank}].{register}$"
        return next(name for name in activity if name.startswith(prefix) and name.endswith("." + pin))

    enable = {}
    enable_source = {}
    for word in range(WORDS):
        enable[("word_store", word)] = word_duty
        enable_source[("word_store", word)] = f"{pointer_pin} toggles / 8 / in_clk"
    for bank in range(BANKS):
        enable[("read_data", bank)] = duty(bank_pin(bank, "request_renable", "Q"))
        enable_source[("read_data", bank)] = "request_renable Q"
        enable[("request_address", bank)] = duty(bank_pin(bank, "request_menable", "D"))
        enable_source[("request_address", bank)] = "request_menable D"
        enable[("request_data", bank)] = duty(bank_pin(bank, "request_menable", "D"))
        enable_source[("request_data", bank)] = "request_menable D"
    write_duty = {bank: duty(bank_pin(bank, "request_wenable", "D")) for bank in range(BANKS)}

    # hold logic of each word
    hold_w = {}
    hold_cells = {}
    for word in range(WORDS):
        key = ("word_store", word)
        owned = hold_logic(netlist, output_pins, groups[key])
        hold_cells[key] = owned
        hold_w[key] = sum(power[name]["total"] for name in owned)

    # macro input pins
    din_energy = macro_pin_energy(macro_lib, "A_DIN")
    addr_energy = macro_pin_energy(macro_lib, "A_ADDR")
    macro_w = {}
    macro_din_check = {}
    data_rate = {}
    for bank in range(BANKS):
        menable = duty(bank_pin(bank, "request_menable", "Q"))
        for group, energy, bus in (("request_data", din_energy, "A_DIN"), ("request_address", addr_energy, "A_ADDR")):
            key = (group, bank)
            q_rates = [rate(f"{flop}.Q") for flop in groups[key]]
            data_rate[key] = sum(q_rates)
            macro_w[key] = pin_power(sum(q_rates), menable, energy)
            pins = [pin for pin in activity if pin.startswith(f"u_core.u_bank_{bank}.u_sram.{bus}[")]
            macro_din_check[key] = pin_power(sum(rate(pin) for pin in pins), menable, energy)

    # Q-side buffers that carry only one group's data to the macro
    data_buffer_w = collections.defaultdict(float)
    for key, flops in groups.items():
        if key[0] not in ("request_data", "request_address"):
            continue
        frontier = [netlist.net(flop, "Q") for flop in flops]
        seen = set()
        while frontier:
            net = frontier.pop()
            for load, _ in netlist.loads.get(net, []):
                if load in seen or not CLOCK_BUFFER_CELL.match(netlist.cell(load)):
                    continue
                inputs = netlist.input_nets(load, output_pins)
                if len(inputs) == 1:
                    seen.add(load)
                    data_buffer_w[key] += power[load]["total"]
                    frontier.extend(netlist.output_nets(load, output_pins))

    # gate cost from the chip's own clock gates
    gate_w = [row["total"] for row in power.values() if row["cell"] == "sg13g2_slgcp_1"]
    gate_low_w, gate_high_w = min(gate_w), max(gate_w)
    flop_w_average = sum(power[f]["total"] for f in member_of) / len(member_of)

    # per key figures
    rows = {}
    for key in sorted(groups):
        flops = groups[key]
        internal = sum(power[f]["internal"] for f in flops)
        switching = sum(power[f]["switching"] for f in flops)
        leakage = sum(power[f]["leakage"] for f in flops)
        q_part = sum(energies[power[f]["cell"]]["Q"] * rate(f"{f}.Q") for f in flops)
        data_pins = sum(energies[power[f]["cell"]]["D"] * rate(f"{f}.D")
                        + energies[power[f]["cell"]]["SCD"] * rate(f"{f}.SCD") for f in flops)
        clock_pin = internal - q_part - data_pins
        rows[key] = {
            "flops": len(flops),
            "internal": internal,
            "switching": switching,
            "leakage": leakage,
            "flop": internal + switching + leakage,
            "clock_pin": clock_pin,
            "q_part": q_part,
            "clock": clock_w.get(key, 0.0),
            "hold": hold_w.get(key, 0.0),
            "macro": macro_w.get(key, 0.0),
            "data_buffers": data_buffer_w.get(key, 0.0),
            "duty": enable[key],
        }

    # word store data, {packed_data, capture_data}, toggles at every halfword
    source_pattern = re.compile(r"^u_core\.u_in_port\.(packed_data|capture_data)\[\d+\]\$[^.]*\.Q$")
    source_pins = [pin for pin in activity if source_pattern.match(pin)]
    word_data_rate = sum(rate(pin) for pin in source_pins)

    # recovery model
    def retained(key, enable_duty):
        """Fraction of today's data toggles left when the register loads only on its enable."""
        bits = rows[key]["flops"]
        toggles_random = bits / 2 * enable_duty * core_hz
        return enable_duty, min(1.0, toggles_random / max(data_rate[key], 1.0))

    for key, row in rows.items():
        group, index = key
        if group == "request_data":
            row["write_duty"] = write_duty[index]
        variants = []
        if group == "word_store":
            # without the hold mux, D follows the packed data at every halfword
            row["d_cost"] = energies["sg13g2_sdfrbp_1"]["D"] * (word_data_rate - sum(rate(f"{f}.D") for f in groups[key]))
            clocked = (row["clock_pin"] + row["clock"]) * (1 - row["duty"]) + row["hold"]
            variants = [clocked - max(0.0, row["d_cost"]), clocked]
        elif group == "read_data":
            variants = [(row["clock_pin"] + row["clock"]) * (1 - row["duty"])]
        else:
            held = row["q_part"] + row["switching"] + row["data_buffers"] + row["macro"]
            enables = [row["duty"]]
            if group == "request_data":
                enables.append(row["write_duty"])
            for enable_duty in enables:
                clocked = (row["clock_pin"] + row["clock"]) * (1 - enable_duty)
                for fraction in retained(key, enable_duty):
                    variants.append(clocked + held * (1 - fraction))
        row["low"] = min(variants)
        row["high"] = max(variants)

    # gates and the read-data enable registers
    gates = WORDS + BANKS + 2 * BANKS
    cost_low = gates * gate_low_w + BANKS * flop_w_average
    cost_high = gates * gate_high_w + BANKS * flop_w_average

    # report
    out()
    out("per word or bank (mW unless marked)")
    header = (f"{'group':<16} {'idx':>3} {'flops':>5} {'flop':>7} {'clkpin':>7} {'leaf':>7} {'hold':>7} "
              f"{'macro':>7} {'qbuf':>7} {'duty':>6} {'wduty':>6} {'low':>7} {'high':>7}")
    out(header)
    for key, row in sorted(rows.items()):
        out(f"{key[0]:<16} {key[1]:>3} {row['flops']:>5} {row['flop'] * 1e3:7.4f} {row['clock_pin'] * 1e3:7.4f} "
            f"{row['clock'] * 1e3:7.4f} {row['hold'] * 1e3:7.4f} {row['macro'] * 1e3:7.4f} "
            f"{row['data_buffers'] * 1e3:7.4f} {row['duty']:6.4f} {row.get('write_duty', float('nan')):6.4f} "
            f"{row['low'] * 1e3:7.4f} {row['high'] * 1e3:7.4f}")

    out()
    out("per group (mW)")
    out(f"{'group':<26} {'flops':>5} {'flop':>7} {'int':>7} {'sw':>7} {'leak':>7} {'clkpin':>7} {'leaf':>7} "
        f"{'hold':>7} {'macro':>7} {'qbuf':>7} {'duty':>6} {'low':>7} {'mid':>7} {'high':>7}")
    totals = collections.defaultdict(float)
    summary = {}
    for group, _ in GROUP_PATTERNS:
        members = [row for key, row in rows.items() if key[0] == group]
        total = {field: sum(row[field] for row in members) for field in
                 ("flops", "flop", "internal", "switching", "leakage", "clock_pin", "clock", "hold",
                  "macro", "data_buffers", "low", "high")}
        total["duty"] = sum(row["duty"] * row["flops"] for row in members) / total["flops"]
        total["mid"] = (total["low"] + total["high"]) / 2
        summary[group] = total
        for field in ("flops", "flop", "clock", "hold", "macro", "data_buffers", "low", "high", "mid"):
            totals[field] += total[field]
        out(f"{GROUP_TITLES[group]:<26} {total['flops']:5.0f} {total['flop'] * 1e3:7.3f} {total['internal'] * 1e3:7.3f} "
            f"{total['switching'] * 1e3:7.3f} {total['leakage'] * 1e3:7.4f} {total['clock_pin'] * 1e3:7.3f} "
            f"{total['clock'] * 1e3:7.3f} {total['hold'] * 1e3:7.3f} {total['macro'] * 1e3:7.3f} "
            f"{total['data_buffers'] * 1e3:7.3f} {total['duty']:6.4f} {total['low'] * 1e3:7.3f} "
            f"{total['mid'] * 1e3:7.3f} {total['high'] * 1e3:7.3f}")
    out(f"{'all groups':<26} {totals['flops']:5.0f} {totals['flop'] * 1e3:7.3f} {'':>7} {'':>7} {'':>7} {'':>7} "
        f"{totals['clock'] * 1e3:7.3f} {totals['hold'] * 1e3:7.3f} {totals['macro'] * 1e3:7.3f} "
        f"{totals['data_buffers'] * 1e3:7.3f} {'':>6} {totals['low'] * 1e3:7.3f} {totals['mid'] * 1e3:7.3f} "
        f"{totals['high'] * 1e3:7.3f}")

    out()
    out(f"clock gates {gates}, each {gate_low_w * 1e6:.2f} to {gate_high_w * 1e6:.2f} uW (the chip's slgcp_1 cells)")
    out(f"read enable registers {BANKS}, each {flop_w_average * 1e6:.2f} uW (group flop average)")
    out(f"added cost {cost_low * 1e3:.3f} to {cost_high * 1e3:.3f} mW")
    saving_low = totals["low"] - cost_high
    saving_high = totals["high"] - cost_low
    saving_mid = totals["mid"] - (cost_low + cost_high) / 2
    out(f"net saving estimate {saving_low * 1e3:.2f} to {saving_high * 1e3:.2f} mW, middle {saving_mid * 1e3:.2f} mW")
    goal = CHIP_POWER_MW - saving_low * 1e3 / 2
    out(f"chip {CHIP_POWER_MW:.3f} mW, after gating {CHIP_POWER_MW - saving_high * 1e3:.2f} to "
        f"{CHIP_POWER_MW - saving_low * 1e3:.2f} mW")
    out(f"proposed goal (half the low estimate recovered) {goal:.2f} mW")

    out()
    out("checks")
    out(f"macro A_DIN estimate from request_data Q rates      {sum(macro_w[('request_data', b)] for b in range(BANKS)) * 1e3:7.3f} mW")
    out(f"macro A_DIN estimate from the macro pins' own rates {sum(macro_din_check[('request_data', b)] for b in range(BANKS)) * 1e3:7.3f} mW")
    out(f"macro A_ADDR estimate from request_address Q rates  {sum(macro_w[('request_address', b)] for b in range(BANKS)) * 1e3:7.3f} mW")
    out(f"macro A_ADDR estimate from the macro pins' own rates {sum(macro_din_check[('request_address', b)] for b in range(BANKS)) * 1e3:7.3f} mW")
    out(f"macro instances, sign-off total                      {sum(r['total'] for r in power.values() if r['cell'].startswith('RM_')) * 1e3:7.3f} mW")
    out(f"request_data bit changes a cycle a bank              "
        f"{sum(data_rate[('request_data', b)] for b in range(BANKS)) / BANKS / core_hz:7.2f}")
    out(f"word store data from {len(source_pins)} packer and capture bits, {word_data_rate / 1e6:.1f} M toggles/s, "
        f"D-pin cost of removing the hold mux {sum(rows[('word_store', w)]['d_cost'] for w in range(WORDS)) * 1e3:.3f} mW")
    out(f"in_clk {in_clk_hz / 1e6:.3f} MHz, core_clk {core_hz / 1e6:.3f} MHz")
    for key in sorted(enable):
        if key[1] == 0:
            out(f"enable {key[0]}: {enable_source[key]}")

    out()
    out("clock cells by group (a cell shared by two words or banks is counted in each)")
    for group, _ in GROUP_PATTERNS:
        counted = collections.Counter()
        whole_group = collections.Counter()
        for key, cells in clock_cells.items():
            if key[0] != group:
                continue
            for name, kind, share in cells:
                counted[kind] += 1
                if kind == "shared leaf":
                    direct = [load for net in netlist.output_nets(name, output_pins) for load, _ in netlist.loads.get(net, [])]
                    others = collections.Counter(
                        "same group" if member_of.get(load, ("",))[0] == group else
                        "other group" if load in member_of else "other sinks" for load in direct)
                    whole_group.update(others)
        distinct = {name for key, cells in clock_cells.items() if key[0] == group for name, _, _ in cells}
        out(f"{GROUP_TITLES[group]:<26} {len(distinct)} cells; " + ", ".join(f"{count} {kind}" for kind, count in sorted(counted.items()))
            + ("; loads of its shared leaves: " + ", ".join(f"{count} {kind}" for kind, count in sorted(whole_group.items()))
               if whole_group else ""))
    for key in (("word_store", 0), ("read_data", 0), ("request_data", 0), ("request_address", 0)):
        for name, kind, share in sorted(clock_cells.get(key, [])):
            out(f"  {key[0]}[{key[1]}] {name:<40} {netlist.cell(name):<22} {kind:<12} {share:5.3f} "
                f"{power[name]['total'] * 1e6:8.2f} uW")

    out()
    out("word store hold logic")
    for key in sorted(hold_cells):
        cells = collections.Counter(netlist.cell(name) for name in hold_cells[key])
        out(f"  word {key[1]}: {hold_w[key] * 1e3:.4f} mW in " + ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items())))

    text = "\n".join(lines) + "\n"
    arguments.output.write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
