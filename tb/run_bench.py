#!/usr/bin/env python3
# =============================================================================
# run_bench.py    Runs every testbench run in both simulators
# =============================================================================
"""Build the top-level testbench and run each of its runs in Verilator and in
the project's simulator, from the repository root.

The runs and the bench files come from design.json when it has a bench entry,
and otherwise from the list below and tb/files.f. The simulator's command
comes from the make variables SIM_BENCH and SIM_RANDOM_START of
tools/tools.mk (the environment may supply them), expanded with TOP, DUT and
SEED. The resets run also starts from random register values, in Verilator
from three seeds and from all ones, and in the simulator from three seeds. A
run passes when it exits with 0 and its last line is BENCH PASS. The Verilator
runs must also stay within the sign-off time budget together. The core
period is 10 ns, as sign-off gives it from design.json, unless --period sets
another; such runs keep their logs in a folder of their own.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

ROOT          = Path(__file__).resolve().parent.parent
BUILD         = ROOT / "build" / "bench"
TOP           = "mallee_dsf_tb"
DUT           = "mallee_dsf"
PERIOD_NS     = 10
BUDGET_S      = 40.0
RANDOM_RUNS   = r"test=resets\b"             # runs that also start from random states
RANDOM_STARTS = ["+verilator+rand+reset+2 +verilator+seed+1", "+verilator+rand+reset+2 +verilator+seed+2",
                 "+verilator+rand+reset+2 +verilator+seed+3", "+verilator+rand+reset+1"]
RANDOM_SEEDS  = 3                            # random starts of those runs in the simulator
DEFAULT_RUNS  = ["+test=workload", "+test=gaps +seed=2", "+test=skid +seed=3",
                 "+test=underrun +seed=4", "+test=late +seed=5", "+test=runlength +seed=6",
                 "+test=rst_n +seed=7", "+test=softreset +seed=8", "+test=resets +seed=9",
                 "+test=ring +seed=10", "+test=capture +seed=11", "+test=release +seed=12"]

KIT           = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_MODELS    = [KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v",
                 KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
                 KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Standard cells that the RTL instantiates, as plain behaviour. The kit's own
# models are built from primitives that Verilator does not take.
CELLS = {
    "sg13g2_mux2_1":  "module sg13g2_mux2_1 (output X, input A0, input A1, input S);\n"
                      "  assign X = S ? A1 : A0;\nendmodule\n",
    "sg13g2_mux2_2":  "module sg13g2_mux2_2 (output X, input A0, input A1, input S);\n"
                      "  assign X = S ? A1 : A0;\nendmodule\n",
    "sg13g2_slgcp_1": "module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);\n"
                      "  reg enable;\n  always_latch if (!CLK) enable = GATE | SCE;\n"
                      "  assign GCLK = CLK & enable;\nendmodule\n",
}

# As sign-off builds the bench: warnings stop nothing, registers start unique
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "-j", "4", "-o", "bench",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
             "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
             "-DFUNCTIONAL", "-DUNIT_DELAY="]

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

def design_entry():
    path = ROOT / "design.json"
    if not path.exists():
        return {}
    return json.loads(path.read_text())


def rtl_files(design):
    if design.get("files"):
        return [ROOT / name for name in design["files"]]
    files = sorted((ROOT / "rtl").glob("*.sv"))
    packages = [path for path in files if path.stem.endswith("_pkg")]
    return packages + [path for path in files if path not in packages]


def bench_files(design):
    bench = design.get("bench") or {}
    if bench.get("files"):
        return [ROOT / name for name in bench["files"]]
    lines = (ROOT / "tb" / "files.f").read_text().split()
    return [ROOT / line for line in lines if line and not line.startswith("//")]


def bench_runs(design):
    bench = design.get("bench") or {}
    return bench.get("plusargs") or DEFAULT_RUNS


def cell_models(sources):
    """Models of the standard cells that the sources use and do not define."""
    text = "\n".join(path.read_text(errors="replace") for path in sources)
    used = set(re.findall(r"\b(sg13g2_\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", text))
    defined = set(re.findall(r"^\s*module\s+(sg13g2_\w+)", text, re.M))
    pads = {name for name in used if name.startswith("sg13g2_IOPad")}
    missing = sorted(used - defined - pads)
    unknown = [name for name in missing if name not in CELLS]
    if unknown:
        raise SystemExit(f"run_bench: no model for the cells {', '.join(unknown)}")
    return "`timescale 1ns/1ps\n" + "".join(CELLS[name] for name in missing)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

def verdict(output, returncode, noise=()):
    """Verilator's closing report starts with '- ', the simulator's own notes with its name."""
    lines = [line for line in output.splitlines()
             if line.strip() and not line.startswith("- ") and not line.startswith(tuple(noise))]
    if any(line.startswith("BENCH FAIL") for line in lines):
        return False, "BENCH FAIL"
    if returncode != 0:
        return False, f"exit {returncode}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return False, "no BENCH PASS at the end"
    return True, "BENCH PASS"


def first_error(output):
    for line in output.splitlines():
        if line.startswith("ERROR") or line.startswith("%Error"):
            return line[:200]
    return ""

# -----------------------------------------------------------------------------
# Verilator
# -----------------------------------------------------------------------------

def build_verilator(sources, folder, top=TOP):
    folder.mkdir(parents=True, exist_ok=True)
    argv = VERILATOR + ["--top-module", top, "--Mdir", str(folder / "obj")] + [str(path) for path in sources]
    with open(folder / "build.log", "w") as log:
        done = subprocess.run(argv, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode:
        raise SystemExit(f"run_bench: Verilator build failed, see {folder / 'build.log'}")
    return folder / "obj" / "bench"


def run_verilator(program, plusargs, folder, seed, start="", period=PERIOD_NS):
    """One run from zero registers as sign-off runs it, or from the start that start names."""
    argv = [str(program)] + (start.split() if start else [f"+verilator+seed+{seed}"])
    argv += plusargs.split() + [f"+period_ns={period:g}"]
    suffix = "." + start.replace("+verilator+", "").replace("+", "").replace(" ", "_") if start else ""
    log = folder / f"verilator.{run_name(plusargs)}{suffix}.log"
    began = time.time()
    done = subprocess.run(argv, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(done.stdout)
    cpu = re.search(r"^- Verilator: cpu ([\d.]+) s", done.stdout, re.M)
    seconds = float(cpu[1]) if cpu else time.time() - began
    return done.stdout, done.returncode, seconds, log

# -----------------------------------------------------------------------------
# Simulator
# -----------------------------------------------------------------------------

def make_variable(name, **values):
    """A variable of tools/tools.mk, expanded, or None."""
    script = f"print:\n\t@echo '$({name})'\n"
    argv = ["make", "-s", "--no-print-directory", "-f", str(ROOT / "tools" / "tools.mk"), "-f", "-"]
    argv += [f"{key}={value}" for key, value in values.items()] + ["print"]
    done = subprocess.run(argv, cwd=ROOT, input=script, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    text = done.stdout.strip()
    return text if done.returncode == 0 and text else None


def run_simulator(sources, plusargs, folder, seed, top=TOP, period=PERIOD_NS):
    command = make_variable("SIM_BENCH", TOP=top, DUT=DUT, SEED=seed)
    if command is None:
        return "SIM_BENCH is not set in tools/tools.mk\n", 1, 0.0, None
    argv = command.split()
    suffix = ""
    if re.search(RANDOM_RUNS, plusargs):
        extra = make_variable("SIM_RANDOM_START", TOP=TOP, DUT=DUT, SEED=seed)
        if extra is None:
            return "SIM_RANDOM_START is not set in tools/tools.mk\n", 1, 0.0, None
        argv += extra.split()
        suffix = f".random{seed}"
    argv += [str(path) for path in sources] + plusargs.split() + [f"+period_ns={period:g}"]
    log = folder / f"sim.{top}.{run_name(plusargs)}{suffix}.log"
    began = time.time()
    done = subprocess.run(argv, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(done.stdout)
    return done.stdout, done.returncode, time.time() - began, log

# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--only", choices=["verilator", "sim"], help="one simulator only")
    parser.add_argument("--runs", default="", help="regular expression on the run names")
    parser.add_argument("--seed", type=int, default=1, help="simulator seed")
    parser.add_argument("--jobs", type=int, default=6, help="runs side by side")
    parser.add_argument("--period", type=float, default=PERIOD_NS, help="core_clk period in ns")
    arguments = parser.parse_args(argv)
    period = arguments.period

    design = design_entry()
    rtl = rtl_files(design)
    bench = bench_files(design)
    runs = [entry for entry in bench_runs(design) if re.search(arguments.runs, run_name(entry))]
    folder = BUILD if period == PERIOD_NS else BUILD.with_name(f"bench_{period:g}ns")
    folder.mkdir(parents=True, exist_ok=True)
    cells = folder / "cells.v"
    cells.write_text(cell_models(rtl))
    sources = rtl + KIT_MODELS + [cells] + bench
    for path in sources:
        if not path.exists():
            raise SystemExit(f"run_bench: missing {path}")

    simulator = (make_variable("SIM") or "").split()
    noise = (f"{os.path.basename(simulator[0])}:",) if simulator else ()
    passed = 0
    failed = 0
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        if arguments.only in (None, "verilator"):
            program = build_verilator(sources, folder / "verilator")
            jobs += [("verilator", entry, pool.submit(run_verilator, program, entry, folder, arguments.seed, "", period))
                     for entry in runs]
            jobs += [("random", f"{entry} {start}", pool.submit(run_verilator, program, entry, folder, 0, start, period))
                     for entry in runs if re.search(RANDOM_RUNS, entry) for start in RANDOM_STARTS]
        if arguments.only in (None, "sim"):
            for entry in runs:
                seeds = RANDOM_SEEDS if re.search(RANDOM_RUNS, entry) else 1
                jobs += [("sim", f"{entry} +random={arguments.seed + k}" if seeds > 1 else entry,
                          pool.submit(run_simulator, sources, entry, folder, arguments.seed + k, TOP, period))
                         for k in range(seeds)]

        total = {"verilator": 0.0, "random": 0.0, "sim": 0.0}
        for tool, entry, job in jobs:
            output, returncode, seconds, log = job.result()
            ok, text = verdict(output, returncode, noise)
            total[tool] += seconds
            passed += ok
            failed += not ok
            detail = "" if ok else f"  {first_error(output) or text}  ({log or 'no log'})"
            shown = "verilator" if tool == "random" else tool
            print(f"{'PASS' if ok else 'FAIL'} {shown:9s} {run_name(entry):28s} {seconds:7.1f} s{detail}",
                  flush=True)

    if arguments.only in (None, "verilator") and runs:
        within = total["verilator"] < BUDGET_S or len(runs) < len(bench_runs(design))
        print(f"{'PASS' if within else 'FAIL'} verilator total {total['verilator']:.1f} s "
              f"(all runs together under {BUDGET_S:.0f} s)")
        passed += within
        failed += not within
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
