#!/usr/bin/env python3
# =============================================================================
# run_proofs.py    Proves surviving mutants equal to the RTL at their outputs
# =============================================================================
"""Write a copy of one RTL module in which a register has lost its reset, as
sign-off's mutant of that name does (the register is clocked as before and
never cleared), and prove with SymbiYosys that the harness sees no output
differ from the release's module, from a start of zeros, with clock, reset
and every input free. With --bad, the register is stuck at 0 instead, and
a bounded search must find an output or invariant that differs, which
shows that the harness can tell. The RTL's own
assertions are taken out of the proof, as sign-off's mutant runs take them
out, so that only the harness's assertions are proved.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))

import run_bench  # noqa: E402

BUILD = ROOT / "build" / "proofs"

# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------

PROOFS = {
    "byte_start": {
        "module":   "rd_sched",
        "register": "byte_start",
        "harness":  "tests/proof_byte_start.sv",
        "top":      "proof_byte_start",
        "rtl":      ["rtl/dsf_pkg.sv", "rtl/rd_sched.sv", "rtl/trk_enc.sv", "rtl/clk_gate.sv"],
        "depth":    6,
    },
    "read_valid": {
        "module":   "outer_enc",
        "register": "read_valid",
        "harness":  "tests/proof_read_valid.sv",
        "top":      "proof_read_valid",
        "rtl":      ["rtl/dsf_pkg.sv", "rtl/outer_enc.sv", "rtl/bank_xbar.sv", "rtl/clk_gate.sv"],
        "depth":    8,
    },
}

# -----------------------------------------------------------------------------
# Mutant copy
# -----------------------------------------------------------------------------

def mutant_copy(text, module, register, stuck=False):
    """The module renamed to MODULE_mutant, with the register's assignments
    moved out of its reset block into a clocked block of their own."""
    reset_line = re.compile(rf"^\s*{register}\s*<=\s*[^;]*'[bdh]?0;\s*$|^\s*{register}\s*<=\s*'0;\s*$", re.M)
    assign_line = re.compile(rf"^\s*{register}\s*<=\s*(.+);\s*$", re.M)
    resets = reset_line.findall(text)
    if len(resets) != 1:
        raise SystemExit(f"run_proofs: {module}: {len(resets)} reset assignments of {register}")
    text = reset_line.sub("", text, count=1)
    assigns = assign_line.findall(text)
    if len(assigns) != 1:
        raise SystemExit(f"run_proofs: {module}: {len(assigns)} clocked assignments of {register}")
    expression = "1'b0" if stuck else assigns[0]
    text = assign_line.sub("", text, count=1)
    text = re.sub(rf"\bmodule\s+{module}\b", f"module {module}_mutant", text, count=1)
    block = f"  always_ff @(posedge clk) begin\n    {register} <= {expression};\n  end\n\nendmodule"
    head, tail = text.rsplit("endmodule", 1)
    return head + block + tail

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

def run_proof(name, entry, bad):
    folder = BUILD / (name + ("_bad" if bad else ""))
    folder.mkdir(parents=True, exist_ok=True)
    source = ROOT / f"rtl/{entry['module']}.sv"
    (folder / "mutant.sv").write_text(mutant_copy(source.read_text(), entry["module"], entry["register"], bad))
    (folder / "cells.sv").write_text(run_bench.CELLS["sg13g2_slgcp_1"])
    files = [ROOT / path for path in entry["rtl"]] + [folder / "mutant.sv", folder / "cells.sv",
                                                      ROOT / entry["harness"]]
    names = " ".join(path.name for path in files)
    # The stuck copy is searched for a counterexample, deeper than the proof
    mode = f"mode bmc\ndepth {4 * entry['depth']}" if bad else f"mode prove\ndepth {entry['depth']}"
    (folder / "proof.sby").write_text(
        f"[options]\n{mode}\nmulticlock on\n\n"
        "[engines]\nsmtbmc yices\n\n"
        f"[script]\nread_slang {names} --top {entry['top']}\nprep -top {entry['top']}\n"
        f"chformal -remove a:src=* a:src={Path(entry['harness']).name}:* %d\nzinit -all\n\n"
        "[files]\n" + "\n".join(str(path) for path in files) + "\n")
    done = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, text=True)
    (folder / "proof.log").write_text(done.stdout)
    status = re.findall(r"DONE \((\w+)", done.stdout)
    return (status[-1] if status else "ERROR"), folder / "proof.log"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--proofs", nargs="*", default=list(PROOFS), help="proofs to run")
    parser.add_argument("--bad", action="store_true", help="stuck register instead: every proof must fail")
    arguments = parser.parse_args(argv)

    failed = 0
    for name in arguments.proofs:
        status, log = run_proof(name, PROOFS[name], arguments.bad)
        expected = "FAIL" if arguments.bad else "PASS"
        ok = status == expected
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name:12s} proof {status}, expected {expected}  ({log})", flush=True)
    print(f"{len(arguments.proofs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
