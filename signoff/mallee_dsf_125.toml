# =============================================================================
# mallee_dsf_125.toml : sign-off of the 125 MHz grade
# =============================================================================

# Run from the root of the patched copy that release 1.1 makes, so that the
# RTL and the testbench are release 1.1's. The design file states the
# grade's clocks: core_clk and in_clk at 8.0 ns, ring_clk at 40 ns. The
# layout, its modes and its frozen table against release 1.0 are added with
# the grade's layout.

include = "signoff/mallee_dsf_125.limits.toml"
design  = "design_125.json"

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
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# -----------------------------------------------------------------------------
# Scan added in the layout
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = []
stage  = "layout"
reason = "scan flip-flops, chains and lockup latches are added after synthesis; in functional use scan_en is 0"
