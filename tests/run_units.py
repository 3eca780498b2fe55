#!/usr/bin/env python3
# =============================================================================
# run_units.py    Runs the unit tests of the RTL in both simulators
# =============================================================================
"""Build each unit test of the table below with the RTL and run it in
Verilator, from zero and from random registers, and in the project's
simulator. The build and the verdict are those of tb/run_bench.py.

With --root, the RTL is that of another tree. A tree that holds the bank
self-test is release 2.2's patched copy, whose gated crossbar has a unit test
of its own. Each broken copy of the tree's RTL (BROKEN, or SELF_TEST_BROKEN
for release 2.2's copy) is then built and run in Verilator, and must fail its
unit test.
"""

import argparse
import json
import shutil
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))

import run_bench  # noqa: E402

UNITS = {
    "unit_bank_xbar_tb": ["+seed=1", "+seed=2"],
    "unit_readout_tb":   ["+case=steady +seed=1", "+case=underrun +seed=2", "+case=ends +seed=3"],
    "unit_seq_clear_tb": ["+case=sent", "+case=underrun", "+case=plain", "+case=none"],
}

# Name, file, exact replacements, unit test and its runs that must fail. Each
# copy takes an event straight from the sequence, as before the events were
# registered in the soft reset's domain.
BROKEN = [
    ("sent_from_sequence", "seq_ctrl.sv",
     [("      if (sent_event) begin", "      if (period_step & set_sent) begin")],
     "unit_seq_clear_tb", ["+case=sent"]),
    ("underrun_from_sequence", "seq_ctrl.sv",
     [("      if (underrun_event) begin", "      if (period_step & underrun) begin")],
     "unit_seq_clear_tb", ["+case=underrun"]),
]

SELF_TEST_UNITS = {
    "unit_bist_xbar_tb": ["+seed=1", "+seed=2"],
}

# As BROKEN, for release 2.2's copy, with every run. Mutant 109 of
# sign-off's draw on release 2.2's copy holds bank 0's request read enable at
# 1, so the bank's read-data register loads every cycle.
SELF_TEST_BROKEN = [
    ("request_renable_0", "bank_xbar.sv",
     [("request_renable <= readout_hit[b] | outer_read;",
       "request_renable <= readout_hit[b] | ((b == 0) ? 1'b1 : outer_read);")],
     "unit_bist_xbar_tb", None),
]


def tree_rtl(tree):
    """The RTL files that the tree's design file lists, in its order."""
    design = json.loads((tree / "design.json").read_text())
    return [tree / name for name in design["files"]]


def broken_copy(rtl, folder, name, file_name, replacements):
    """The RTL with one file changed, in the copy's own folder."""
    copy = folder / name / "rtl"
    copy.mkdir(parents=True, exist_ok=True)
    for path in rtl:
        shutil.copyfile(path, copy / path.name)
    path = copy / file_name
    text = path.read_text()
    for old, new in replacements:
        if text.count(old) != 1:
            raise SystemExit(f"run_units: {name}: '{old}' is not found once in {file_name}")
        text = text.replace(old, new)
    path.write_text(text)
    return [copy / path.name for path in rtl]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--units", nargs="*", help="unit tests to run, every unit test of the tree by default")
    parser.add_argument("--rtl", type=Path, help="folder with the RTL files to use instead of rtl/")
    parser.add_argument("--root", type=Path, default=ROOT, help="tree whose design file and rtl/ are tested")
    arguments = parser.parse_args(argv)
    began = time.time()

    tree = arguments.root.resolve()
    self_test = (tree / "rtl" / "mbist_seq.sv").exists()
    units = SELF_TEST_UNITS if self_test else UNITS
    chosen = list(units) if arguments.units is None else arguments.units
    unknown = [top for top in chosen if top not in units]
    if unknown:
        raise SystemExit(f"run_units: no unit test {', '.join(unknown)} for {tree}; it has {', '.join(units)}")
    if tree == ROOT:
        rtl = run_bench.rtl_files(run_bench.design_entry())
        build = run_bench.BUILD
    else:
        rtl = tree_rtl(tree)
        build = tree / "build" / "bench"
        print(f"Unit tests on the RTL of {tree}", flush=True)
    if arguments.rtl:
        rtl = [arguments.rtl / path.name for path in rtl]
    simulator = (run_bench.make_variable("SIM") or "").split()
    noise = (f"{Path(simulator[0]).name}:",) if simulator else ()

    passed = 0
    failed = 0
    for top in chosen:
        folder = build / top
        folder.mkdir(parents=True, exist_ok=True)
        cells = folder / "cells.v"
        cells.write_text(run_bench.cell_models(rtl))
        sources = rtl + [cells, ROOT / "tests" / f"{top}.sv"]
        program = run_bench.build_verilator(sources, folder / "verilator", top)
        for entry in units[top]:
            for tool in ("verilator", "random", "sim"):
                if tool == "verilator":
                    output, code, seconds, log = run_bench.run_verilator(program, entry, folder, 1)
                elif tool == "random":
                    output, code, seconds, log = run_bench.run_verilator(program, entry, folder, 0,
                                                                         run_bench.RANDOM_STARTS[0])
                else:
                    output, code, seconds, log = run_bench.run_simulator(sources, entry, folder, 1, top)
                ok, text = run_bench.verdict(output, code, noise)
                passed += ok
                failed += not ok
                detail = "" if ok else f"  {run_bench.first_error(output) or text}  ({log or 'no log'})"
                print(f"{'PASS' if ok else 'FAIL'} {tool:9s} {top:18s} {run_bench.run_name(entry):22s} "
                      f"{seconds:6.1f} s{detail}", flush=True)

    # Broken copies, each to be caught by its unit test in each of its runs
    for name, file_name, replacements, top, runs in (SELF_TEST_BROKEN if self_test else BROKEN):
        if top not in chosen:
            continue
        folder = build / top / "broken"
        sources = broken_copy(rtl, folder, name, file_name, replacements)
        cells = folder / name / "cells.v"
        cells.write_text(run_bench.cell_models(sources))
        sources += [cells, ROOT / "tests" / f"{top}.sv"]
        program = run_bench.build_verilator(sources, folder / name / "verilator", top)
        for entry in runs or units[top]:
            output, code, seconds, log = run_bench.run_verilator(program, entry, folder / name, 1)
            _, text = run_bench.verdict(output, code, noise)
            caught = text == "BENCH FAIL"
            passed += caught
            failed += not caught
            detail = run_bench.first_error(output) or text
            print(f"{'PASS' if caught else 'FAIL'} broken   {name:18s} {run_bench.run_name(entry):22s} "
                  f"{'caught' if caught else 'missed'}: {detail}  ({log})", flush=True)

    print(f"Unit tests: {time.time() - began:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
