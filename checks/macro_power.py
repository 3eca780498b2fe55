#!/usr/bin/env python3
# =============================================================================
# macro_power.py  SRAM access energy against sign-off's macro power
# =============================================================================

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

CELL = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
LIBERTY = (Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
           / f"{CELL}_typ_1p20V_25C.lib")
TOLERANCE_W = 1e-9
EXCLUSIVE_TOLERANCE = 1e-4

# Clock, select, write and read pins of each port
PORTS = {
    "A": ("A_CLK", "A_MEN", "A_WEN", "A_REN"),
    "BIST": ("A_BIST_CLK", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"),
}

# Enable states of a clock pin's conditions, MEN WEN REN
STATES = [
    ("write", (1, 1, 0)),
    ("read", (1, 0, 1)),
    ("write and read", (1, 1, 1)),
    ("selected", (1, 0, 0)),
    ("unselected write", (0, 1, 0)),
    ("unselected read", (0, 0, 1)),
    ("unselected both", (0, 1, 1)),
    ("idle", (0, 0, 0)),
]

# March C- of the bank self-test: five writes and five reads a word, two passes
TEST_WORDS = 1024
TEST_PASSES = 2
TEST_WRITES = TEST_PASSES * 5 * TEST_WORDS
TEST_READS = TEST_PASSES * 5 * TEST_WORDS
TEST_PERIOD_NS = 8.0


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){};:,]|(?:[^\s(){};:,"\[\]]|\[[^\]]*\])+', text)


def liberty_group(tokens, position):
    """Statements up to the closing brace: (name, kind, value, body)"""
    statements = []
    while True:
        if position >= len(tokens):
            raise Failure("Liberty ends inside a group")
        name = tokens[position]
        if name == "}":
            return statements, position + 1
        if name == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            statements.append((name, "attribute", tokens[position + 2].strip('"'), None))
            position += 3
        elif following == "(":
            arguments = []
            position += 2
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                body, position = liberty_group(tokens, position + 1)
                statements.append((name, "group", arguments, body))
            else:
                statements.append((name, "complex", arguments, None))
        else:
            raise Failure(f"Liberty statement {name!r} not understood")


def read_cell(path):
    tokens = liberty_tokens(Path(path).read_text())
    if len(tokens) < 5 or tokens[0] != "library" or "{" not in tokens[:6]:
        raise Failure(f"{path}: not a Liberty library")
    library, _ = liberty_group(tokens, tokens.index("{") + 1)
    for name, kind, arguments, body in library:
        if kind == "group" and name == "cell" and arguments == [CELL]:
            return body
    raise Failure(f"{path}: no cell {CELL}")


def scalar(body, table):
    for name, kind, arguments, inner in body:
        if kind == "group" and name == table:
            values = [value for key, _, value, _ in inner if key == "values"]
            if len(values) != 1 or len(values[0]) != 1:
                raise Failure(f"{table} is not a scalar")
            return float(values[0][0])
    return 0.0


def attribute(body, key):
    return next((value for name, kind, value, _ in body if kind == "attribute" and name == key), None)


def read_pins(cell):
    """Pin name: (direction, [(condition or None, rise pJ, fall pJ)])"""
    pins = {}

    def walk(body, direction):
        for name, kind, arguments, inner in body:
            if kind != "group" or name not in ("pin", "bus"):
                continue
            own = attribute(inner, "direction") or direction
            if name == "bus":
                walk(inner, own)
                continue
            powers = []
            for key, key_kind, _, group in inner:
                if key_kind == "group" and key == "internal_power":
                    when = attribute(group, "when")
                    powers.append((parse_condition(when) if when else None,
                                   scalar(group, "rise_power"), scalar(group, "fall_power")))
            for pin in arguments:
                pins[pin] = (own, powers)

    walk(cell, None)
    return pins


def leakage_nw(cell):
    value = attribute(cell, "cell_leakage_power")
    if value is None:
        raise Failure("Liberty cell has no cell_leakage_power")
    return float(value)


def liberty_pin(pins, pin):
    """Liberty entry of an instance pin, a bus bit taking its bus's range"""
    if pin in pins and pins[pin][1]:
        return pins[pin]
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    if bit:
        for name, entry in pins.items():
            span = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
            if span and span.group(1) == bit.group(1) \
                    and min(int(span.group(2)), int(span.group(3))) <= int(bit.group(2)) \
                    <= max(int(span.group(2)), int(span.group(3))):
                return entry
    return pins.get(pin)


# -----------------------------------------------------------------------------
# When-conditions
# -----------------------------------------------------------------------------

def parse_condition(text):
    """Tree of ('pin', name), ('not', x), ('and', x, y), ('or', x, y)"""
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|()]|\S", text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"condition {text!r} ends early")
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = either()
            if take() != ")":
                raise Failure(f"condition {text!r} has an unclosed bracket")
            return inner
        if re.fullmatch(r"[A-Za-z_]\w*", token):
            return ("pin", token)
        raise Failure(f"condition {text!r} has {token!r}")

    def both():
        tree = primary()
        while position < len(tokens) and tokens[position] == "&":
            take()
            tree = ("and", tree, primary())
        return tree

    def either():
        tree = both()
        while position < len(tokens) and tokens[position] == "|":
            take()
            tree = ("or", tree, both())
        return tree

    tree = either()
    if position != len(tokens):
        raise Failure(f"condition {text!r} has {tokens[position]!r} left over")
    return tree


def condition_duty(tree, duty_of):
    """Duty of a condition with every pin taken as independent, as sign-off does"""
    kind = tree[0]
    if kind == "pin":
        return duty_of(tree[1])
    if kind == "not":
        return 1.0 - condition_duty(tree[1], duty_of)
    left, right = condition_duty(tree[1], duty_of), condition_duty(tree[2], duty_of)
    return left * right if kind == "and" else left + right - left * right


def literals(tree):
    """{pin: level} of a plain conjunction, None for anything else"""
    if tree[0] == "pin":
        return {tree[1]: 1}
    if tree[0] == "not" and tree[1][0] == "pin":
        return {tree[1][1]: 0}
    if tree[0] == "and":
        left, right = literals(tree[1]), literals(tree[2])
        if left is None or right is None or left.keys() & right.keys():
            return None
        return left | right
    return None


def clock_energies(pins, port):
    """Energy of each enable state at a port's clock pin, pJ a cycle"""
    clock, select, write, read = PORTS[port]
    if clock not in pins:
        raise Failure(f"Liberty has no pin {clock}")
    by_state = {}
    for tree, rise, fall in pins[clock][1]:
        levels = literals(tree) if tree else None
        if levels and levels.keys() == {select, write, read}:
            by_state[(levels[select], levels[write], levels[read])] = rise + fall
    energies = {}
    for name, state in STATES:
        if state not in by_state:
            condition = " & ".join(("" if level else "!") + pin for pin, level in zip((select, write, read), state))
            raise Failure(f"Liberty has no internal power of {clock} when {condition}")
        energies[name] = by_state[state]
    return energies


def charge(energies, select, write, read):
    """Energy a cycle that sign-off charges at a clock pin, by state, pJ"""
    terms = {}
    for name, (men, wen, ren) in STATES:
        terms[name] = energies[name] * (select if men else 1 - select) * (write if wen else 1 - write) \
            * (read if ren else 1 - read)
    return terms


# -----------------------------------------------------------------------------
# Sign-off's run folder
# -----------------------------------------------------------------------------

def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no figures ({error})")
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{path}: no figure {key}")
    return report.get("name") or folder.name, figures


def read_instances(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        columns = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
        if header != list(columns):
            raise Failure(f"{path}: header is not {' '.join(columns)}")
        macros = {}
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(columns):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path} line {number} not understood: {line.strip()[:80]}")
            if fields[1] == CELL:
                macros[fields[0]] = dict(zip(columns[2:], values))
    if not macros:
        raise Failure(f"{path}: no instance of {CELL}")
    return macros


def read_activity(path, instances):
    """{instance: {pin: (transitions a second, duty)}} for the given instances"""
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {instance: {} for instance in instances}
    applying = False
    with open(path) as script:
        for number, line in enumerate(script, 1):
            line = line.rstrip("\n")
            # The set lines are followed by the loop that applies them to the pins
            if applying or line.startswith("foreach "):
                applying = True
                continue
            found = pattern.match(line)
            try:
                if not found:
                    raise ValueError
                values = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                raise Failure(f"{path} line {number} not understood: {line[:80]}")
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            instance, _, pin = name.rpartition(".")
            if instance in activity:
                activity[instance][pin] = values
    return activity


# -----------------------------------------------------------------------------
# One run
# -----------------------------------------------------------------------------

def internal_power(pins, activity, instance):
    """Sign-off's internal power of one macro by pin, W; instance names it in messages"""
    def duty_of(pin):
        if pin not in activity:
            raise Failure(f"{instance}.{pin} has no activity entry")
        return activity[pin][1]

    by_pin = {}
    for pin, (density, _) in activity.items():
        entry = liberty_pin(pins, pin)
        if entry is None:
            raise Failure(f"{instance}.{pin} is not a pin of {CELL} in the Liberty")
        direction, powers = entry
        if direction != "input":
            continue
        by_pin[pin] = sum((rise + fall) / 2 * 1e-12 * density * (1.0 if tree is None else condition_duty(tree, duty_of))
                          for tree, rise, fall in powers)
    return by_pin


def measure_run(folder, period_option, pins, energies, leakage_mw):
    folder = Path(folder)
    name, figures = read_report(folder)
    if period_option is not None:
        period, source = period_option, "--period"
    elif isinstance(figures.get("period_ns"), (int, float)):
        period, source = figures["period_ns"], "report.json period_ns"
    else:
        raise Failure(f"{folder}: no --period and no period_ns in report.json")
    if period <= 0:
        raise Failure(f"{folder}: period {period} ns")
    macros = read_instances(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl", macros)

    frequency = 1.0 / period
    run = dict(folder=folder, name=name, figures=figures, period=period, period_source=source,
               cycles=figures["workload_ns"] / period, macros=len(macros), worst=(0.0, None),
               clock_mw=0.0, other_mw=0.0, access_mw=0.0, exclusive=0.0)
    duty_sums = {port: [0.0, 0.0, 0.0] for port in PORTS}
    for instance in sorted(macros):
        pin_activity = activity[instance]
        for port, names in PORTS.items():
            for pin in names:
                if pin not in pin_activity:
                    raise Failure(f"{folder}: {instance}.{pin} has no activity entry")
        by_pin = internal_power(pins, pin_activity, f"{folder}: {instance}")
        difference = abs(sum(by_pin.values()) - macros[instance]["internal_w"])
        if difference >= run["worst"][0]:
            run["worst"] = (difference, instance)
        clock_w = sum(by_pin[PORTS[port][0]] for port in PORTS)
        run["clock_mw"] += clock_w * 1e3
        run["other_mw"] += (sum(by_pin.values()) - clock_w) * 1e3

        for port, (_, select, write, read) in PORTS.items():
            men, wen, ren = (pin_activity[pin][1] for pin in (select, write, read))
            run["exclusive"] = max(run["exclusive"], abs(wen + ren - men))
            run["access_mw"] += frequency * (wen * energies[port]["write"] + ren * energies[port]["read"])
            for index, value in enumerate((men, wen, ren)):
                duty_sums[port][index] += value

    run["duties"] = {port: tuple(total / len(macros) for total in sums) for port, sums in duty_sums.items()}
    run["instance_mw"] = sum(row["total_w"] for row in macros.values()) * 1e3
    run["switching_mw"] = sum(row["switching_w"] for row in macros.values()) * 1e3
    run["leakage_mw"] = sum(row["leakage_w"] for row in macros.values()) * 1e3
    # A macro power setting of the configuration is added after instances.tsv, and counts as charged
    run["setting_mw"] = figures["macro_power_mw"] - run["instance_mw"]
    if abs(run["setting_mw"]) < len(macros) * TOLERANCE_W * 1e3:
        run["setting_mw"] = 0.0
    run["access_based_mw"] = run["access_mw"] + len(macros) * leakage_mw
    run["not_counted_mw"] = run["access_mw"] - run["clock_mw"] - run["setting_mw"]
    run["chip_mw"] = figures["power_mw"] + run["not_counted_mw"]
    return run


def run_lines(run, energies):
    figures = run["figures"]
    macros = run["macros"]
    lines = []

    def row(label, text):
        lines.append(f"{label:38s} {text}")

    row("period", f"{run['period']:.3f} ns ({run['period_source']})")
    if run["period_source"] == "--period" and isinstance(figures.get("period_ns"), (int, float)) \
            and not math.isclose(figures["period_ns"], run["period"]):
        row("", f"report.json period_ns is {figures['period_ns']:.3f} ns")
    row("workload window", f"{figures['workload_ns'] / 1e3:.1f} us, {run['cycles']:.0f} core cycles")
    row("macro instances", f"{macros}")
    for port, (men, wen, ren) in run["duties"].items():
        label = "duty of MEN, WEN, REN" if port == "A" else f"duty of {port} MEN, WEN, REN"
        if not (men or wen or ren):
            row(label, "0  0  0  (idle)")
            continue
        row(label, f"{men:.6f}  {wen:.6f}  {ren:.6f}  (mean of the macros)")
        row("  writes, reads a cycle a macro", f"{wen:.6f}  {ren:.6f}")
        terms = charge(energies[port], men, wen, ren)
        unselected = sum(value for name, value in terms.items() if name.startswith("unselected"))
        row("  write, read charged in", f"{terms['write'] / energies[port]['write']:.6f}  "
            f"{terms['read'] / energies[port]['read']:.6f}  of the cycles")
        row(f"  sign-off {PORTS[port][0]}, pJ a cycle", f"{terms['write']:.4f} write + "
            f"{terms['write and read']:.4f} write and read + {terms['read']:.4f} read + {unselected:.4f} unselected "
            f"= {sum(terms.values()):.4f}")
        row("  Liberty, pJ a cycle", f"{wen * energies[port]['write']:.4f} write + "
            f"{ren * energies[port]['read']:.4f} read = "
            f"{wen * energies[port]['write'] + ren * energies[port]['read']:.4f}")
    row("worst |P(WEN) + P(REN) - P(MEN)|", f"{run['exclusive']:.2e}  (limit {EXCLUSIVE_TOLERANCE:g})")
    worst, instance = run["worst"]
    row("internal power recomputed", f"worst difference {worst * 1e12:.1f} pW at {instance} (limit 1 nW)")
    row("sign-off macro_power_mw", f"{figures['macro_power_mw']:9.3f} mW")
    row("  clock pins", f"{run['clock_mw']:9.3f} mW")
    row("  other pins", f"{run['other_mw']:9.3f} mW")
    row("  switching and leakage", f"{run['switching_mw'] + run['leakage_mw']:9.3f} mW")
    if run["setting_mw"]:
        row("  macro power setting", f"{run['setting_mw']:9.3f} mW ({run['setting_mw'] / macros:.4f} mW a macro)")
    row("access-based", f"{run['access_based_mw']:9.3f} mW ({run['access_mw']:.3f} mW access, "
        f"{run['access_based_mw'] - run['access_mw']:.4f} mW leakage)")
    row("energy not counted", f"{run['not_counted_mw']:9.3f} mW ({run['not_counted_mw'] / macros:.4f} mW a macro)")
    row("chip, sign-off", f"{figures['power_mw']:9.3f} mW")
    row("chip, with the energy not counted", f"{run['chip_mw']:9.3f} mW")
    row("clock pins against access energy", f"{run['clock_mw'] / run['access_mw']:.3f}" if run["access_mw"] else "-")
    row("macro_power_mw against access-based", f"{figures['macro_power_mw'] / run['access_based_mw']:.3f}")
    return lines


def check_run(run):
    worst, instance = run["worst"]
    if worst >= TOLERANCE_W:
        raise Failure(f"{run['folder']}: internal power of {instance} recomputed from the duties differs from "
                      f"instances.tsv by {worst * 1e9:.3f} nW")
    if run["exclusive"] > EXCLUSIVE_TOLERANCE:
        raise Failure(f"{run['folder']}: P(WEN) + P(REN) differs from P(MEN) by {run['exclusive']:.2e}, so a write "
                      "or read is not one access")


# -----------------------------------------------------------------------------
# Self-test addition
# -----------------------------------------------------------------------------

def window_power(energies, cycles):
    """One macro over a window of the test, mW"""
    operations = TEST_WRITES + TEST_READS
    if cycles < operations:
        raise Failure(f"--test-cycles {cycles} is shorter than the test's {operations} operations")
    frequency = 1.0 / TEST_PERIOD_NS
    men, wen, ren = operations / cycles, TEST_WRITES / cycles, TEST_READS / cycles
    liberty = frequency * (TEST_WRITES * energies["BIST"]["write"] + TEST_READS * energies["BIST"]["read"]) / cycles
    # A_CLK meets its idle condition throughout
    signoff = frequency * (sum(charge(energies["BIST"], men, wen, ren).values())
                           + sum(charge(energies["A"], 0.0, 0.0, 0.0).values()))
    return men, wen, ren, liberty, signoff


def addition_lines(energies, windows, macros):
    bist = energies["BIST"]
    operations = TEST_WRITES + TEST_READS
    frequency = 1.0 / TEST_PERIOD_NS
    liberty = (TEST_WRITES * bist["write"] + TEST_READS * bist["read"]) / operations
    terms = charge(bist, 1.0, TEST_WRITES / operations, TEST_READS / operations)
    signoff = sum(terms.values())
    sums = [
        ("Liberty", f"({TEST_WRITES} x {bist['write']:.4f} + {TEST_READS} x {bist['read']:.4f}) / {operations}",
         liberty),
        ("sign-off", f"MEN 1, WEN {TEST_WRITES / operations:g}, REN {TEST_READS / operations:g}: "
         f"{terms['write']:.4f} + {terms['write and read']:.4f} + {terms['read']:.4f}", signoff),
        ("difference", "", liberty - signoff),
    ]
    width = max(len(text) for _, text, _ in sums)
    clock = f"at {1e3 / TEST_PERIOD_NS:g} MHz"
    lines = [f"{TEST_WRITES} writes and {TEST_READS} reads a macro in {operations} operation cycles at "
             f"{TEST_PERIOD_NS:.1f} ns, on A_BIST_CLK", ""]
    lines += [f"{label:11s} {text:{width}s} = {value:8.4f} pJ" for label, text, value in sums]
    lines += [
        "",
        f"{clock + ', one macro':38s} Liberty {liberty * frequency:8.4f} mW  sign-off {signoff * frequency:8.4f} mW  "
        f"difference {(liberty - signoff) * frequency:7.4f} mW",
        f"{clock + ', ' + count(macros, 'macro'):38s} Liberty {macros * liberty * frequency:8.3f} mW  "
        f"sign-off {macros * signoff * frequency:8.3f} mW  difference {macros * (liberty - signoff) * frequency:7.3f} mW",
        f"{'sign-off against Liberty':38s} {signoff / liberty:.3f}",
        "",
        f"{'window':>8s} {'MEN':>9s} {'WEN':>9s} {'REN':>9s} {'Liberty':>10s} {'sign-off':>10s} {'addition':>10s} "
        f"{count(macros, 'macro'):>10s}",
        f"{'cycles':>8s} {'':>9s} {'':>9s} {'':>9s} {'mW':>10s} {'mW':>10s} {'mW':>10s} {'mW':>10s}",
    ]
    for cycles in windows:
        men, wen, ren, window_liberty, window_signoff = window_power(energies, cycles)
        addition = window_liberty - window_signoff
        lines.append(f"{cycles:8d} {men:9.6f} {wen:9.6f} {ren:9.6f} {window_liberty:10.4f} {window_signoff:10.4f} "
                     f"{addition:10.4f} {macros * addition:10.3f}")
    return lines


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def title(text, rule="-"):
    return ["", rule * 78, text, rule * 78]


class RunOption(argparse.Action):
    def __call__(self, parser, namespace, value, option_string=None):
        namespace.runs = (namespace.runs or []) + [[value, None]]


class PeriodOption(argparse.Action):
    def __call__(self, parser, namespace, value, option_string=None):
        if not namespace.runs or namespace.runs[-1][1] is not None:
            parser.error("each --period follows the --run it applies to")
        namespace.runs[-1][1] = value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action=RunOption, dest="runs", required=True, metavar="DIR",
                        help="output folder of a sign-off run, once for each run")
    parser.add_argument("--period", action=PeriodOption, type=float, metavar="NS",
                        help="core clock period of the run before it, else report.json's period_ns")
    parser.add_argument("--test-cycles", type=int, nargs="+", default=[], metavar="N",
                        help="power windows of the self-test, in core cycles")
    parser.add_argument("--liberty", type=Path, default=LIBERTY)
    parser.add_argument("--output", type=Path, help="copy of the report")
    arguments = parser.parse_args()

    lines = []
    status = 0
    try:
        cell = read_cell(arguments.liberty)
        pins = read_pins(cell)
        energies = {port: clock_energies(pins, port) for port in PORTS}
        leakage_mw = leakage_nw(cell) * 1e-6

        lines += title(f"Clock-pin energy of {CELL}", "=")
        lines.append(f"Liberty {arguments.liberty}")
        lines.append("")
        lines.append(f"{'MEN':>3s} {'WEN':>3s} {'REN':>3s} {'A_CLK, pJ':>12s} {'A_BIST_CLK, pJ':>15s}  state")
        for name, state in STATES:
            lines.append(f"{state[0]:3d} {state[1]:3d} {state[2]:3d} {energies['A'][name]:12.4f} "
                         f"{energies['BIST'][name]:15.4f}  {name}")
        lines.append(f"leakage {leakage_mw * 1e6:.3f} nW a macro")

        runs = []
        for folder, period in arguments.runs:
            lines += title(f"Run {folder}")
            run = measure_run(folder, period, pins, energies, leakage_mw)
            lines += run_lines(run, energies)
            check_run(run)
            runs.append(run)

        lines += title("Macros at the workload, typical corner, mW", "=")
        lines.append(f"{'run':24s} {'period':>6s} {'MEN':>6s} {'WEN':>6s} {'REN':>6s} {'sign-off':>9s} "
                     f"{'clock':>7s} {'access':>7s} {'not':>8s} {'chip':>8s} {'chip with':>12s}")
        lines.append(f"{'':24s} {'ns':>6s} {'':>6s} {'':>6s} {'':>6s} {'macros':>9s} "
                     f"{'pins':>7s} {'based':>7s} {'counted':>8s} {'':>8s} {'not counted':>12s}")
        for run in runs:
            men, wen, ren = run["duties"]["A"]
            lines.append(f"{run['name']:24s} {run['period']:6.1f} {men:6.3f} {wen:6.3f} {ren:6.3f} "
                         f"{run['figures']['macro_power_mw']:9.2f} {run['clock_mw']:7.2f} {run['access_based_mw']:7.2f} "
                         f"{run['not_counted_mw']:8.2f} {run['figures']['power_mw']:8.2f} {run['chip_mw']:12.2f}")

        lines += title("Self-test addition a macro, typical corner", "=")
        windows = sorted({TEST_WRITES + TEST_READS, *arguments.test_cycles})
        lines += addition_lines(energies, windows, runs[0]["macros"])

        lines.append("")
        lines.append(f"PASS macro power: {count(sum(run['macros'] for run in runs), 'macro')} of "
                     f"{count(len(runs), 'run')} recomputed within 1 nW of sign-off's internal power")
    except (OSError, Failure) as error:
        lines.append("")
        lines.append(f"FAIL macro power: {error}")
        status = 1

    text = "\n".join(lines).lstrip("\n") + "\n"
    print(text, end="")
    if arguments.output:
        arguments.output.parent.mkdir(parents=True, exist_ok=True)
        arguments.output.write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
