# =============================================================================
# test_read_path_table.py  Read-path table from good and bad timing tables
# =============================================================================

import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).parent / "read_path_table.py"
ENDS = "u_core.u_xbar.g_bank[0].request_menable/Q u_core.u_xbar.g_bank[0].read_data_q[0]/D u_core.u_xbar.readout_word[0]/D"


def table(slacks, period="8.000"):
    lines = ["# bank instance request_ns access_ns return_ns distance_mm request_start access_end return_end"]
    if period:
        lines.append(f"# period {period}")
    for bank, (request, access, back) in enumerate(slacks):
        lines.append(f"{bank} u_core.u_bank_{bank}.u_sram {request} {access} {back} {1.0 + bank / 10:.3f} {ENDS}")
    return "\n".join(lines) + "\n"


def run_check(tmp_path, text):
    (tmp_path / "read_path.txt").write_text(text)
    done = subprocess.run([sys.executable, str(CHECK), "--table", str(tmp_path / "read_path.txt"),
                           "--build", str(tmp_path), "--output", str(tmp_path / "read_path.rst")],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(done.stdout)
    return done.returncode, done.stdout


def test_good_table_passes(tmp_path):
    code, output = run_check(tmp_path, table([("8.1", "1.4", "6.2")] * 8))
    assert code == 0 and "farthest bank is bank 7" in output
    assert "five cycles take 40.0 ns" in (tmp_path / "read_path.rst").read_text().replace("\n", " ")


def test_negative_slack_fails(tmp_path):
    code, output = run_check(tmp_path, table([("8.1", "1.4", "6.2")] * 5 + [("8.1", "-0.020", "6.2")] * 3))
    assert code == 1 and "bank 5 access leg slack -0.020" in output


def test_missing_bank_fails(tmp_path):
    code, output = run_check(tmp_path, table([("8.1", "1.4", "6.2")] * 7))
    assert code == 1 and "bank 7 has no row" in output


def test_untimed_leg_fails(tmp_path):
    code, output = run_check(tmp_path, table([("8.1", "1.4", "-")] * 8))
    assert code == 1 and "return leg has no timed path" in output


def test_missing_table_fails(tmp_path):
    done = subprocess.run([sys.executable, str(CHECK), "--table", str(tmp_path / "none.txt"),
                           "--build", str(tmp_path), "--output", str(tmp_path / "read_path.rst")],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    assert done.returncode == 1


def test_missing_period_fails(tmp_path):
    code, output = run_check(tmp_path, table([("8.1", "1.4", "6.2")] * 8, period=None))
    assert code == 1 and "no core period line" in output
