#!/usr/bin/env python3
# =============================================================================
# run_units.py    Runs the crossbar and readout unit tests in both simulators
# =============================================================================
"""Build each unit test of the table below with the RTL and run it in
Verilator, from zero and from random registers, and in the project's
simulator. The build and the verdict are those of tb/run_bench.py.
"""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))

import run_bench  # noqa: E402

UNITS = {
    "unit_bank_xbar_tb": ["+seed=1", "+seed=2"],
    "unit_readout_tb":   ["+case=steady +seed=1", "+case=underrun +seed=2", "+case=ends +seed=3"],
}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--units", nargs="*", default=list(UNITS), help="unit tests to run")
    parser.add_argument("--rtl", type=Path, help="folder with the RTL files to use instead of rtl/")
    arguments = parser.parse_args(argv)

    design = run_bench.design_entry()
    rtl = run_bench.rtl_files(design)
    if arguments.rtl:
        rtl = [arguments.rtl / path.name for path in rtl]
    simulator = (run_bench.make_variable("SIM") or "").split()
    noise = (f"{Path(simulator[0]).name}:",) if simulator else ()

    passed = 0
    failed = 0
    for top in arguments.units:
        folder = run_bench.BUILD / top
        folder.mkdir(parents=True, exist_ok=True)
        cells = folder / "cells.v"
        cells.write_text(run_bench.cell_models(rtl))
        sources = rtl + [cells, ROOT / "tests" / f"{top}.sv"]
        program = run_bench.build_verilator(sources, folder / "verilator", top)
        for entry in UNITS[top]:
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
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
