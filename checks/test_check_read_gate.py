# =============================================================================
# test_check_read_gate.py  Read-gate check on small layouts
# =============================================================================

import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).parent / "check_read_gate.py"

LEF = """\
MACRO sg13g2_buf_8
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_buf_8
MACRO sg13g2_dlygate4sd3_1
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_dlygate4sd3_1
MACRO sg13g2_slgcp_1
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN GATE
    DIRECTION INPUT ;
  END GATE
  PIN GCLK
    DIRECTION OUTPUT ;
  END GCLK
END sg13g2_slgcp_1
MACRO sg13g2_sdfrbp_1
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END sg13g2_sdfrbp_1
MACRO sg13g2_tiehi
  PIN L_HI
    DIRECTION OUTPUT ;
  END L_HI
END sg13g2_tiehi
"""


def bank_def(bank, gated):
    """One bank: two registers on a delayed leaf, whose delay cell hangs from
    the gate's output or, as the released step built it, from the tap"""
    name = f"u_core.u_xbar.g_bank\\[{bank}\\]"
    gate_loads = f"( read_delay_{bank}_0 A )" if gated else ""
    tap_loads = "" if gated else f"( read_delay_{bank}_0 A )"
    components = f"""\
    - {name}.u_read_gate.u_icg sg13g2_slgcp_1 + PLACED ( 0 0 ) N ;
    - {name}.read_data_q\\[0\\]$_DFF_P_ sg13g2_sdfrbp_1 + PLACED ( 0 0 ) N ;
    - {name}.read_data_q\\[1\\]$_DFF_P_ sg13g2_sdfrbp_1 + PLACED ( 0 0 ) N ;
    - {name}.read_data_q\\[1\\]$_DFF_P__7 sg13g2_tiehi + PLACED ( 0 0 ) N ;
    - read_delay_{bank}_0 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
    - read_leaf_{bank}_0 sg13g2_buf_8 + PLACED ( 0 0 ) N ;
    - tap_{bank} sg13g2_buf_8 + PLACED ( 0 0 ) N ;
"""
    nets = f"""\
    - tap_net_{bank} ( tap_{bank} X ) ( {name}.u_read_gate.u_icg CLK ) {tap_loads} + USE CLOCK ;
    - read_gate_net_{bank} ( {name}.u_read_gate.u_icg GCLK ) {gate_loads} + USE CLOCK ;
    - read_delay_{bank}_0_net ( read_delay_{bank}_0 X ) ( read_leaf_{bank}_0 A ) + USE CLOCK ;
    - read_leaf_{bank}_0_net ( read_leaf_{bank}_0 X )
      ( {name}.read_data_q\\[0\\]$_DFF_P_ CLK ) ( {name}.read_data_q\\[1\\]$_DFF_P_ CLK ) + USE CLOCK ;
"""
    return components, nets


def write_def(path, gated_banks):
    components, nets = "", ""
    for bank in range(8):
        bank_components, bank_nets = bank_def(bank, bank in gated_banks)
        components += bank_components
        nets += bank_nets
    path.write_text("VERSION 5.8 ;\nDESIGN mallee_dsf ;\nCOMPONENTS 56 ;\n" + components + "END COMPONENTS\n"
                    + "NETS 32 ;\n" + nets + "END NETS\nEND DESIGN\n")


def run_check(tmp_path, gated_banks):
    (tmp_path / "lef").mkdir(exist_ok=True)
    (tmp_path / "lef" / "cells.lef").write_text(LEF)
    layout = tmp_path / "layout.def"
    write_def(layout, gated_banks)
    done = subprocess.run([sys.executable, str(CHECK), "--def", str(layout), "--lef-dir", str(tmp_path / "lef")],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(done.stdout)
    return done.returncode, done.stdout


def test_passes_with_every_bank_gated(tmp_path):
    status, output = run_check(tmp_path, set(range(8)))
    assert status == 0
    assert "READ GATE PASS" in output
    assert "2 read-data registers behind" in output


def test_fails_on_a_branch_fed_from_the_tap(tmp_path):
    status, output = run_check(tmp_path, set(range(8)) - {5})
    assert status == 1
    assert "FAIL bank 5: 2 of 2 read-data registers are not behind" in output
    assert "READ GATE FAIL: 1 of 8 banks" in output


def test_fails_without_registers(tmp_path):
    (tmp_path / "lef").mkdir()
    (tmp_path / "lef" / "cells.lef").write_text(LEF)
    layout = tmp_path / "layout.def"
    layout.write_text("VERSION 5.8 ;\nCOMPONENTS 0 ;\nEND COMPONENTS\nNETS 0 ;\nEND NETS\nEND DESIGN\n")
    done = subprocess.run([sys.executable, str(CHECK), "--def", str(layout), "--lef-dir", str(tmp_path / "lef")],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    assert done.returncode == 1
    assert "no read-data registers" in done.stdout
