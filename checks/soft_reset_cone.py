#!/usr/bin/env python3
# =============================================================================
# soft_reset_cone.py   Registers reset by rst_n alone against the soft reset
# =============================================================================
"""Checks, on a tree's RTL, that no register that rst_n alone resets takes its
next state from logic that a soft reset clears asynchronously.

A soft reset clears the registers behind u_rst_core and u_rst_in at once,
and its clear reaches them one after another in the order of the reset tree.
A register that rst_n alone resets and whose next state is a function of two
or more of those registers can therefore take a state that the design never
holds. The check reads the tree's RTL into Yosys, flattens it to single-bit
gates and follows every register's reset pin and data input back through
the logic:

- a register is in the soft reset's asynchronous domain if its reset pin is
  driven from u_rst_core or u_rst_in (SOFT_SOURCES);
- a register is reset by rst_n alone if its reset pin is driven from the
  other synchronizers or from rst_n, and from no soft source;
- for each register of the second kind, outside the reset synchronizers,
  the registers of the first kind in the cone of its data input (and of its
  enable) are counted. More than one fails. One is a register that the
  clear can only take to its reset value, which the register then samples
  as any other signal that changes between its edges.

u_rst_in_data follows u_rst_in two in_clk edges later on a clock edge, so
its registers count as neither kind: they change only on in_clk edges.

The design file of the tree names the RTL. Kit cells are read from the
bench's models, and the bank macro as a black box whose outputs start a
cone, as a register's do. The check fails if Yosys fails, if a reset
synchronizer is not found, or if any register's reset cannot be traced.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The reset synchronizers whose output a soft reset asserts asynchronously,
# the ones that rst_n alone asserts, and the one that follows on a clock edge
SOFT_SOURCES = ("u_rst_core", "u_rst_in")
HARD_SOURCES = ("u_rst_core_hard", "u_rst_in_hard", "u_rst_ring")
EDGE_SOURCES = ("u_rst_in_data",)
SYNCHRONIZERS = SOFT_SOURCES + HARD_SOURCES + EDGE_SOURCES

MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
MACRO_PORTS = [
    ("input", 1, "A_CLK"), ("input", 1, "A_MEN"), ("input", 1, "A_WEN"),
    ("input", 1, "A_REN"), ("input", 10, "A_ADDR"), ("input", 64, "A_DIN"),
    ("input", 1, "A_DLY"), ("output", 64, "A_DOUT"), ("input", 64, "A_BM"),
    ("input", 1, "A_BIST_CLK"), ("input", 1, "A_BIST_EN"), ("input", 1, "A_BIST_MEN"),
    ("input", 1, "A_BIST_WEN"), ("input", 1, "A_BIST_REN"), ("input", 10, "A_BIST_ADDR"),
    ("input", 64, "A_BIST_DIN"), ("input", 64, "A_BIST_BM"),
]

FLOP = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE)_")
LATCH = re.compile(r"^\$_(DLATCH|DLATCHSR|SR)_")


def macro_stub():
    ports = ", ".join(name for _, _, name in MACRO_PORTS)
    lines = [f"(* blackbox *) module {MACRO} ({ports});"]
    for direction, width, name in MACRO_PORTS:
        lines.append(f"  {direction} {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def cell_models():
    sys.path.insert(0, str(ROOT / "tb"))
    import run_bench  # noqa: E402
    return "".join(run_bench.CELLS.values())


def netlist(tree, folder, top):
    """The tree's RTL flattened to single-bit gates, as Yosys JSON."""
    design = json.loads((tree / "design.json").read_text())
    files = [str(tree / name) for name in design["files"]]
    (folder / "cells.sv").write_text(cell_models() + macro_stub())
    files.append(str(folder / "cells.sv"))
    out = folder / "netlist.json"
    script = (f"read_slang {' '.join(files)} --top {top}; hierarchy -top {top}; proc; flatten; "
              f"opt_clean; techmap; opt_clean; write_json {out}")
    yosys = shutil.which("yosys")
    if not yosys:
        raise SystemExit("soft_reset_cone: yosys not found")
    result = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not out.exists():
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("soft_reset_cone: Yosys could not read the RTL")
    return json.loads(out.read_text())["modules"][top]


class Graph:
    def __init__(self, module):
        self.cells = module["cells"]
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    # The plainest name of each bit: shown before hidden,
                    # higher in the hierarchy before lower
                    rank = (net.get("hide_name", 0), label.count("."), len(label), label)
                    if bit not in self.names or rank < self.names[bit][0]:
                        self.names[bit] = (rank, label)
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)

    def value(self, bit, ones, memo):
        """0, 1 or None (unknown) with the bits in ones at 1, every other
        register, latch, macro output and port unknown."""
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int):
            return None
        if bit in ones:
            return 1
        if bit in memo:
            return memo[bit]
        memo[bit] = None
        if bit in self.driver and not self.sequential(self.driver[bit][0]):
            cell = self.cells[self.driver[bit][0]]
            pins = {port: self.value(bits[0], ones, memo) for port, bits in cell["connections"].items()
                    if cell.get("port_directions", {}).get(port) == "input"}
            memo[bit] = evaluate(cell["type"], pins)
        return memo[bit]

    def label(self, bit):
        return self.names.get(bit, (None, f"bit {bit}"))[1]

    def sequential(self, cell):
        kind = self.cells[cell]["type"]
        return bool(FLOP.match(kind) or LATCH.match(kind)) or not kind.startswith("$")

    def sources(self, bits):
        """Register, latch and macro outputs and ports behind the bits."""
        found, seen, stack = set(), set(), [b for b in bits if isinstance(b, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit not in self.driver:
                found.add(("port", bit))
                continue
            cell, port = self.driver[bit]
            if self.sequential(cell):
                found.add(("cell", bit))
                continue
            kind = self.cells[cell]
            for in_port, in_bits in kind["connections"].items():
                if kind.get("port_directions", {}).get(in_port) == "input":
                    stack.extend(b for b in in_bits if isinstance(b, int))
        return found


def evaluate(kind, pins):
    """One gate in three values, None for unknown."""
    a, b, s = pins.get("A"), pins.get("B"), pins.get("S")
    if kind in ("$_BUF_",):
        return a
    if kind == "$_NOT_":
        return None if a is None else 1 - a
    if kind in ("$_AND_", "$_NAND_", "$_ANDNOT_"):
        b = (None if b is None else 1 - b) if kind == "$_ANDNOT_" else b
        out = 0 if 0 in (a, b) else 1 if (a, b) == (1, 1) else None
        return out if kind != "$_NAND_" or out is None else 1 - out
    if kind in ("$_OR_", "$_NOR_", "$_ORNOT_"):
        b = (None if b is None else 1 - b) if kind == "$_ORNOT_" else b
        out = 1 if 1 in (a, b) else 0 if (a, b) == (0, 0) else None
        return out if kind != "$_NOR_" or out is None else 1 - out
    if kind in ("$_XOR_", "$_XNOR_"):
        if a is None or b is None:
            return None
        return (a ^ b) if kind == "$_XOR_" else 1 - (a ^ b)
    if kind == "$_MUX_":
        if s is None:
            return a if a == b else None
        return b if s else a
    return None


def synchronizer_of(label):
    for name in sorted(SYNCHRONIZERS, key=len, reverse=True):
        if re.search(rf"(^|\.){re.escape(name)}\.(first_stage|second_stage)$", label):
            return name
    return None


def check(tree, top, keep=None, verbose=False):
    folder = Path(keep) if keep else Path(tempfile.mkdtemp(prefix="soft_reset_cone."))
    folder.mkdir(parents=True, exist_ok=True)
    graph = Graph(netlist(tree, folder, top))

    flops = {name: cell for name, cell in graph.cells.items() if FLOP.match(cell["type"])}
    if not flops:
        raise SystemExit("soft_reset_cone: no registers in the netlist")

    domain, q_label, problems = {}, {}, []
    found_sources = set()
    for name, cell in flops.items():
        q = cell["connections"]["Q"][0]
        q_label[name] = graph.label(q)
        # Yosys gives an asynchronous clear either as R or, from this
        # frontend, as the load of an asynchronous-load register
        reset = cell["connections"].get("R", cell["connections"].get("L"))
        if reset is None:
            domain[name] = "none"
            continue
        kinds = set()
        for kind, bit in graph.sources(reset):
            if kind == "port":
                kinds.add("hard" if graph.label(bit) in ("rst_n", "test_mode") else "unknown")
                continue
            source = synchronizer_of(graph.label(bit))
            if source in SOFT_SOURCES:
                kinds.add("soft")
            elif source in HARD_SOURCES:
                kinds.add("hard")
            elif source in EDGE_SOURCES:
                kinds.add("edge")
            else:
                kinds.add("unknown")
            if source:
                found_sources.add(source)
        # The synchronizers' own registers are cleared by the raw resets
        if synchronizer_of(q_label[name]):
            domain[name] = "synchronizer"
            continue
        if "unknown" in kinds or not kinds:
            problems.append(f"reset of {q_label[name]} not traced to a synchronizer or rst_n")
        domain[name] = ("soft" if "soft" in kinds else "edge" if "edge" in kinds else "hard")

    for source in SYNCHRONIZERS:
        if source not in found_sources:
            problems.append(f"reset synchronizer {source} not found")

    by_q = {cell["connections"]["Q"][0]: name for name, cell in flops.items()}

    # CTRL.SRST: the register behind the soft synchronizers' clear
    srst = set()
    for name, cell in flops.items():
        if synchronizer_of(q_label[name]) in SOFT_SOURCES:
            reset = cell["connections"].get("R", cell["connections"].get("L"))
            srst |= {bit for kind, bit in graph.sources(reset) if kind == "cell" and bit in by_q}
    if len(srst) != 1:
        problems.append(f"{len(srst)} registers found behind the soft synchronizers' clear, not one")
    counted = 0
    failures = []
    for name, cell in sorted(flops.items(), key=lambda item: q_label[item[0]]):
        if domain[name] != "hard":
            continue
        counted += 1
        inputs = list(cell["connections"]["D"]) + list(cell["connections"].get("E", []))
        soft = sorted({q_label[by_q[bit]] for kind, bit in graph.sources(inputs)
                       if kind == "cell" and bit in by_q and domain[by_q[bit]] == "soft"})
        held = len(soft) > 1 and len(srst) == 1 and all(
            graph.value(bit, srst, {}) is not None for bit in cell["connections"]["D"])
        if held:
            if verbose:
                print(f"  {q_label[name]}: held while SRST is 1, over {len(soft)} soft-reset registers")
        elif len(soft) > 1:
            shown = ", ".join(soft[:6]) + (f" and {len(soft) - 6} more" if len(soft) > 6 else "")
            failures.append(f"{q_label[name]} takes {len(soft)} soft-reset registers: {shown}")
        elif verbose:
            print(f"  {q_label[name]}: {soft[0] if soft else 'no soft-reset register'}")

    soft_count = sum(1 for value in domain.values() if value == "soft")
    edge_count = sum(1 for value in domain.values() if value == "edge")
    print(f"soft_reset_cone: {tree}: {len(flops)} register bits, {soft_count} cleared at once by a soft "
          f"reset, {edge_count} on an edge after it, {counted} reset by rst_n alone")
    for line in problems + failures:
        print(f"FAIL {line}")
    if problems or failures:
        print(f"SOFT RESET CONE FAIL ({len(problems) + len(failures)})")
        return 1
    print("SOFT RESET CONE PASS")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=str(ROOT), help="tree whose design file names the RTL")
    parser.add_argument("--top", default="dsf_core")
    parser.add_argument("--keep", help="folder for the netlist, kept")
    parser.add_argument("-v", "--verbose", action="store_true", help="list each passing register")
    args = parser.parse_args(argv)
    return check(Path(args.root).resolve(), args.top, args.keep, args.verbose)


if __name__ == "__main__":
    sys.exit(main())
