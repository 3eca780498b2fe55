# =============================================================================
# mallee_dsf_125.toml : sign-off of the 125 MHz grade, release 2.0
# =============================================================================

# Run from the root of the grade's patched copy (make grade-signoff), so that
# the RTL and the testbench are release 1.1's. The design file states the
# grade's clocks: core_clk and in_clk at 8.0 ns, ring_clk at 40 ns. Each mode
# reads the constraints with the grade variable set, which gives func its
# 8.0 ns period and its bounds of one core period; shift and capture stay at
# 40 ns. The layout is new, in release 1.0's die, pad ring and pad positions,
# which the frozen table checks against release 1.0's final DEF.

include  = "signoff/mallee_dsf_125.limits.toml"
design   = "design_125.json"
# DRC is the longest check, 3,163 to 3,332 s in run 018. At patience 1 it
# passed in 3,056 s with its longest deck at 2,761 s (run 019), so no time-out
# was met without patience here. The base time-out is not stated, so 4 stays
# for a machine slower in DRC.
patience = 4

[files]
synth = "build/synth/mallee_dsf.synth.v"
def   = "build/pnr/final.def"
gds   = "build/gds/mallee_dsf.gds"

# -----------------------------------------------------------------------------
# Frozen against release 1.0: the same die, core and pads
# -----------------------------------------------------------------------------
[frozen]
start  = "../../pnr/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the grade fits release 1.0's board and package: the die, the core and every pad stay; placement is new"

# -----------------------------------------------------------------------------
# Corners, with the pad library beside the cells
# -----------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# -----------------------------------------------------------------------------
# Modes, each with the grade variable set
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { GRADE = "125" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { GRADE = "125" }

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
vars = { GRADE = "125" }

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# -----------------------------------------------------------------------------
# Output pads
# -----------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["g_trk_data*.u_pad/pad", "u_pad_trk_clk/pad", "u_pad_trk_strobe/pad",
          "u_pad_in_stall/pad", "u_pad_ring_out/pad", "u_pad_fault/pad"]
reason = "the board's 10 pF lies above the output pads' Liberty max_capacitance but within their delay tables"

# -----------------------------------------------------------------------------
# Cell views: the kit's cells with its pad ring and bond pads
# -----------------------------------------------------------------------------
[platform]
lef     = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds     = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

# -----------------------------------------------------------------------------
# Power: fed where each supply pad's feed leaves the pad (frozen outline)
# -----------------------------------------------------------------------------
[power]
sources.VDD   = [["TopMetal2",  814.0, 2237.0], ["TopMetal2", 1623.0, 2237.0], ["TopMetal2", 2614.0, 2237.0],
                 ["TopMetal2",  814.0,  283.0], ["TopMetal2", 1623.0,  283.0], ["TopMetal2", 2614.0,  283.0]]
sources.VSS   = [["TopMetal1",  904.0, 2218.5], ["TopMetal1", 1713.0, 2218.5], ["TopMetal1", 2704.0, 2218.5],
                 ["TopMetal1",  904.0,  301.5], ["TopMetal1", 1713.0,  301.5], ["TopMetal1", 2704.0,  301.5]]
sources.IOVDD = [["TopMetal1",  105.0, 1914.0], ["TopMetal1",  105.0,  688.0],
                 ["TopMetal1", 3595.0, 1901.0], ["TopMetal1", 3595.0,  705.0]]
sources.IOVSS = [["TopMetal1",  105.0, 1832.0], ["TopMetal1",  105.0,  606.0],
                 ["TopMetal1", 3595.0, 1815.0], ["TopMetal1", 3595.0,  619.0]]

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another; transparent only in shift"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_in_port.write_gray", "u_core.u_in_port.read_gray"]
reason = "FIFO pointers in Gray code, one bit changing a step, each bit into its own two-register synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_in_port.ovf_req", "u_core.u_ring.ovf_ack"]
reason = "overflow report and its acknowledge, toggles held until the other side has seen them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ring.start_toggle", "u_core.u_seq.sent_toggle", "u_core.u_seq.underrun_toggle"]
reason = "START into the core and the sent and underrun events into the ring, toggles at most once in many periods of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ring.run_active_core", "u_core.u_ring.fifo_filled_core"]
reason = "run and FIFO levels registered in core_clk and read in the ring as status bits"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_in_port.word_store"]
to     = ["u_core.u_fill.fill_data", "u_core.u_outer.stage_a_data"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.sets"]
to     = ["u_core.u_ring.run_sets"]
reason = "SETS, written in an earlier frame and captured in core_clk on the synchronized START toggle"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.u_ring.soft_reset"]
modes  = ["func"]
reason = "rst_n asserts asynchronously in every domain, and the soft reset in the core (u_rst_core) and at the in_clk side's reset-release registers (u_rst_in); each is released by a two-register synchronizer in its domain. The rest of the in_clk side (u_rst_in_data) follows u_rst_in through two registers, so a soft reset clears it on an in_clk edge. A register that rst_n alone resets takes at most one register of the soft reset's asynchronous domain, which the clear can only take to its reset value, or is held while SRST is 1 (checks/soft_reset_cone.py)"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "in test modes rst_n drives every reset directly through the synchronizers' bypass, and the tester changes it only between capture pulses"

# -----------------------------------------------------------------------------
# Scan added in the layout
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = []
stage  = "layout"
reason = "scan flip-flops, chains and lockup latches are added after synthesis; in functional use scan_en is 0"
