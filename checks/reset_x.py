#!/usr/bin/env python3
# =============================================================================
# reset_x.py  Four-state reset simulation of the chip RTL
# =============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="*", help="RTL files in order; default the design's list")
    parser.add_argument("--build", required=True)
    parser.add_argument("--sim", default=os.environ.get("SIM_COMMAND", ""),
                        help="simulator command with {files}, {top} and {seed}")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if not args.sim:
        print("FAIL reset X: no simulator command (SIM_COMMAND)")
        return 1
    try:
        rtl = args.rtl or [str(ROOT / name) for name in json.loads((ROOT / "design.json").read_text())["files"]]
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL reset X: no RTL list: {error}")
        return 1
    models = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
              KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
              KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v",
              KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              KIT / "sg13g2_sram" / "verilog" / f"{SRAM}.v"]
    missing = [str(path) for path in models + [Path(name) for name in rtl] if not Path(path).is_file()]
    if missing:
        print(f"FAIL reset X: missing {' '.join(missing)}")
        return 1

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    files = build / "files.f"
    files.write_text("+define+FUNCTIONAL\n" + "".join(f"-v {path}\n" for path in models)
                     + "".join(f"{Path(name).resolve()}\n" for name in rtl)
                     + f"{ROOT / 'tests' / 'reset_x_tb.sv'}\n")

    argv = shlex.split(args.sim.format(files=files, top="reset_x_tb", seed=args.seed))
    log = build / "sim.log"
    try:
        with open(log, "w") as stream:
            done = subprocess.run(argv, cwd=build, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
        failure = None if done.returncode == 0 else f"exit {done.returncode}"
    except (OSError, subprocess.TimeoutExpired) as error:
        failure = str(error)
    output = log.read_text(errors="replace")
    report = [line for line in output.splitlines() if re.match(r"\s*[\d.]+ ns |\S+\s+unknown in|.*RESET X", line)]
    print("\n".join(report[:40]))
    if failure or "RESET X PASS" not in output:
        print(f"FAIL reset X: {failure or 'no pass line'}, see {log}")
        return 1
    print(f"PASS reset X: no control output unknown after rst_n, seed {args.seed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
