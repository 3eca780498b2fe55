# =============================================================================
# test_macro_power.py  Macro access power on a one-macro run
# =============================================================================

import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

CHECK = Path(__file__).parent / "macro_power.py"
LIBERTY = (Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
           / "RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib")
MACRO = "u_core.u_bank_0.u_sram"

# Clock-pin energies of the Liberty, pJ
WRITE, READ, BOTH = 110.9189, 91.8272, 118.1095
UNSELECTED_WRITE, UNSELECTED_READ, UNSELECTED_BOTH = 0.4963, 0.4359, 2.1099

# At MEN 0.4, WEN 0.2, REN 0.2 and 1e8 clock edges a second
CHARGED_PJ = (WRITE * 0.4 * 0.2 * 0.8 + BOTH * 0.4 * 0.2 * 0.2 + READ * 0.4 * 0.8 * 0.2
              + UNSELECTED_WRITE * 0.6 * 0.2 * 0.8 + UNSELECTED_READ * 0.6 * 0.8 * 0.2
              + UNSELECTED_BOTH * 0.6 * 0.2 * 0.2)
CLOCK_W = CHARGED_PJ * 1e-12 * 1e8

# Enables and one address bit at their toggle rates, each half rise and half fall
OTHER_W = ((0.1716 + 0.0055) / 2 * 4e7
           + ((0.0046 + 0.0044) / 2 * 0.4 + (0.0048 + 0.0050) / 2 * 0.6) * 2e7
           + ((0.0062 + 0.0024) / 2 * 0.4 + (0.0066 + 0.0031) / 2 * 0.6) * 2e7
           + ((0.0107 + 0.0055) / 2 * 0.4 + (0.0196 + 0.0010) / 2 * 0.6) * 1e7) * 1e-12
INTERNAL_W = CLOCK_W + OTHER_W
SWITCHING_W = 1e-5
LEAKAGE_W = 792.062e-9
TOTAL_W = INTERNAL_W + SWITCHING_W + LEAKAGE_W

ACTIVITY = {
    "A_CLK": "2e+08 0.5",
    "A_MEN": "4e+07 0.4",
    "A_WEN": "2e+07 0.2",
    "A_REN": "2e+07 0.2",
    "A_ADDR\\[3\\]": "1e+07 0.5",
    "A_BIST_CLK": "0 0",
    "A_BIST_MEN": "0 0",
    "A_BIST_WEN": "0 0",
    "A_BIST_REN": "0 0",
    "A_BIST_EN": "0 0",
}

APPLY = """\
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {
        set name [string map {\\\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
"""


def write_run(folder, internal_w=INTERNAL_W, macro_mw=TOTAL_W * 1e3, period_ns=10.0, drop=None):
    (folder / "power").mkdir(parents=True)
    (folder / "activity").mkdir()
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w",
            "u_core.u_ctrl.state_q$_DFF_\tsg13g2_dfrbpq_1\t1e-06\t2e-07\t1e-10\t1.2001e-06",
            f"{MACRO}\tRM_IHPSG13_1P_1024x64_c2_bm_bist\t{internal_w!r}\t{SWITCHING_W!r}\t{LEAKAGE_W!r}\t{TOTAL_W!r}"]
    (folder / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    lines = ['set "::so::activity(core_clk)" {2e+08 0.5}']
    lines += [f'set "::so::activity({MACRO}.{pin})" {{{value}}}' for pin, value in ACTIVITY.items() if pin != drop]
    (folder / "activity" / "activity.tcl").write_text("\n".join(lines) + "\n" + APPLY)
    figures = {"power_mw": 50.0, "macro_power_mw": macro_mw, "workload_ns": 40000.0}
    if period_ns is not None:
        figures["period_ns"] = period_ns
    (folder / "report.json").write_text(json.dumps({"name": "one_macro", "figures": figures}))
    return folder


def run_check(*arguments):
    done = subprocess.run([sys.executable, str(CHECK), "--liberty", str(LIBERTY), *map(str, arguments)],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(done.stdout)
    return done.returncode, done.stdout


def figure(output, label):
    found = re.search(rf"^{re.escape(label)}\s+(-?[\d.]+)", output, re.M)
    assert found, f"no line {label!r}"
    return float(found.group(1))


@pytest.fixture
def run(tmp_path):
    return write_run(tmp_path / "run")


def test_figures_of_a_run(run):
    code, output = run_check("--run", run)
    assert code == 0 and "PASS macro power" in output
    assert "duty of MEN, WEN, REN                  0.400000  0.200000  0.200000" in output
    assert "write, read charged in               0.064000  0.064000" in output
    assert "7.0988 write + 1.8898 write and read + 5.8769 read + 0.1401 unselected = 15.0056" in output
    assert "22.1838 write + 18.3654 read = 40.5492" in output
    assert "period                                 10.000 ns (report.json period_ns)" in output

    # 0.1 GHz x (0.2 x 110.9189 + 0.2 x 91.8272) pJ, with 0.792 uW of leakage
    access_mw = 0.1 * (0.2 * WRITE + 0.2 * READ)
    assert figure(output, "sign-off macro_power_mw") == pytest.approx(TOTAL_W * 1e3, abs=5e-4)
    assert figure(output, "  clock pins") == pytest.approx(1.501, abs=5e-4)
    assert figure(output, "access-based") == pytest.approx(access_mw + 792.062e-6, abs=5e-4)
    assert figure(output, "energy not counted") == pytest.approx(access_mw - CLOCK_W * 1e3, abs=5e-4)
    assert figure(output, "energy not counted") == pytest.approx(2.554, abs=5e-4)
    assert figure(output, "chip, with the energy not counted") == pytest.approx(52.554, abs=5e-4)


def test_period_option_sets_the_access_rate(run):
    code, output = run_check("--run", run, "--period", "8")
    assert code == 0
    assert "report.json period_ns is 10.000 ns" in output
    # 0.125 GHz x 40.5492 pJ less the clock pin's 1.5006 mW, which follows the clock's toggles
    assert figure(output, "energy not counted") == pytest.approx(0.125 * 40.54922 - 1.50056, abs=5e-4)


def test_macro_power_setting_counts_as_charged(tmp_path):
    folder = write_run(tmp_path / "run", macro_mw=TOTAL_W * 1e3 + 2.0)
    code, output = run_check("--run", folder)
    assert code == 0
    assert figure(output, "  macro power setting") == pytest.approx(2.0, abs=5e-4)
    assert figure(output, "energy not counted") == pytest.approx(0.554, abs=5e-4)


def test_self_test_addition(run):
    code, output = run_check("--run", run, "--test-cycles", "20500")
    assert code == 0
    assert re.search(r"^Liberty .* = 101\.3730 pJ$", output, re.M)
    assert re.search(r"^sign-off .* =  80\.2139 pJ$", output, re.M)
    assert re.search(r"^difference .* =  21\.1591 pJ$", output, re.M)

    # 20,500 cycles hold the 20,480 operations and 20 idle cycles
    men, wen, ren = 20480 / 20500, 10240 / 20500, 10240 / 20500
    liberty = (10240 * WRITE + 10240 * READ) / 20500
    signoff = (WRITE * men * wen * (1 - ren) + BOTH * men * wen * ren + READ * men * (1 - wen) * ren
               + UNSELECTED_WRITE * (1 - men) * wen * (1 - ren) + UNSELECTED_READ * (1 - men) * (1 - wen) * ren
               + UNSELECTED_BOTH * (1 - men) * wen * ren)
    row = re.search(r"^\s+20500 (.*)$", output, re.M).group(1).split()
    assert float(row[5]) == pytest.approx((liberty - signoff) / 8.0, abs=1e-4)
    assert float(row[5]) == pytest.approx(2.6494, abs=1e-4)
    assert re.search(r"^\s+20480 \s*1\.000000\s+0\.500000\s+0\.500000\s+12\.6716\s+10\.0267\s+2\.6449", output, re.M)


def test_internal_power_within_a_nanowatt_passes(tmp_path):
    code, output = run_check("--run", write_run(tmp_path / "run", internal_w=INTERNAL_W + 0.5e-9))
    assert code == 0 and "PASS macro power" in output


def test_internal_power_against_the_duties_fails(tmp_path):
    code, output = run_check("--run", write_run(tmp_path / "run", internal_w=INTERNAL_W + 2e-9))
    assert code == 1
    assert f"FAIL macro power: {tmp_path / 'run'}: internal power of {MACRO} recomputed from the duties " \
           "differs from instances.tsv by 2.000 nW" in output


def test_missing_activity_entry_fails(tmp_path):
    code, output = run_check("--run", write_run(tmp_path / "run", drop="A_WEN"))
    assert code == 1 and f"FAIL macro power: {tmp_path / 'run'}: {MACRO}.A_WEN has no activity entry" in output


def test_unparsed_activity_line_fails(run):
    script = run / "activity" / "activity.tcl"
    script.write_text(f'set "::so::activity({MACRO}.A_DLY)" {{0}}\n' + script.read_text())
    code, output = run_check("--run", run)
    assert code == 1 and "activity.tcl line 1 not understood" in output


def test_unparsed_instance_row_fails(run):
    table = run / "power" / "instances.tsv"
    table.write_text(table.read_text() + "u_core.u_pad\tsg13g2_IOPadIn\tnan?\t0\t0\t0\n")
    code, output = run_check("--run", run)
    assert code == 1 and "instances.tsv line 4 not understood" in output


def test_missing_instances_file_fails(run):
    (run / "power" / "instances.tsv").unlink()
    code, output = run_check("--run", run)
    assert code == 1 and "FAIL macro power" in output and "instances.tsv" in output


def test_missing_period_fails(tmp_path):
    code, output = run_check("--run", write_run(tmp_path / "run", period_ns=None))
    assert code == 1 and "no --period and no period_ns" in output


def test_period_without_its_run_fails(run):
    code, output = run_check("--period", "8", "--run", run)
    assert code != 0 and "each --period follows the --run it applies to" in output


def test_missing_liberty_condition_fails(run, tmp_path):
    text = LIBERTY.read_text()
    condition = 'when : "A_MEN  & A_WEN  & A_REN";'
    assert text.count(condition) == 1
    liberty = tmp_path / "macro.lib"
    liberty.write_text(text.replace(condition, 'when : "A_MEN  & A_WEN  & A_BIST_EN";'))
    code, output = run_check("--run", run, "--liberty", liberty)
    assert code == 1 and "Liberty has no internal power of A_CLK when A_MEN & A_WEN & A_REN" in output


def test_window_shorter_than_the_test_fails(run):
    code, output = run_check("--run", run, "--test-cycles", "20000")
    assert code == 1 and "--test-cycles 20000 is shorter than the test's 20480 operations" in output


def test_output_copy_is_written(run, tmp_path):
    copy = tmp_path / "reports" / "macro_power.txt"
    code, output = run_check("--run", run, "--output", copy)
    assert code == 0 and copy.read_text() == output
    assert math.isclose(figure(output, "chip, sign-off"), 50.0)
