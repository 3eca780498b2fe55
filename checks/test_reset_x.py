# =============================================================================
# test_reset_x.py  Reset check on the RTL and on a copy with one reset removed
# =============================================================================

import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).parent / "reset_x.py"
ROOT = Path(__file__).parent.parent
RTL = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]


def run_check(tmp_path, files):
    done = subprocess.run([sys.executable, str(CHECK), "--build", str(tmp_path / "build"), "--rtl"]
                          + [str(path) for path in files],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(done.stdout)
    return done.returncode, done.stdout


def test_simulator_is_given():
    assert os.environ.get("SIM_COMMAND"), "SIM_COMMAND must name the simulator"


def test_rtl_passes(tmp_path):
    code, output = run_check(tmp_path, RTL)
    assert code == 0 and "PASS reset X" in output


def test_sticky_flag_without_reset_fails(tmp_path):
    # The copy leaves the overflow flag out of the ring slave's reset, so
    # fault, which follows it, stays unknown.
    copies = []
    for path in RTL:
        shutil.copy(path, tmp_path / path.name)
        copies.append(tmp_path / path.name)
    slave = tmp_path / "ring_slave.sv"
    text = slave.read_text()
    assert text.count("      overflow_flag <= 1'b0;\n") == 1
    slave.write_text(text.replace("      overflow_flag <= 1'b0;\n", ""))
    code, output = run_check(tmp_path, copies)
    assert code == 1 and "fault" in output
