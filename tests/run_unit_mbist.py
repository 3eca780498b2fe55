#!/usr/bin/env python3
# =============================================================================
# run_unit_mbist.py    Runs the bank self-test unit test on faulty arrays
# =============================================================================
"""Build tests/unit_mbist_tb.sv with the self-test RTL of a release 2.2 tree
and run each case below in Verilator, from zero and from random registers,
and in the project's simulator. Each broken copy of the RTL is then built and
run in Verilator, and must be caught by the flags of the cases listed for it.
"""

import argparse
import concurrent.futures
import re
import shutil
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))

import run_bench  # noqa: E402

TOP       = "unit_mbist_tb"
RTL       = ["clk_gate.sv", "mbist_seq.sv", "mbist_bank.sv"]
BENCH     = [ROOT / "tests" / "sram_fault_model.sv", ROOT / "tests" / f"{TOP}.sv"]
FOLDER    = run_bench.BUILD / TOP
PERIOD_NS = 8

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def used(bank, word):
    """Word {s, r, c[5:3]} of a bank holds a word of the buffer when r < 48 and c < 58."""
    row = (word >> 3) & 63
    column = 8 * (word & 7) + (bank - row) % 8
    return row < 48 and column < 58


def fault(bank, kind, word, bit=0, *other):
    return f"+fault{bank}=" + ":".join([kind, str(word), str(bit)] + [str(value) for value in other])


def where(bank, *words):
    return ", ".join(f"{word} {'used' if used(bank, word) else 'unused'}" for word in words)


# Name, plusargs, bank, words. A coupling case names the aggressor's place
# against the victim's: below is a lower address, word is the same word.
CASES = [
    ("clean",             "",                                         None, ()),
    ("invert",            "+invert=1",                                None, ()),
    ("invert_then_clean", "+runs=2 +invert=1",                        None, ()),

    ("sa0_used",          fault(0, "sa0", 163, 21),                   0, (163,)),
    ("sa0_unused",        fault(1, "sa0", 1000, 6),                   1, (1000,)),
    ("sa1_used",          fault(2, "sa1", 600, 40),                   2, (600,)),
    ("sa1_unused",        fault(3, "sa1", 15, 63),                    3, (15,)),
    ("no_rise_used",      fault(4, "no_rise", 769, 0),                4, (769,)),
    ("no_rise_unused",    fault(5, "no_rise", 400, 33),               5, (400,)),
    ("no_fall_used",      fault(6, "no_fall", 300, 12),               6, (300,)),
    ("no_fall_unused",    fault(7, "no_fall", 1023, 51),              7, (1023,)),

    ("cfwr_below",        fault(6, "cfwr", 610, 24, 77, 24),          6, (610, 77)),
    ("cfwr_above",        fault(7, "cfwr", 1001, 38, 1015, 52),       7, (1001, 1015)),
    ("cfin_rise_below",   fault(0, "cfin_rise", 201, 8, 200, 8),      0, (201, 200)),
    ("cfin_rise_above",   fault(1, "cfin_rise", 420, 2, 700, 2),      1, (420, 700)),
    ("cfin_fall_below",   fault(2, "cfin_fall", 900, 14, 5, 30),      2, (900, 5)),
    ("cfin_fall_above",   fault(3, "cfin_fall", 64, 0, 65, 0),        3, (64, 65)),
    ("cfid_rise0_below",  fault(4, "cfid_rise0", 530, 10, 18, 30),    4, (530, 18)),
    ("cfid_rise0_above",  fault(5, "cfid_rise0", 10, 62, 960, 4),     5, (10, 960)),
    ("cfid_rise1_below",  fault(6, "cfid_rise1", 1010, 16, 1009, 16), 6, (1010, 1009)),
    ("cfid_rise1_above",  fault(7, "cfid_rise1", 100, 22, 101, 22),   7, (100, 101)),
    ("cfid_fall0_below",  fault(0, "cfid_fall0", 383, 44, 3, 2),      0, (383, 3)),
    ("cfid_fall0_above",  fault(1, "cfid_fall0", 512, 6, 513, 6),     1, (512, 513)),
    ("cfid_fall1_below",  fault(2, "cfid_fall1", 44, 50, 43, 50),     2, (44, 43)),
    ("cfid_fall1_above",  fault(3, "cfid_fall1", 250, 36, 880, 58),   3, (250, 880)),
    ("cfid_rise1_word",   fault(4, "cfid_rise1", 333, 45, 333, 20),   4, (333,)),
    ("cfid_fall0_word",   fault(5, "cfid_fall0", 950, 63, 950, 2),    5, (950,)),

    ("alias_used_below",  fault(6, "alias", 40, 0, 48),               6, (40, 48)),
    ("alias_unused_above", fault(7, "alias", 1020, 0, 990),           7, (1020, 990)),
    ("alias_used_unused", fault(0, "alias", 383, 0, 384),             0, (383, 384)),
    ("multi_used",        fault(1, "multi", 517, 0, 300),             1, (517, 300)),
    ("multi_unused",      fault(2, "multi", 450, 0, 460),             2, (450, 460)),
]

# Every compare bit of every bank once: case j puts a stuck-at on bit
# 8 (j mod 8) + (b + j div 8) mod 8 of bank b, in all eight banks at once, so
# that a compare bit held in one engine alone clears that bank's flag
for group in range(64):
    CASES.append((f"compare_bits_{group}",
                  " ".join(fault(b, "sa1" if group % 2 == 0 else "sa0", (131 * (8 * group + b) + 7) % 1024,
                                 8 * (group % 8) + (b + group // 8) % 8) for b in range(8)),
                  None, ()))

# -----------------------------------------------------------------------------
# Broken copies
# -----------------------------------------------------------------------------

# Name, file, exact replacements, cases whose flags must catch it. Mutant 13
# of sign-off's draw on release 2.2's copy holds compare bit 44 of bank 5's
# engine alone at 0. Its copy takes a parameter that only bank 5's instance
# in the bench sets, through the bench edit below.
FAULT_CASES = [name for name, _, _, _ in CASES if name != "clean"]
VARIANTS = [
    ("compare_bit_21", "mbist_bank.sv",
     [("assign mismatch = compare_q & (|(read_data ^ expected));",
       "assign mismatch = compare_q & (|((read_data ^ expected) & ~(64'd1 << 21)));")],
     ["sa0_used", "compare_bits_2"]),
    ("compare_bit_44", "mbist_bank.sv",
     [("assign mismatch = compare_q & (|(read_data ^ expected));",
       "assign mismatch = compare_q & (|((read_data ^ expected) & ~(64'd1 << 44)));")],
     ["cfid_fall0_below", "compare_bits_5"]),
    ("compare_bit_44_bank_5", "mbist_bank.sv",
     [("module mbist_bank (", "module mbist_bank #(parameter bit MASKED = 1'b0) ("),
      ("assign mismatch = compare_q & (|(read_data ^ expected));",
       "assign mismatch = compare_q & (|((read_data ^ expected) & ~({63'd0, MASKED} << 44)));")],
     ["compare_bits_61"]),
    ("expect_swapped", "mbist_bank.sv",
     [("assign expected = {32{expect_odd_q, expect_even_q}};",
       "assign expected = {32{expect_even_q, expect_odd_q}};")],
     ["clean"]),
    ("fail_not_sticky", "mbist_bank.sv",
     [("fail <= ~clear_q & (fail | mismatch);", "fail <= ~clear_q & mismatch;")],
     FAULT_CASES),
    ("element_3_up", "mbist_seq.sv",
     [("assign descending      = (element == 3'd3) | (element == 3'd4);",
       "assign descending      = (element == 3'd4);")],
     ["cfid_rise0_below", "cfid_rise1_above"]),
    ("element_4_up", "mbist_seq.sv",
     [("assign descending      = (element == 3'd3) | (element == 3'd4);",
       "assign descending      = (element == 3'd3);")],
     ["cfid_fall0_above", "cfid_fall1_below"]),
    ("background_solid", "mbist_seq.sv",
     [("write_odd   <= operation_value ^ pass;", "write_odd   <= operation_value;"),
      ("operation_value ^ pass ^ run_invert}", "operation_value ^ run_invert}")],
     ["cfid_rise1_word", "cfid_fall0_word"]),
]


BENCH_EDITS = {
    "compare_bit_44_bank_5": [("    mbist_bank u_engine (", "    mbist_bank #(.MASKED(b == 5)) u_engine (")],
}


def replaced(text, replacements, name, where):
    for old, new in replacements:
        if text.count(old) != 1:
            raise SystemExit(f"run_unit_mbist: {name}: '{old}' is not found once in {where}")
        text = text.replace(old, new)
    return text


def broken_copy(tree, folder, name, file_name, replacements):
    """The tree's RTL with one file changed, in the variant's own folder."""
    rtl = folder / name / "rtl"
    rtl.mkdir(parents=True, exist_ok=True)
    for source in RTL:
        shutil.copyfile(tree / "rtl" / source, rtl / source)
    path = rtl / file_name
    path.write_text(replaced(path.read_text(), replacements, name, tree / "rtl" / file_name))
    return [rtl / source for source in RTL]


def bench_copy(folder, name):
    """The bench, or its copy with the variant's edits."""
    if name not in BENCH_EDITS:
        return BENCH
    bench = folder / name / BENCH[-1].name
    bench.write_text(replaced(BENCH[-1].read_text(), BENCH_EDITS[name], name, BENCH[-1]))
    return BENCH[:-1] + [bench]

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

def build(rtl, folder, bench=BENCH):
    folder.mkdir(parents=True, exist_ok=True)
    cells = folder / "cells.v"
    cells.write_text(run_bench.cell_models(rtl))
    sources = rtl + [cells] + bench
    return sources, run_bench.build_verilator(sources, folder / "verilator", TOP)


def results(output):
    """Flag and sequence verdicts of each test run in a case's output."""
    found = re.findall(r"^RESULT .*flags=(\w+) expected=(\w+) flags_ok=(\d) sequence_ok=(\d) cycles=(-?\d+) "
                       r"first=\"(.*)\"$", output, re.M)
    return [{"flags": f, "expected": e, "flags_ok": fo == "1", "sequence_ok": so == "1", "cycles": int(c),
             "first": first} for f, e, fo, so, c, first in found]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--root", type=Path, default=ROOT, help="tree whose rtl/ holds the self-test")
    parser.add_argument("--cases", default="", help="regular expression on the case names")
    parser.add_argument("--jobs", type=int, default=8, help="runs side by side")
    arguments = parser.parse_args(argv)
    began = time.time()

    tree = arguments.root.resolve()
    missing = [name for name in RTL if not (tree / "rtl" / name).exists()]
    if missing:
        print(f"run_unit_mbist: {tree / 'rtl'} has no {', '.join(missing)}; make bist-tree builds release 2.2's copy")
        print("0 passed, 1 failed")
        return 1
    cases = [case for case in CASES if re.search(arguments.cases, case[0])]
    simulator = (run_bench.make_variable("SIM") or "").split()
    noise = (f"{Path(simulator[0]).name}:",) if simulator else ()
    passed = 0
    failed = 0

    # Builds side by side, each with its own Verilator jobs
    builds = {"tree": ([tree / "rtl" / name for name in RTL], BENCH)}
    for name, file_name, replacements, _ in VARIANTS:
        builds[name] = (broken_copy(tree, FOLDER, name, file_name, replacements), bench_copy(FOLDER, name))
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        made = {name: pool.submit(build, rtl, FOLDER / name, bench) for name, (rtl, bench) in builds.items()}
        made = {name: job.result() for name, job in made.items()}

    # Cases on the tree's RTL
    print(f"Self-test RTL of {tree}")
    sources, program = made["tree"]
    jobs = []
    notes = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name, plusargs, bank, words in cases:
            entry = f"+case={name} {plusargs}".strip()
            jobs.append(("verilator", name, bank, words, pool.submit(
                run_bench.run_verilator, program, entry, FOLDER / "tree", 1, "", PERIOD_NS)))
            jobs.append(("random", name, bank, words, pool.submit(
                run_bench.run_verilator, program, entry, FOLDER / "tree", 0, run_bench.RANDOM_STARTS[0],
                PERIOD_NS)))
            jobs.append(("sim", name, bank, words, pool.submit(
                run_bench.run_simulator, sources, entry, FOLDER / "tree", 1, TOP, PERIOD_NS)))
        for tool, name, bank, words, job in jobs:
            output, code, seconds, log = job.result()
            if tool == "verilator" and name == "clean":
                notes = [line for line in output.splitlines() if line.startswith("NOTE run")]
            ok, text = run_bench.verdict(output, code, noise)
            runs = results(output)
            ok = ok and bool(runs) and all(run["flags_ok"] and run["sequence_ok"] for run in runs)
            passed += ok
            failed += not ok
            flags = " ".join(f"{run['flags']}/{run['expected']}" for run in runs) or "none"
            cycles = " ".join(str(run["cycles"]) for run in runs) or "none"
            place = f"bank {bank}, {where(bank, *words)}" if bank is not None else ""
            first = next((run["first"] for run in runs if run["first"]), "")
            detail = "" if ok else f"  {run_bench.first_error(output) or text}  ({log or 'no log'})"
            print(f"{'PASS' if ok else 'FAIL'} {tool:9s} {name:19s} flags {flags:11s} cycles {cycles:11s} "
                  f"{seconds:5.2f} s  {place}{'  first: ' + first if first and tool == 'verilator' else ''}{detail}",
                  flush=True)
    for line in notes:
        print(f"     clean: {line[5:]}")

    # Broken copies, each to be caught by the flags of its listed cases
    for name, file_name, _, catchers in VARIANTS:
        print(f"Broken copy {name} ({file_name})")
        _, program = made[name]
        caught = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            jobs = [(case, pool.submit(run_bench.run_verilator, program, f"+case={case} {plusargs}".strip(),
                                       FOLDER / name, 1, "", PERIOD_NS))
                    for case, plusargs, _, _ in cases]
            for case, job in jobs:
                output, _, _, log = job.result()
                runs = results(output)
                by_flags = bool(runs) and not all(run["flags_ok"] for run in runs)
                by_sequence = bool(runs) and not all(run["sequence_ok"] for run in runs)
                if by_flags:
                    caught.append(case)
                if not runs:
                    verdict = f"no result ({log})"
                elif by_flags:
                    verdict = "caught by flags"
                elif by_sequence:
                    verdict = "caught by sequence checks"
                else:
                    verdict = "missed"
                flags = " ".join(f"{run['flags']}/{run['expected']}" for run in runs) or "none"
                print(f"     {name:16s} {case:19s} flags {flags:11s} {verdict}", flush=True)
        listed = [case for case in catchers if any(case == entry[0] for entry in cases)]
        escaped = [case for case in listed if case not in caught]
        ok = not escaped and bool(caught)
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name:16s} caught by the flags of {len(caught)} cases: "
              f"{', '.join(caught) or 'none'}{'; not caught by ' + ', '.join(escaped) if escaped else ''}",
              flush=True)

    print(f"Unit test of the bank self-test: {time.time() - began:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
