#==============================================================================
# route.tcl  Global route, antenna repair and detailed route
#==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach lib $lib_files($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/cts.odb

set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode scan $scan_sdc
foreach mode {func scan} {
    foreach corner $timing_corners {
        define_scene ${mode}_$corner -mode $mode -liberty $lib_files($corner)
    }
}
source $rc_script
if {$tool_hooks ne ""} {
    source $tool_hooks
}

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc scene_line {scene} {
    set found [sta::find_scene $scene]
    return [format "%-10s %9.3f %10.3f %9.3f %10.3f" $scene \
        [expr {[sta::worst_slack_scene $found max] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $found max] * 1e9}] \
        [expr {[sta::worst_slack_scene $found min] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $found min] * 1e9}]]
}

set summary [open $report_dir/route_summary.rpt w]
puts $summary [format "%-10s %9s %10s %9s %10s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]

#------------------------------------------------------------------------------
# Global route
#------------------------------------------------------------------------------

file delete -force $report_dir/route_congestion.rpt
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# The router writes the congestion report only where an edge overflows
set overflow_count 0
if {[file exists $report_dir/route_congestion.rpt]} {
    set handle [open $report_dir/route_congestion.rpt]
    set overflow_count [regexp -all -line {^violation type} [read $handle]]
    close $handle
}

puts $summary "global route"
foreach scene {func_slow func_fast scan_slow scan_fast} {
    puts $summary [scene_line $scene]
}

#------------------------------------------------------------------------------
# Repair on global routes
#------------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

puts $summary "global route, repaired"
foreach scene {func_slow func_fast scan_slow scan_fast} {
    puts $summary [scene_line $scene]
}

#------------------------------------------------------------------------------
# Antennas
#------------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $report_dir/route_antenna_global.rpt

#------------------------------------------------------------------------------
# Detailed route
#------------------------------------------------------------------------------

# The time limit stops a route that does not close, with its violations left
detailed_route \
    -output_drc         $report_dir/route_drc.rpt \
    -droute_end_iter    $route_end_iteration \
    -droute_time_limit  $route_time_limit \
    -verbose            1
set antenna_count [check_antennas -report_file $report_dir/route_antenna.rpt]

set handle [open $report_dir/route_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $handle]]
close $handle

#------------------------------------------------------------------------------
# Checkpoint
#------------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db      $build_dir/route.odb
write_def     $build_dir/route.def
write_verilog $build_dir/route.v
write_verilog -include_pwr_gnd $build_dir/route.pg.v

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules -for_timing
puts $summary "detailed route, extracted"
foreach scene {func_slow func_fast scan_slow scan_fast} {
    puts $summary [scene_line $scene]
    report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded \
        > $report_dir/route_setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded \
        > $report_dir/route_hold_$scene.rpt
}
puts $summary [format "%-22s %10d" "overflow edges" $overflow_count]
puts $summary [format "%-22s %10d" "antenna violations" $antenna_count]
puts $summary [format "%-22s %10d" "router violations" $drc_count]
close $summary

report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_drv.rpt
report_design_area > $report_dir/route_area.rpt
