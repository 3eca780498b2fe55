#==============================================================================
# finish.tcl  Filler cells, supply connections and final views
#==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach lib $lib_files($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/eco.odb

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

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

#------------------------------------------------------------------------------
# Filler cells and supplies
#------------------------------------------------------------------------------

# Plain fillers only: the decap cells' Metal1 breaks spacing rule M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

# The router's own check of the filled layout
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set handle [open $report_dir/final_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $handle]]
close $handle
set antenna_count [check_antennas -report_file $report_dir/final_antenna.rpt]
check_power_grid -net VDD -error_file $report_dir/final_grid_vdd.rpt
check_power_grid -net VSS -error_file $report_dir/final_grid_vss.rpt

#------------------------------------------------------------------------------
# Checkpoint
#------------------------------------------------------------------------------

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final.pg.v

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

proc scene_line {scene} {
    set found [sta::find_scene $scene]
    return [format "%-10s %9.3f %10.3f %9.3f %10.3f" $scene \
        [expr {[sta::worst_slack_scene $found max] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $found max] * 1e9}] \
        [expr {[sta::worst_slack_scene $found min] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $found min] * 1e9}]]
}

extract_parasitics -ext_model_file $rcx_rules -for_timing

set summary [open $report_dir/final_summary.rpt w]
puts $summary [format "%-10s %9s %10s %9s %10s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach scene {func_slow func_fast scan_slow scan_fast} {
    puts $summary [scene_line $scene]
    report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded \
        > $report_dir/final_setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded \
        > $report_dir/final_hold_$scene.rpt
}

# Utilization: cells and macros over the core, fillers left out
set core       [$block getCoreArea]
set core_area  [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / ($dbu * $dbu)}]
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
puts $summary ""
puts $summary [format "%-22s %10d" "cells" $cell_count]
puts $summary [format "%-22s %10.0f um2" "cell area" $cell_area]
puts $summary [format "%-22s %10.0f um2" "macro area" $macro_area]
puts $summary [format "%-22s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-22s %10d" "antenna violations" $antenna_count]
puts $summary [format "%-22s %10d" "router violations" $drc_count]
close $summary

report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_drv.rpt

# The 125 MHz grade's track lag and reset trees
if {$grade ne ""} {
    source [file join $flow_dir grade_reports.tcl]
    grade_report final
}
