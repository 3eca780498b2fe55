# =============================================================================
# test_scan_shift.py  Scan shift check on a small chip netlist
# =============================================================================

import os
import shlex
import subprocess
import sys
from pathlib import Path

import pytest

CHECK = Path(__file__).parent / "scan_shift.py"
CHAINS = 16
FLOPS = 4

PORTS = """module mallee_dsf (in_data, in_valid, in_clk, in_stall, trk_data, trk_clk, trk_strobe,
    ring_clk, ring_in, ring_out, fault, core_clk, rst_n, test_mode, scan_en);
 input [15:0] in_data;
 input in_valid, in_clk, ring_clk, ring_in, core_clk, rst_n, test_mode, scan_en;
 output in_stall, trk_clk, trk_strobe, ring_out, fault;
 output [15:0] trk_data;
"""


def small_chip():
    """Netlist and chain file: 16 chains of four flops, the last two of
    each odd chain behind a clock gate with a lockup before them, and a tie
    cell named like its net as the layout flow writes them"""
    lines = [PORTS,
             " sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(clock_pad));",
             " sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(shift));",
             " sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(reset_n));",
             " sg13g2_buf_4 clock_buffer (.A(clock_pad), .X(clock));",
             " wire low;",
             " sg13g2_tielo low (.L_LO(low));",
             " sg13g2_slgcp_1 clock_gate (.GATE(low), .SCE(shift), .CLK(clock), .GCLK(gated));",
             " sg13g2_fill_2 FILLER_0 ();",
             " bondpad_70x70 IO_BOND_core_clk (.pad(core_clk));"]
    chains = ["# Scan chains after stitching: one header a chain, then its elements from scan in"]
    for chain in range(CHAINS):
        lines.append(f" sg13g2_IOPadIn \\g_in_data[{chain}].u_pad  (.pad(in_data[{chain}]), .p2c(scan_in_{chain}));")
        elements = []
        previous = f"scan_in_{chain}"
        for position in range(FLOPS):
            clock = "gated" if chain % 2 and position >= FLOPS // 2 else "clock"
            if chain % 2 and position == FLOPS // 2:
                name = f"scan_lockup_{chain}_0"
                lines.append(f" sg13g2_dllrq_1 {name} (.D({previous}), .GATE_N(clock), "
                             f".RESET_B(reset_n), .Q({name}_Q));")
                elements.append(f"{chain} {position} lockup {name}")
                previous = f"{name}_Q"
            name = f"u_core.chain[{chain}].flop[{position}]$_DFF_P_"
            cell = "sg13g2_sdfrbp_2" if position == 1 else "sg13g2_sdfrbp_1"
            lines.append(f" {cell} \\{name}  (.CLK({clock}), .D(low), .RESET_B(reset_n), "
                         f".SCD({previous}), .SCE(shift), .Q(q_{chain}_{position}));")
            elements.append(f"{chain} {position} flop {name}")
            previous = f"q_{chain}_{position}"
        lines.append(f" sg13g2_IOPadOut16mA \\g_trk_data[{chain}].u_pad  (.pad(trk_data[{chain}]), .c2p({previous}));")
        lockups = sum(" lockup " in element for element in elements)
        chains.append(f"chain {chain} scan_in in_data[{chain}] scan_out trk_data[{chain}] "
                      f"flops {FLOPS} lockups {lockups}")
        chains.extend(elements)
    lines.append("endmodule")
    return "\n".join(lines) + "\n", chains


def run_check(tmp_path, netlist, chains):
    (tmp_path / "chip.v").write_text(netlist)
    (tmp_path / "chains.txt").write_text("\n".join(chains) + "\n")
    argv = [sys.executable, str(CHECK), "--netlist", str(tmp_path / "chip.v"),
            "--chains", str(tmp_path / "chains.txt"), "--build", str(tmp_path / "build")]
    if os.environ.get("VERILATOR"):
        argv += ["--verilator", os.environ["VERILATOR"]]
    done = subprocess.run(argv, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(done.stdout)
    return done.returncode, done.stdout


def test_good_chains_pass(tmp_path):
    netlist, chains = small_chip()
    code, output = run_check(tmp_path, netlist, chains)
    assert code == 0 and "PASS scan shift" in output and "1 instances named like nets" in output


def test_swapped_flops_fail(tmp_path):
    netlist, chains = small_chip()
    first = chains.index("3 0 flop u_core.chain[3].flop[0]$_DFF_P_")
    second = chains.index("3 2 flop u_core.chain[3].flop[2]$_DFF_P_")
    chains[first], chains[second] = chains[first].replace("flop[0]", "flop[2]"), chains[second].replace("flop[2]", "flop[0]")
    code, output = run_check(tmp_path, netlist, chains)
    assert code == 1 and "chain 3 position" in output


def test_chain_lengths_off_by_one_fail(tmp_path):
    """The last flop of chain 6 is listed at the end of chain 7 instead,
    so that the file is consistent and only the shift can find it"""
    netlist, chains = small_chip()
    header_6 = chains.index(f"chain 6 scan_in in_data[6] scan_out trk_data[6] flops {FLOPS} lockups 0")
    moved = chains.pop(header_6 + FLOPS)
    chains[header_6] = chains[header_6].replace(f"flops {FLOPS}", f"flops {FLOPS - 1}")
    header_7 = chains.index(f"chain 7 scan_in in_data[7] scan_out trk_data[7] flops {FLOPS} lockups 1")
    chains[header_7] = chains[header_7].replace(f"flops {FLOPS}", f"flops {FLOPS + 1}")
    chains.insert(header_7 + FLOPS + 2, moved.replace(f"6 {FLOPS - 1} flop", f"7 {FLOPS} flop"))
    code, output = run_check(tmp_path, netlist, chains)
    assert code == 1 and "chain 6 trk_data" in output and "chain 7 trk_data" in output


def test_header_off_by_one_fails(tmp_path):
    netlist, chains = small_chip()
    header = chains.index(f"chain 9 scan_in in_data[9] scan_out trk_data[9] flops {FLOPS} lockups 1")
    chains[header] = chains[header].replace(f"flops {FLOPS}", f"flops {FLOPS + 1}")
    code, output = run_check(tmp_path, netlist, chains)
    assert code == 1 and "chain 9" in output
