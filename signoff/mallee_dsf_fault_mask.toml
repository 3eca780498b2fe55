# =============================================================================
# mallee_dsf_fault_mask.toml : sign-off of release 1.1, the fault mask ECO
# =============================================================================

# Run from the root of the patched copy (make eco-signoff). The layout is the
# release's routed database with the change applied by eco/fault_mask/eco.tcl,
# and files.synth is the patched RTL's synthesis, so that equiv proves the
# edited layout against the changed RTL. Everything below the frozen table is
# the release configuration's, unchanged.

include = "signoff/mallee_dsf.limits.toml"
design  = "design.json"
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
# Frozen against release 1.0
# -----------------------------------------------------------------------------
[frozen]
start  = "../../../pnr/final.def"
keep   = ["pins", "pin_order", "outline", "placement"]
except = ["u_core.u_ring._540_"]
reason = "u_core.u_ring._540_ is the OR of the two sticky bits that fed the fault register; the masked fault replaces its logic"

# -----------------------------------------------------------------------------
# Targets of the ECO
# -----------------------------------------------------------------------------
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 100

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
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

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
