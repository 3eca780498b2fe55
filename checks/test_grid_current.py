# =============================================================================
# test_grid_current.py  Grid current check on a small grid
# =============================================================================

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

CHECK = Path(__file__).parent / "grid_current.py"
CASE = Path(__file__).parent.parent / "tests" / "cases" / "grid"


def run_check(folder):
    done = subprocess.run([sys.executable, str(CHECK), "--ir", str(folder), "--def", str(folder / "grid.def")],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(done.stdout)
    return done.returncode, done.stdout


@pytest.fixture
def grid(tmp_path):
    shutil.copytree(CASE, tmp_path / "grid")
    return tmp_path / "grid"


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


def test_good_grid_passes(grid):
    code, output = run_check(grid)
    assert code == 0 and "PASS grid current" in output


def test_wire_over_limit_fails(grid):
    # 5 mA in a 2 um Metal5 strap is 2.5 mA/um
    edit(grid / "VDD.current.csv", "50.0000,10.0000,2.000e-03", "50.0000,10.0000,5.000e-03")
    code, output = run_check(grid)
    assert code == 1 and "over the limit: Metal5" in output


def test_via_over_limit_fails(grid):
    # 8 mA through four TopVia1 cuts is 2 mA a cut
    edit(grid / "VSS.current.csv", "TopMetal1,70.0000,30.0000,-2.000e-03", "TopMetal1,70.0000,30.0000,-8.000e-03")
    code, output = run_check(grid)
    assert code == 1 and "over the limit: TopVia1" in output


def test_wire_off_the_grid_judged_at_minimum_width(grid):
    # No DEF shape at y = 50, so 0.5 mA is taken over Metal5's 0.2 um
    with open(grid / "VDD.current.csv", "a") as stream:
        stream.write("Metal5,10.0000,50.0000,Metal5,20.0000,50.0000,5.000e-04\n")
    code, output = run_check(grid)
    assert code == 1 and "over the limit: Metal5" in output


def test_drop_over_limit_fails(grid):
    edit(grid / "VDD.voltage.csv", "1.190000", "1.150000")
    code, output = run_check(grid)
    assert code == 1 and "static drop 50.00 mV" in output


def test_missing_file_fails(grid):
    (grid / "VSS.current.csv").unlink()
    code, output = run_check(grid)
    assert code == 1 and "FAIL grid current" in output


def test_unparsed_line_fails(grid):
    with open(grid / "VDD.current.csv", "a") as stream:
        stream.write("Metal5,10.0000,abc,Metal5,20.0000,10.0000\n")
    code, output = run_check(grid)
    assert code == 1 and "FAIL grid current" in output
