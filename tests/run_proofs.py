#!/usr/bin/env python3
# =============================================================================
# run_proofs.py    Proves surviving mutants equal to the RTL at their outputs
# =============================================================================
"""Write a copy of one RTL module changed as one of sign-off's mutants
changes it, and prove with SymbiYosys that the harness sees no output differ
from the release's module, from a start of zeros, with clocks, resets and
inputs free but for the harness's stated assumptions. A register that is
never reset is clocked as before and never cleared, an expression stuck at 1
is replaced by 1, and an inverted register bit is inverted wherever it is
read, its hold path included, as in the netlist that sign-off mutates. A
register of a module too large to prove whole (dsf_core's fifo_filled) is
taken with its always_ff block into a module of its own, once as the release
has it and once changed. Most proofs are by k-induction on the invariant
that the harness states; those that carry the outer encoder's parity update
twice, and fifo_filled's, by ABC's dprove.

Each proof names the survivor of sign-off's draw on the tree's RTL that it
answers. Proofs of survivors of an earlier draw name that draw's commit:
the RTL has changed since, the draw with it, and the mutants they answer are
no longer drawn.

With --bad, each copy is changed in a way that alters its behaviour instead
(a register or expression stuck at 0, or an inverted bit whose register
holds its own value), the harness's invariant is taken out, and a bounded
search must find an output that differs, which shows that the harness can
tell. The RTL's own assertions are taken out of every run, as sign-off's
mutant runs take them out, so that only the harness's assertions are proved.

With --root, the RTL is read from another tree. A tree that holds the bank
self-test is release 2.2's patched copy, whose survivors have numbers of
their own and whose harnesses are read with SELF_TEST defined, and its runs
are kept in that tree's build folder.
"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))

import run_bench  # noqa: E402


# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------

PROOFS = {
    "byte_start": {
        "mutant":   105,
        "draw":     "64fad5f",
        "module":   "rd_sched",
        "change":   ("never reset", "byte_start"),
        "harness":  "tests/proof_byte_start.sv",
        "rtl":      ["rtl/dsf_pkg.sv", "rtl/rd_sched.sv", "rtl/trk_enc.sv", "rtl/clk_gate.sv"],
        "depth":    6,
        "search":   24,
    },
    "read_valid": {
        "mutant":   106,
        "draw":     "64fad5f",
        "module":   "outer_enc",
        "change":   ("never reset", "read_valid"),
        "harness":  "tests/proof_read_valid.sv",
        "rtl":      ["rtl/dsf_pkg.sv", "rtl/outer_enc.sv", "rtl/bank_xbar.sv", "rtl/clk_gate.sv"],
        "depth":    8,
        "search":   32,
    },
    "stage_enable": {
        "mutant":   21,
        "module":   "outer_enc",
        "change":   ("stuck at 1", "word_valid | stage_a_valid"),
        "harness":  "tests/proof_stage_enable.sv",
        "rtl":      ["rtl/dsf_pkg.sv", "rtl/outer_enc.sv", "rtl/bank_xbar.sv", "rtl/clk_gate.sv",
                     "rtl/fill_ctrl.sv"],
        "engine":   "dprove",
        "search":   40,
        "searcher": "abc bmc3",
    },
    "second_stage": {
        "mutant":   23,
        "module":   "rst_sync",
        "change":   ("never reset", "second_stage"),
        "harness":  "tests/proof_second_stage.sv",
        "rtl":      ["rtl/dsf_pkg.sv", "rtl/rst_sync.sv", "rtl/sync_2ff.sv", "rtl/ring_slave.sv", "rtl/seq_ctrl.sv"],
        "cells":    ["sg13g2_mux2_1"],
        "depth":    2,
        "search":   64,
    },
    "ring": {
        "mutant":   30,
        "draw":     "64fad5f",
        "module":   "trk_enc",
        "change":   ("never reset", "ring[0]"),
        "harness":  "tests/proof_ring.sv",
        "rtl":      ["rtl/dsf_pkg.sv", "rtl/rst_sync.sv", "rtl/rd_sched.sv", "rtl/trk_enc.sv", "rtl/clk_gate.sv"],
        "cells":    ["sg13g2_slgcp_1", "sg13g2_mux2_1"],
        "depth":    2,
        "search":   40,
    },
    "fifo_filled": {
        "mutant":   7,
        "module":   "dsf_core",
        "block":    ("fifo_filled", ["core_clk", "core_rst_n", "fifo_valid"]),
        "change":   ("never reset", "fifo_filled"),
        "harness":  "tests/proof_fifo_filled.sv",
        "rtl":      ["rtl/dsf_pkg.sv", "rtl/rst_sync.sv", "rtl/sync_2ff.sv", "rtl/ring_slave.sv"],
        "cells":    ["sg13g2_mux2_1"],
        "engine":   "dprove",
        "search":   40,
    },
    "read_pointer": {
        "mutant":   102,
        "module":   "in_port",
        "change":   ("inverted", "read_pointer[3]"),
        "harness":  "tests/proof_read_pointer.sv",
        "rtl":      ["rtl/dsf_pkg.sv", "rtl/in_port.sv", "rtl/sync_2ff.sv", "rtl/seq_ctrl.sv", "rtl/fill_ctrl.sv"],
        "cells":    [],
        "depth":    2,
        "search":   40,
    },
}

# Survivors of sign-off's draw on release 2.2's copy. Mutants 24, 28, 106 and
# 9 are the changes of release 1.1's 21, 23, 102 and 7, on units whose ports
# the copy changes. Mutant 17 inverts the first stage of one synchronizer alone,
# so the copy of sync_2ff is taken into a copy of the ring slave in that
# instance only. Its bad copy keeps the inversion and lets the ring take the
# end-of-test report without BUSY.
SELF_TEST_PROOFS = {
    "stage_enable": dict(PROOFS["stage_enable"], mutant=24),
    "second_stage": dict(PROOFS["second_stage"], mutant=28,
                         rtl=PROOFS["second_stage"]["rtl"] + ["rtl/mbist_seq.sv", "rtl/clk_gate.sv"],
                         cells=["sg13g2_mux2_1", "sg13g2_slgcp_1"]),
    "read_pointer": dict(PROOFS["read_pointer"], mutant=106,
                         rtl=PROOFS["read_pointer"]["rtl"] + ["rtl/clk_gate.sv"], cells=["sg13g2_slgcp_1"]),
    "fifo_filled": dict(PROOFS["fifo_filled"], mutant=9),
    "done_sync": {
        "mutant":   17,
        "module":   "sync_2ff",
        "change":   ("inverted", "first_stage"),
        "instance": ("ring_slave", "u_bist_done_sync"),
        "bad":      [("end else if (bist_busy & bist_done_event) begin", "end else if (bist_done_event) begin")],
        "harness":  "tests/proof_done_sync.sv",
        "rtl":      ["rtl/dsf_pkg.sv", "rtl/rst_sync.sv", "rtl/sync_2ff.sv", "rtl/ring_slave.sv"],
        "cells":    ["sg13g2_mux2_1"],
        "depth":    2,
        "search":   64,
    },
}

# -----------------------------------------------------------------------------
# Mutant copy
# -----------------------------------------------------------------------------

def one_match(pattern, text, what, module):
    found = list(re.finditer(pattern, text, re.M))
    if len(found) != 1:
        raise SystemExit(f"run_proofs: {module}: {len(found)} {what}")
    return found[0]


def block_clock(text, position):
    """The clock of the always_ff block that holds the given position."""
    headers = list(re.finditer(r"always_ff\s*@\(\s*posedge\s+(\w+)", text[:position]))
    return headers[-1].group(1)


def declare_like(text, register, name, module):
    """A declaration of NAME of the register's own type, after the register's."""
    found = one_match(rf"^(\s*logic\b[^;\n]*?)\b{register}\s*;[^\n]*$", text, f"declarations of {register}", module)
    line = f"\n{found.group(1)}{name};"
    return text[:found.end()] + line + text[found.end():]


def split_part(target):
    """'ring[0]' into ('ring', '[0]'), 'byte_start' into ('byte_start', '')."""
    found = re.fullmatch(r"(\w+)((?:\[[^\]]+\])*)", target)
    return found.group(1), found.group(2)


def never_reset(text, module, target, bad):
    """The register, or one part of it, keeps its clocked assignment in a
    block of its own on the same clock and loses its reset."""
    register, part = split_part(target)
    reset_line = rf"^\s*{register}\s*<=\s*(?:[^;]*'[bdh]?0|'0);\s*$"
    assign_line = rf"^\s*{register}\s*<=\s*(.+);\s*$"
    reset = one_match(reset_line, text, f"reset assignments of {register}", module)
    clock = block_clock(text, reset.start())
    without_reset = text[:reset.start()] + text[reset.end():]
    assign = one_match(assign_line, without_reset, f"clocked assignments of {register}", module)
    expression = assign.group(1)
    if not part:
        value = "1'b0" if bad else expression
        text = without_reset[:assign.start()] + without_reset[assign.end():]
        block = f"  always_ff @(posedge {clock}) begin\n    {register} <= {value};\n  end\n"
        return text, block

    # The rest of the register is stored as before, under another name
    stored = f"{register}_stored"
    free = f"{register}_free"
    following = f"{register}_next"
    text = re.sub(rf"^(\s*){register}(\s*<=)", rf"\g<1>{stored}\g<2>", text, flags=re.M)
    for name in (stored, free, following):
        text = declare_like(text, register, name, module)
    value = "'0" if bad else f"{following}{part}"
    block = (f"  assign {following} = {expression};\n\n"
             f"  always_ff @(posedge {clock}) begin\n    {free}{part} <= {value};\n  end\n\n"
             f"  always_comb begin\n    {register} = {stored};\n    {register}{part} = {free}{part};\n  end\n")
    return text, block


def stuck_at_one(text, module, expression, bad):
    """The expression replaced by a constant, 1, or 0 for the bad copy."""
    found = one_match(re.escape(expression), text, f"uses of '{expression}'", module)
    value = "1'b0" if bad else "1'b1"
    return text[:found.start()] + value + text[found.end():], ""


def inverted(text, module, target, bad):
    """One bit of the register is inverted wherever it is read. In the
    netlist that sign-off mutates, the register holds its value through a
    multiplexer in front of it that reads its output, so the inverted bit
    also flips at every clock edge without a load. The bad copy holds its
    own stored value instead."""
    register, part = split_part(target)
    stored = f"{register}_stored"
    text, count = re.subn(rf"^(\s*){register}(\s*<=)", rf"\g<1>{stored}\g<2>", text, flags=re.M)
    if count == 0:
        raise SystemExit(f"run_proofs: {module}: no assignments of {register}")
    text = declare_like(text, register, stored, module)
    if not bad:
        first = re.search(rf"^\s*{stored}\s*<=", text, re.M)
        header = list(re.finditer(r"^\s*always_ff\b[^\n]*\bbegin\s*$", text[:first.start()], re.M))[-1]
        hold = f"\n    {stored} <= {register};"
        text = text[:header.end()] + hold + text[header.end():]
    block = (f"  always_comb begin\n    {register} = {stored};\n"
             f"    {register}{part} = ~{stored}{part};\n  end\n")
    return text, block


CHANGES = {
    "never reset":  never_reset,
    "stuck at 1":   stuck_at_one,
    "inverted":     inverted,
}


def mutant_copy(text, module, change, bad=False):
    """The module renamed to MODULE_mutant, with the change made."""
    kind, target = change
    text, block = CHANGES[kind](text, module, target, bad)
    text = re.sub(rf"\bmodule\s+{module}\b", f"module {module}_mutant", text, count=1)
    head, tail = text.rsplit("endmodule", 1)
    if block:
        head = head.rstrip() + "\n\n" + block + "\n"
    return head + "endmodule" + tail


def extracted_block(text, parent, register, ports):
    """The parent's always_ff block that assigns the register, as a module
    PARENT_REGISTER of its own with the given one-bit inputs and the
    register as its output."""
    assigns = list(re.finditer(rf"^\s*{register}\s*<=", text, re.M))
    if not assigns:
        raise SystemExit(f"run_proofs: {parent}: no assignments of {register}")
    assign = assigns[0]
    headers = list(re.finditer(r"^( *)always_ff\b[^\n]*\bbegin\s*$", text[:assign.start()], re.M))
    header = headers[-1]
    end = re.compile(rf"^{header.group(1)}end\s*$", re.M).search(text, assign.end())
    block = text[header.start():end.end()]
    inputs = "".join(f"  input  logic {port},\n" for port in ports)
    return f"module {parent}_{register} (\n{inputs}  output logic {register}\n);\n\n{block}\n\nendmodule\n"


def parent_copy(text, parent, module, instance):
    """The parent renamed to PARENT_mutant, with one instance of the module
    taken from the module's copy."""
    found = one_match(rf"\b{module}(\s+(?:#\s*\([^;]*?\)\s*)?){instance}\b", text,
                      f"instances {instance} of {module}", parent)
    text = text[:found.start()] + f"{module}_mutant" + text[found.start() + len(module):]
    return re.sub(rf"\bmodule\s+{parent}\b", f"module {parent}_mutant", text, count=1)


def bad_edits(text, replacements, module):
    """The bad copy's exact edits, each found once."""
    for old, new in replacements:
        if text.count(old) != 1:
            raise SystemExit(f"run_proofs: {module}: '{old}' is not found once")
        text = text.replace(old, new)
    return text

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

def invariant_lines(harness):
    """The harness's lines from its invariant's ruled title to its end."""
    lines = harness.read_text().splitlines()
    first = next(number for number, line in enumerate(lines, 1) if line.strip() == "// Invariant")
    return range(first, len(lines) + 1)


# The model as SymbiYosys builds it for its AIGER engines, clocks turned into
# the solver's steps
MODEL = """memory_nordff
clk2fflogic
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
setundef -undriven -anyseq
opt -fast
formalff -assume
flatten
setundef -undriven -anyseq
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit -no-startoffset ../model.aig
"""


def run_sby(folder, mode, engine, script, files):
    (folder / "proof.sby").write_text(
        f"[options]\n{mode}\nmulticlock on\n\n"
        f"[engines]\n{engine}\n\n"
        f"[script]\n{script}\n"
        "[files]\n" + "\n".join(str(path) for path in files) + "\n")
    done = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, text=True)
    (folder / "proof.log").write_text(done.stdout)
    status = re.findall(r"DONE \((\w+)", done.stdout)
    return status[-1] if status else "ERROR"


def run_dprove(folder, script, files):
    """ABC's dprove on the AIGER model. It merges the registers that are
    equal in every reachable state before its induction, which spares the
    solver the two copies of the outer encoder's parity update."""
    source = folder / "src"
    shutil.rmtree(source, ignore_errors=True)
    source.mkdir()
    for path in files:
        shutil.copy(path, source / path.name)
    (folder / "model.ys").write_text(script + MODEL)
    model = subprocess.run(["yosys", "-q", "-l", "../model.log", "-s", "../model.ys"], cwd=source,
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if model.returncode != 0:
        (folder / "proof.log").write_text(model.stdout)
        return "ERROR"
    done = subprocess.run(["yosys-abc", "-c", "read_aiger model.aig; fold; strash; dprove -v"], cwd=folder,
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "proof.log").write_text(done.stdout)
    if "Networks are equivalent" in done.stdout:
        return "PASS"
    if "Networks are NOT EQUIVALENT" in done.stdout:
        return "FAIL"
    return "UNKNOWN"


def run_proof(name, entry, bad, tree, defines):
    folder = tree / "build" / "proofs" / (name + ("_bad" if bad else ""))
    folder.mkdir(parents=True, exist_ok=True)
    module = entry["module"]
    edited = bad and "bad" in entry
    source = (tree / f"rtl/{module}.sv").read_text()
    release = ""
    if "block" in entry:
        # A register of a module too large to prove whole: its block, as
        # the release has it and as the copy changes it
        register, ports = entry["block"]
        source = extracted_block(source, module, register, ports)
        module = f"{module}_{register}"
        release = source
    copy = release + mutant_copy(source, module, entry["change"], bad and not edited)
    if "instance" in entry:
        parent, instance = entry["instance"]
        copy += "\n" + parent_copy((tree / f"rtl/{parent}.sv").read_text(), parent, module, instance)
    if edited:
        copy = bad_edits(copy, entry["bad"], module)
    (folder / "mutant.sv").write_text(copy)
    cells = entry.get("cells", ["sg13g2_slgcp_1"])
    (folder / "cells.sv").write_text("".join(run_bench.CELLS[name] for name in cells))
    harness = ROOT / entry["harness"]
    files = [tree / path for path in entry["rtl"]] + [folder / "mutant.sv", folder / "cells.sv", harness]
    names = " ".join(path.name for path in files)

    # The bad copy is searched for a counterexample at the outputs alone,
    # deeper than the proof
    removed = f"a:src=* a:src={harness.name}:* %d"
    if bad:
        removed += "".join(f" a:src={harness.name}:{line}.*" for line in invariant_lines(harness))
    script = (f"read_slang {defines}{names} --top {harness.stem}\nprep -top {harness.stem}\n"
              f"chformal -remove {removed}\nzinit -all\n")
    if bad:
        engine = entry.get("searcher", "smtbmc yices")
        status = run_sby(folder, f"mode bmc\ndepth {entry['search']}", engine, script, files)
    elif entry.get("engine") == "dprove":
        status = run_dprove(folder, script, files)
    else:
        status = run_sby(folder, f"mode prove\ndepth {entry['depth']}", "smtbmc yices", script, files)
    return status, folder / "proof.log"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--root", type=Path, default=ROOT, help="tree whose rtl/ is proved")
    parser.add_argument("--proofs", nargs="*", help="proofs to run, every proof of the tree by default")
    parser.add_argument("--bad", action="store_true", help="changes that alter behaviour instead: every proof must fail")
    parser.add_argument("--jobs", type=int, default=4, help="proofs run side by side")
    arguments = parser.parse_args(argv)
    began = time.time()

    tree = arguments.root.resolve()
    self_test = (tree / "rtl" / "mbist_seq.sv").exists()
    proofs = SELF_TEST_PROOFS if self_test else PROOFS
    defines = "-D SELF_TEST " if self_test else ""
    chosen = list(proofs) if arguments.proofs is None else arguments.proofs
    unknown = [name for name in chosen if name not in proofs]
    if unknown:
        raise SystemExit(f"run_proofs: no proof {', '.join(unknown)} for {tree}; it has {', '.join(proofs)}")
    print(f"Proofs on the RTL of {tree}{' (release 2.2, self-test)' if self_test else ''}", flush=True)

    expected = "FAIL" if arguments.bad else "PASS"
    failed = 0
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = {name: pool.submit(run_proof, name, proofs[name], arguments.bad, tree, defines) for name in chosen}
        for name, run in runs.items():
            status, log = run.result()
            ok = status == expected
            failed += not ok
            draw = f" of the draw at {proofs[name]['draw']}" if "draw" in proofs[name] else ""
            print(f"{'PASS' if ok else 'FAIL'} {name:12s} mutant {proofs[name]['mutant']:3d}{draw}  proof {status}, "
                  f"expected {expected}  ({log})", flush=True)
    print(f"Proofs: {time.time() - began:.0f} s")
    print(f"{len(chosen) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
