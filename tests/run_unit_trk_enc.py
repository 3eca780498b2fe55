#!/usr/bin/env python3
# =============================================================================
# run_unit_trk_enc.py    Runs the track encoder unit test in both simulators
# =============================================================================
"""Build tests/unit_trk_enc_tb.sv, a track encoder serving two tracks, and run
it for the first and the last encoder's readout slots in Verilator, from zero
and from random registers, and in the project's simulator. The build and the
verdict are those of tb/run_bench.py.
"""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))

import run_bench  # noqa: E402

TOP  = "unit_trk_enc_tb"
RUNS = ["+encoder=0 +seed=1", "+encoder=7 +seed=2"]


def main():
    design = run_bench.design_entry()
    rtl = run_bench.rtl_files(design)
    folder = run_bench.BUILD / "unit_trk_enc"
    folder.mkdir(parents=True, exist_ok=True)
    cells = folder / "cells.v"
    cells.write_text(run_bench.cell_models(rtl))
    sources = rtl + [cells, ROOT / "tb" / "dsf_ref_pkg.sv", ROOT / "tests" / "unit_trk_enc_tb.sv"]

    simulator = (run_bench.make_variable("SIM") or "").split()
    noise = (f"{Path(simulator[0]).name}:",) if simulator else ()
    program = run_bench.build_verilator(sources, folder / "verilator", TOP)

    passed = 0
    failed = 0
    for entry in RUNS:
        for tool in ("verilator", "random", "sim"):
            if tool == "verilator":
                output, code, seconds, log = run_bench.run_verilator(program, entry, folder, 1)
            elif tool == "random":
                output, code, seconds, log = run_bench.run_verilator(program, entry, folder, 0,
                                                                     run_bench.RANDOM_STARTS[0])
            else:
                output, code, seconds, log = run_bench.run_simulator(sources, entry, folder, 1, TOP)
            ok, text = run_bench.verdict(output, code, noise)
            passed += ok
            failed += not ok
            detail = "" if ok else f"  {run_bench.first_error(output) or text}  ({log or 'no log'})"
            print(f"{'PASS' if ok else 'FAIL'} {tool:9s} {run_bench.run_name(entry):20s} {seconds:6.1f} s{detail}",
                  flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
