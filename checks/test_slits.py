# =============================================================================
# test_slits.py  The slit stage on a small layout: slits where metal is wide,
#                and an error where a wide part is left
# =============================================================================

import hashlib
import shutil
import struct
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
top.shapes(layout.layer(126, 0)).insert(pya.Box(um(100), um(120), um(180), um(180)),
                                        layout.properties_id([[1, "VDD"]]))
for x in range(102, 178, 2):
    top.shapes(layout.layer(125, 0)).insert(pya.Box(um(x), um(122), um(x) + 420, um(122) + 420))
WIDE
layout.write(OUT)
"""

# The feed without the net that the DEF's routing carries
NO_NET = 'for shape in top.shapes(layout.layer(126, 0)).each():\n    shape.prop_id = 0'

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


def stream_digest(path):
    """Digest of a GDS stream without the library and cell dates, which the
    writer takes from the clock"""
    data = bytearray(path.read_bytes())
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        assert length >= 4
        if record in (0x0102, 0x0502):
            data[position + 4:position + length] = bytes(length - 4)
        position += length
    return hashlib.sha256(data).hexdigest()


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


def test_report_gives_plate_figures(folder):
    report = folder / "slits.rpt"
    code, output, _ = run_slits(make_layout(folder), f"report={report}")
    assert code == 0, output
    rows = [line.split() for line in report.read_text().splitlines() if not line.startswith("#")]
    assert rows[0] == ["layer", "net", "x0", "y0", "x1", "y1", "area", "loss_x", "loss_y"]
    # Ten 4 um slits across the 80 um width, seven down the 60 um length
    assert rows[1:] == [["TopMetal1", "VDD", "100.000", "120.000", "180.000", "180.000", "0.233", "0.467", "0.500"]]


def test_report_leaves_the_stream_alone(folder):
    gds = make_layout(folder)
    code, output, out = run_slits(gds)
    assert code == 0, output
    plain = stream_digest(out)
    code, output, out = run_slits(gds, f"report={folder / 'slits.rpt'}")
    assert code == 0, output
    assert stream_digest(out) == plain


def test_plate_without_net_fails_the_report(folder):
    code, output, _ = run_slits(make_layout(folder, NO_NET), f"report={folder / 'slits.rpt'}")
    assert code != 0
    assert "has nets []" in output
