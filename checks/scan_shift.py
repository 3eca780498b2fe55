#!/usr/bin/env python3
# =============================================================================
# scan_shift.py  Scan shift simulation of a layout netlist
# =============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
CHAINS = 16
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp_\d+")


# -----------------------------------------------------------------------------
# Chain file
# -----------------------------------------------------------------------------

def read_chains(path):
    """Elements (kind, instance, position) of each chain, checked against its header"""
    chains = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 10:
            index = int(words[1])
            if words[3] != f"in_data[{index}]" or words[5] != f"trk_data[{index}]":
                raise ValueError(f"line {number}: chain {index} has ports {words[3]} {words[5]}")
            chains[index] = {"flops": int(words[7]), "lockups": int(words[9]), "elements": []}
            current = index
        elif len(words) == 4 and words[2] in ("flop", "lockup") and chains:
            if int(words[0]) != current:
                raise ValueError(f"line {number}: element of chain {words[0]} under chain {current}")
            chains[current]["elements"].append((words[2], words[3], int(words[1])))
        else:
            raise ValueError(f"line {number}: not a header or an element")
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"chains {sorted(chains)} instead of 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        flops = [position for kind, _, position in chain["elements"] if kind == "flop"]
        lockups = len(chain["elements"]) - len(flops)
        if flops != list(range(chain["flops"])) or lockups != chain["lockups"]:
            raise ValueError(f"chain {index}: {len(flops)} flops and {lockups} lockups "
                             f"under a header of {chain['flops']} and {chain['lockups']}")
    return chains


def rename_clashes(netlist):
    """Netlist with instances renamed where a net has the same name"""
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+ |\w+)\s*;", netlist, re.M))
    clashes = sorted(nets & set(re.findall(r"^\s*\w+\s+(\\\S+ |\w+)\s*\(", netlist, re.M)))
    for name in clashes:
        renamed = name[:-1] + "_cell " if name.startswith("\\") else name + "_cell"
        netlist = re.sub(r"^(\s*\w+\s+)" + re.escape(name) + r"(\s*\()",
                         lambda match: match.group(1) + renamed + match.group(2), netlist, count=1, flags=re.M)
    return netlist, clashes


# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

def run(argv, log, cwd, timeout):
    with open(log, "w") as stream:
        try:
            done = subprocess.run(argv, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    return None if done.returncode == 0 else f"exit {done.returncode}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--liberty", default=str(KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--verilator", default=os.environ.get("VERILATOR", "verilator"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    written = ROOT / "tests" / "scan_cells.sv"
    kit = [KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v",
           KIT / "sg13g2_sram" / "verilog" / f"{SRAM}.v",
           KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

    # Chains against the netlist
    try:
        chains = read_chains(args.chains)
        netlist = open(args.netlist).read()
    except (OSError, ValueError) as error:
        print(f"FAIL scan shift: {error}")
        return 1
    in_chains = sum(chain["flops"] for chain in chains.values())
    in_netlist = len(re.findall(r"^\s*" + SCAN_FLOP.pattern + r"\s", netlist, re.M))
    if in_chains != in_netlist:
        print(f"FAIL scan shift: {in_chains} flops in the chains, {in_netlist} scan flops in the netlist")
        return 1

    # An instance that shares its name with a net is illegal Verilog, which
    # Verilator refuses. Such instances are renamed in the simulated copy.
    netlist, clashes = rename_clashes(netlist)
    if clashes:
        print(f"NOTE scan shift: {len(clashes)} instances named like nets, renamed in the copy: "
              + " ".join(name.strip() for name in clashes[:4]) + (" ..." if len(clashes) > 4 else ""))
    # Fill, corner and bond cells have no function and slow the build
    netlist = re.sub(r"^\s*(sg13g2_fill_\d+|sg13g2_Filler\d+|sg13g2_Corner)\s+\S+\s*\(\);\n", "", netlist, flags=re.M)
    netlist_copy = build / "netlist.v"
    netlist_copy.write_text(netlist)

    # Cell models
    cells = build / "cells.v"
    status = subprocess.run([sys.executable, str(ROOT / "checks" / "liberty_cells.py"), "--liberty", args.liberty,
                             "--netlist", str(netlist_copy), "--output", str(cells),
                             "--models", str(written)] + [str(path) for path in kit])
    if status.returncode != 0:
        return 1

    # Verilator. The kit's input pads declare their pad pin inout, and the
    # netlist wires it to a chip input, which Verilator calls an assignment
    # to an input (ASSIGNIN) although it simulates as intended.
    sources = [str(written), str(cells)] + [str(path) for path in kit] + \
              [str(netlist_copy), str(ROOT / "tests" / "scan_shift_tb.sv")]
    argv = shlex.split(args.verilator) + [
        "--binary", "--timing", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
        "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-ASSIGNIN", "--x-initial", "unique", "--x-assign", "unique",
        "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "-j", str(args.threads),
        "--top-module", "scan_shift_tb", "--Mdir", str(build / "obj"),
        "-o", "scan_shift"] + sources
    failure = run(argv, build / "build.log", build, args.timeout)
    if failure:
        print(f"FAIL scan shift: build {failure}, see {build / 'build.log'}")
        return 1
    failure = run([str(build / "obj" / "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+1",
                   f"+chains={Path(args.chains).resolve()}"],
                  build / "run.log", build, args.timeout)
    output = (build / "run.log").read_text()
    print("".join(line + "\n" for line in output.splitlines() if line.startswith(("chain", "SCAN", "%"))), end="")
    if failure or "SCAN SHIFT PASS" not in output:
        print(f"FAIL scan shift: {failure or 'no pass line'}, see {build / 'run.log'}")
        return 1
    print(f"PASS scan shift: {CHAINS} chains, {in_chains} flops, {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
