#!/usr/bin/env python3
# =============================================================================
# check_read_gate.py  Read-data registers behind their bank's clock gate
# =============================================================================

import argparse
import glob
import os
import re
import sys

READ_REGISTER = re.compile(r"^u_core\.u_xbar\.g_bank\[(\d+)\]\.read_data_q")
READ_GATE = "u_core.u_xbar.g_bank[{bank}].u_read_gate.u_icg"
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)")
BANKS = 8
MAX_DEPTH = 32


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_directions(folder):
    """Pin directions of every cell in the LEF files of a folder"""
    directions = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0].upper()
            if key == "MACRO" and len(words) > 1:
                macro = words[1]
                directions.setdefault(macro, {})
            elif key == "PIN" and macro and len(words) > 1:
                pin = words[1]
            elif key == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Components as name to master, and nets as name to (instance, pin) lists"""
    masters, nets = {}, {}
    section = None
    statement = []
    for line in open(path, errors="replace"):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        statement.extend(words)
        if not statement[-1].endswith(";"):
            continue
        if section == "COMPONENTS" and statement[0] == "-":
            masters[plain(statement[1])] = statement[2]
        elif section == "NETS" and statement[0] == "-":
            pins = []
            for index, word in enumerate(statement):
                if word == "(" and index + 3 < len(statement) and statement[index + 3] == ")":
                    pins.append((plain(statement[index + 1]), statement[index + 2]))
            nets[plain(statement[1])] = pins
        statement = []
    return masters, nets


# -----------------------------------------------------------------------------
# Clock path walk
# -----------------------------------------------------------------------------

def clock_head(register, masters, nets, net_of, directions):
    """First cell behind a register's clock pin that is not a buffer or delay
    cell, with the cells passed on the way"""
    net = net_of.get((register, "CLK"))
    passed = []
    for _ in range(MAX_DEPTH):
        if net is None:
            return None, passed
        drivers = [(inst, pin) for inst, pin in nets[net]
                   if inst != "PIN" and directions.get(masters.get(inst), {}).get(pin) == "OUTPUT"]
        if len(drivers) != 1:
            return None, passed
        inst, _ = drivers[0]
        if not PASS_THROUGH.match(masters[inst]):
            return inst, passed
        passed.append(inst)
        net = net_of.get((inst, "A"))
    return None, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef_dir)
    if not directions:
        print(f"FAIL no cell views in {args.lef_dir}")
        return 1
    masters, nets = read_def(args.def_file)
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    # Registers only: the tie cells beside them carry their names too
    registers = {bank: [] for bank in range(BANKS)}
    for inst, master in masters.items():
        match = READ_REGISTER.match(inst)
        if match and "CLK" in directions.get(master, {}):
            registers[int(match.group(1))].append(inst)

    failures = 0
    for bank in range(BANKS):
        gate = READ_GATE.format(bank=bank)
        if not registers[bank]:
            print(f"FAIL bank {bank}: no read-data registers in {args.def_file}")
            failures += 1
            continue
        if gate not in masters:
            print(f"FAIL bank {bank}: no clock gate {gate}")
            failures += 1
            continue
        wrong = []
        depths = []
        for register in registers[bank]:
            head, passed = clock_head(register, masters, nets, net_of, directions)
            if head != gate:
                wrong.append((register, head))
            else:
                depths.append(len(passed))
        if wrong:
            register, head = wrong[0]
            print(f"FAIL bank {bank}: {len(wrong)} of {len(registers[bank])} read-data registers are not "
                  f"behind {gate}; {register} is clocked from {head or 'no single driver'}")
            failures += 1
        else:
            print(f"PASS bank {bank}: {len(registers[bank])} read-data registers behind {gate}, "
                  f"{min(depths)} to {max(depths)} buffer and delay cells below it")

    if failures:
        print(f"READ GATE FAIL: {failures} of {BANKS} banks")
        return 1
    print("READ GATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
