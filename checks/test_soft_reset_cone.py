# =============================================================================
# test_soft_reset_cone.py  Soft-reset cone check on the tree and broken copies
# =============================================================================
"""The tree's RTL passes. Each copy below undoes one part of the structure
that keeps registers reset by rst_n alone off a soft reset's clear, and must
fail at the register that it names."""

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "checks" / "soft_reset_cone.py"

# Name, file, exact replacements, register that must be named
BROKEN = [
    ("sent_from_sequence", "rtl/seq_ctrl.sv",
     [("      if (sent_event) begin", "      if (period_step & set_sent) begin")],
     "sent_toggle takes"),
    ("underrun_from_sequence", "rtl/seq_ctrl.sv",
     [("      if (underrun_event) begin", "      if (period_step & underrun) begin")],
     "underrun_toggle takes"),
    ("empty_from_pointers", "rtl/dsf_core.sv",
     [("(~fifo_filled)", "(~fifo_valid)")],
     "u_ring.fifo_filled_core takes"),
    ("write_side_at_once", "rtl/in_port.sv",
     [("  always_ff @(posedge in_clk or negedge in_data_rst_n) begin\n"
       "    if (!in_data_rst_n) begin\n      halfword_count",
       "  always_ff @(posedge in_clk or negedge in_rst_n) begin\n"
       "    if (!in_rst_n) begin\n      halfword_count")],
     "u_in_port.overflow_pulse takes"),
]


def run_check(root):
    done = subprocess.run([sys.executable, str(CHECK), "--root", str(root)],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(done.stdout)
    return done.returncode, done.stdout


def copy_tree(tmp_path):
    copy = tmp_path / "tree"
    copy.mkdir()
    for name in ("design.json", "rtl", "tb"):
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, copy / name)
        else:
            shutil.copyfile(source, copy / name)
    return copy


def test_tree_passes():
    code, output = run_check(ROOT)
    assert code == 0 and "SOFT RESET CONE PASS" in output


@pytest.mark.parametrize("name,path,replacements,named", BROKEN, ids=[b[0] for b in BROKEN])
def test_broken_copy_fails(tmp_path, name, path, replacements, named):
    copy = copy_tree(tmp_path)
    target = copy / path
    text = target.read_text()
    for old, new in replacements:
        assert text.count(old) == 1, f"{name}: the text to change is not found once"
        text = text.replace(old, new)
    target.write_text(text)
    code, output = run_check(copy)
    assert code == 1 and named in output and "SOFT RESET CONE FAIL" in output


def test_missing_synchronizer_fails(tmp_path):
    copy = copy_tree(tmp_path)
    target = copy / "rtl" / "dsf_core.sv"
    target.write_text(target.read_text().replace("u_rst_in_data (", "u_reset_in_data ("))
    code, output = run_check(copy)
    assert code == 1 and "u_rst_in_data not found" in output


def test_unreadable_rtl_fails(tmp_path):
    copy = copy_tree(tmp_path)
    target = copy / "rtl" / "seq_ctrl.sv"
    target.write_text(target.read_text().replace("endmodule", ""))
    code, output = run_check(copy)
    assert code != 0 and "PASS" not in output
