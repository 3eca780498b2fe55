#==============================================================================
# settings.tcl  Layout paths, layers and figures by stage
#==============================================================================

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

#------------------------------------------------------------------------------
# Paths
#------------------------------------------------------------------------------

set flow_dir      [file dirname [file normalize [info script]]]
set root_dir      [file dirname $flow_dir]
set top           mallee_dsf

# The grade variable: empty for releases 1.0 and 1.1, 125 for the 125 MHz
# grade, whose own settings follow at the end of this file
set grade         [setting_from_env GRADE          ""]

# The gating variable: empty but in release 2.1, which adds register clock
# gates to the grade's RTL (registers)
set gating        [setting_from_env GATING         ""]

# The self-test variable: empty but in release 2.2, which adds the banks'
# self-test to release 2.1 (march)
set bist          [setting_from_env BIST           ""]

set build_dir     [setting_from_env PNR_DIR        $root_dir/build/pnr]
set report_dir    $build_dir/reports
set netlist       [setting_from_env DESIGN_NETLIST $root_dir/build/synth/mallee_dsf.synth.v]
set sdc_file      [setting_from_env DESIGN_SDC     $root_dir/constraints/func.sdc]
set thread_count  [setting_from_env PNR_THREADS    8]
set tool_hooks    [setting_from_env PNR_HOOKS      ""]

file mkdir $build_dir $report_dir

#------------------------------------------------------------------------------
# Kit views
#------------------------------------------------------------------------------

set platform_dir  [setting_from_env FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set sram_cell     RM_IHPSG13_1P_1024x64_c2_bm_bist

set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lef      $platform_dir/lef/sg13g2_stdcell.lef
set pad_lef       $platform_dir/lef/sg13g2_io.lef
set bond_lef      $platform_dir/lef/bondpad_70x70.lef
set sram_lef      $platform_dir/lef/$sram_cell.lef
set rc_script     $platform_dir/setRC.tcl
set rcx_rules     $platform_dir/IHP_rcx_patterns.rules

# Liberty by corner
set corners       {slow typ fast}
set lib_files(slow) [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $platform_dir/lib/${sram_cell}_slow_1p08V_125C.lib]
set lib_files(typ) [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $platform_dir/lib/${sram_cell}_typ_1p20V_25C.lib]
set lib_files(fast) [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $platform_dir/lib/${sram_cell}_fast_1p32V_m55C.lib]

#------------------------------------------------------------------------------
# Layers
#------------------------------------------------------------------------------

# Metal1 carries cell pins and rails, so global routing starts on Metal2
set signal_layer_min    Metal2
set signal_layer_max    Metal5
set grid_layer_vertical TopMetal1
set grid_layer_across   TopMetal2
set track_layers        {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x       0.48
set track_pitch_y       0.42
set route_adjustment    {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

#------------------------------------------------------------------------------
# Floorplan: pad ring
#------------------------------------------------------------------------------

set bond_cell         bondpad_70x70
set corner_cell       sg13g2_Corner
set pad_fillers       {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                       sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bond_size         70.0
set seal_offset       70.0
set pad_depth         180.0
set pad_width         80.0
set pad_gap_min       10.0
set core_ring_space   50.0
set io_offset         [expr {$bond_size + $seal_offset}]
set core_margin       [expr {$io_offset + $pad_depth + $core_ring_space}]
set die_grid          20.0

# Pad order: west and east from north, north and south from west
set pads(west) {
    in_data[15] in_data[14] in_data[13] u_iovdd_w0 u_iovss_w0
    in_data[12] in_data[11] in_data[10] in_data[9] in_data[8]
    in_valid in_clk in_stall
    in_data[7] in_data[6] in_data[5] in_data[4] in_data[3] u_iovdd_w1 u_iovss_w1
    in_data[2] in_data[1] in_data[0]
}
set pads(east) {
    trk_data[15] trk_data[14] trk_data[13] u_iovdd_e0 u_iovss_e0
    trk_data[12] trk_data[11] trk_data[10] trk_data[9] trk_data[8]
    trk_clk trk_strobe
    trk_data[7] trk_data[6] trk_data[5] trk_data[4] trk_data[3] u_iovdd_e1 u_iovss_e1
    trk_data[2] trk_data[1] trk_data[0]
}
set pads(north) {
    u_vdd_n0 u_vss_n0 ring_clk ring_in u_vdd_n1 u_vss_n1 ring_out fault u_vdd_n2 u_vss_n2
}
set pads(south) {
    u_vdd_s0 u_vss_s0 core_clk rst_n u_vdd_s1 u_vss_s1 test_mode scan_en u_vdd_s2 u_vss_s2
}

#------------------------------------------------------------------------------
# Floorplan: bank stack and columns
#------------------------------------------------------------------------------

set macro_halo        10.0
set channel_height    190.0
set back_gap          20.0
set strip_share       150.0
set central_share     650.0
set track_share       500.0
set ring_depth        200.0
set channel_reg_depth 40.0
set mouth_depth       30.0

# The outline is frozen at 3700 x 2520 um. The width gives 56% core
# utilization for the routed cell area of run 003 (830,280 um2 with 2,111,569
# um2 of macros); the height follows the bank stack.
set core_utilization  0.56
set area_growth       1.05
set die_width         3700.0

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------

set ring_width         10.0
set ring_spacing       4.0
set ring_core_offset   12.0
set strap_width        4.0
set strap_pitch        100.0
set strap_offset       40.0
set rail_width         0.44
set macro_strap_width  2.0
set macro_strap_pitch  30.0
set macro_strap_offset 8.0

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

set scan_cell         sg13g2_sdfrbp_1
set lockup_cell       sg13g2_dllrq_1
set tie_high_cell     sg13g2_tiehi
set flop_cells        {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set chain_count       16
set scan_chain_file   $build_dir/scan_chains.txt

#------------------------------------------------------------------------------
# Placement and timing
#------------------------------------------------------------------------------

set place_density     0.60
set place_seed        1
set dont_use_cells    {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set report_corner     slow

#------------------------------------------------------------------------------
# Clock tree and repair
#------------------------------------------------------------------------------

# Scenes from the tree on: each mode at the slow and the fast corner
set timing_corners    {slow fast}
set scan_sdc          [setting_from_env SCAN_SDC $root_dir/constraints/scan.sdc]

# The kit's Liberty allows a fanout of 8, clock nets included
set cts_cluster_size  8
set cts_max_skew      0.20

# Hold repair keeps 0.1 ns in hand: the SRAM inputs ask about 1 ns of hold at
# slow, and extraction moves such paths more than the estimates show
set hold_margin       0.10

# Hold repair after detailed route aims further: the estimates before it read
# up to 0.06 ns more hold slack at fast than extraction does
set eco_hold_margin   0.13

# Repair also buffers the nets ahead of asynchronous resets and into the SRAMs
# where coupling could flip them. It is kept on: a glitch there resets
# registers or writes a bank, which no timing check sees, and a layout built
# without it (run 007) had 427 more cells and 0.17 ns less setup slack.

# Delay between each output register and its pad, for hold at the pins
set output_ports      {trk_data[*] trk_strobe ring_out fault}
set output_delay_cell sg13g2_dlygate4sd3_1
set output_delay_min  0.50

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------

set antenna_cell        sg13g2_antennanp
set antenna_margin      10
set route_end_iteration 64
set route_time_limit    3600

#------------------------------------------------------------------------------
# Finish
#------------------------------------------------------------------------------

set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

#------------------------------------------------------------------------------
# The 125 MHz grade (GRADE=125)
#------------------------------------------------------------------------------

# Each release stage reads these but acts on them only in the grade.

# First stages of the synchronizers, which the stitcher keeps from lockups
set sync_first_pattern {\.first_stage(\\?\[\d+\\?\])?\$}

# Timing pass of placement: no repair of its own is kept
set grade_timing_pass_options {-keep_resize_below_overflow 0}

# Each bank's read-data registers on a delayed branch of their own
# (specification 19.4); the pattern's first match is the bank. The delay is
# the shortest step that brings the access leg to read_delay_target at the
# placed estimate, unless the return leg would fall below read_return_floor.
set read_delay_pattern {^u_core\.u_xbar\.g_bank\\?\[(\d+)\\?\]\.read_data_q}
set read_delay_banks   8
set read_delay_buffer  sg13g2_buf_8
set read_delay_leaf    sg13g2_buf_8
set read_delay_fanout  8
set read_delay_steps   {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
                        {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
                        {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1}}
set read_delay_target  0.15
set read_return_floor  0.50

# Release 2.1 (GATING=registers): each bank's read-data registers behind a
# clock gate of their own, which the delayed branch is built below
set read_gate_pattern  {u_core.u_xbar.g_bank[%d].u_read_gate.u_icg}

# Release 2.1's register gates, for the report of their enable timing
set register_gate_patterns {*u_word_gate.u_icg *u_request_gate.u_icg *u_data_gate.u_icg *u_read_gate.u_icg}

# Release 2.2 (BIST=march): the gate of the self-test registers
if {$bist ne ""} {
    lappend register_gate_patterns *u_mbist_gate.u_icg
}

# Reset trees from each synchronizer's bypass mux, built before repair, with
# the buffer of each level from the loads up
set reset_tree_pattern {\.u_rst_\w+\.u_mux$}
set reset_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_fanout  8

# Track output registers and the trk_clk forwarding pad on one branch of the
# tree, trk_strobe's register last. Each track takes hold delay only while
# hold at the fast corner is short of track_hold_margin, and its last cell
# is trimmed to the smallest that still holds.
set track_clock_ports  {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    lappend track_clock_ports "trk_data\[$bit\]"
}
lappend track_clock_ports trk_strobe
set track_clock_fanout 6
set track_clock_buffer sg13g2_buf_8
set track_hold_margin  0.20
set track_trim_cells   {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
