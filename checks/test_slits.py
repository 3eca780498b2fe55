# =============================================================================
# test_slits.py  The slit stage on a small layout: slits where metal is wide,
#                and an error where a wide part is left
# =============================================================================

import shutil
import subprocess
from pathlib import Path

import pytest

SCRIPT = Path(__file__).parent.parent / "flow" / "slits.py"
KLAYOUT = shutil.which("klayout")

# A die of 400 x 400 um with a seal ring, one pad and one macro, and a
# TopMetal1 feed of 80 x 60 um whose lower 10 um hold a row of TopVia1 cuts
MAKE = """
import pya
layout = pya.Layout()
layout.dbu = 0.001
um = lambda v: int(round(v * 1000))
top = layout.create_cell("mallee_dsf")
seal = layout.create_cell("sealring")
frame = pya.Region(pya.Box(0, 0, um(400), um(400))) - pya.Region(pya.Box(um(10), um(10), um(390), um(390)))
seal.shapes(layout.layer(39, 0)).insert(frame)
pad = layout.create_cell("sg13g2_IOPadVdd")
pad.shapes(layout.layer(126, 0)).insert(pya.Box(um(30), 0, um(50), um(100)))
macro = layout.create_cell("RM_IHPSG13_test")
macro.shapes(layout.layer(8, 0)).insert(pya.Box(0, 0, um(20), um(20)))
top.insert(pya.CellInstArray(seal.cell_index(), pya.Trans()))
top.insert(pya.CellInstArray(pad.cell_index(), pya.Trans(um(100), um(20))))
top.insert(pya.CellInstArray(macro.cell_index(), pya.Trans(um(250), um(250))))
top.shapes(layout.layer(126, 0)).insert(pya.Box(um(100), um(120), um(180), um(180)))
for x in range(102, 178, 2):
    top.shapes(layout.layer(125, 0)).insert(pya.Box(um(x), um(122), um(x) + 420, um(122) + 420))
WIDE
layout.write(OUT)
"""

# Wide metal inside the pad cell, where no slit may go
WIDE_PAD = 'pad.shapes(layout.layer(134, 0)).insert(pya.Box(0, 0, um(80), um(80)))'


def make_layout(folder, extra=""):
    script = folder / "make.py"
    gds = folder / "in.gds"
    script.write_text(MAKE.replace("WIDE", extra).replace("OUT", repr(str(gds))))
    subprocess.run([KLAYOUT, "-b", "-r", str(script)], check=True)
    return gds


def run_slits(gds, *options):
    out = gds.parent / "out.gds"
    command = [KLAYOUT, "-zz", "-r", str(SCRIPT), "-rd", f"input_file={gds}", "-rd", f"output_file={out}"]
    for option in options:
        command += ["-rd", option]
    done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(done.stdout)
    return done.returncode, done.stdout, out


def slit_count(out):
    script = out.parent / "count.py"
    script.write_text("import pya\nlayout = pya.Layout()\nlayout.read(%r)\n"
                      "print('SLITS', pya.Region(layout.top_cell().begin_shapes_rec(layout.layer(126, 24))).count())\n"
                      % str(out))
    done = subprocess.run([KLAYOUT, "-b", "-r", str(script)], stdout=subprocess.PIPE, text=True, check=True)
    return int(done.stdout.split("SLITS")[1])


@pytest.fixture
def folder(tmp_path):
    if KLAYOUT is None:
        pytest.fail("klayout is not installed")
    return tmp_path


def test_wide_feed_gets_slits(folder):
    code, output, out = run_slits(make_layout(folder))
    assert code == 0, output
    assert "TopMetal1: 1 wide parts" in output
    assert slit_count(out) > 0


def test_coarse_slits_fail(folder):
    code, output, _ = run_slits(make_layout(folder), "slit_pitch=60")
    assert code != 0
    assert "TopMetal1: 1 parts still wider than 30 um without a slit" in output


def test_wide_metal_in_a_pad_fails(folder):
    code, output, _ = run_slits(make_layout(folder, WIDE_PAD))
    assert code != 0
    assert "TopMetal2: 1 parts still wider than 30 um" in output


def test_sparse_slits_fail(folder):
    code, output, _ = run_slits(make_layout(folder), "slit_pitch=20")
    assert code != 0
    assert "TopMetal1: slits cover" in output
