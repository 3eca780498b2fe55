#==============================================================================
# eco.tcl  Hold repair on the extracted, routed layout
#==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach lib $lib_files($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/route.odb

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

set block [ord::get_db_block]

proc scene_line {scene} {
    set found [sta::find_scene $scene]
    return [format "%-10s %9.3f %10.3f %9.3f %10.3f" $scene \
        [expr {[sta::worst_slack_scene $found max] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $found max] * 1e9}] \
        [expr {[sta::worst_slack_scene $found min] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $found min] * 1e9}]]
}

# Pins and places of each net's cells, to find the nets that the repair touched
proc net_signature {net} {
    set items {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend items "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
        lappend items "port/[$bterm getName]"
    }
    return [lsort $items]
}

set summary [open $report_dir/eco_summary.rpt w]
puts $summary [format "%-10s %9s %10s %9s %10s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]

#------------------------------------------------------------------------------
# Timing of the routed layout
#------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules -for_timing

puts $summary "detailed route, extracted"
foreach scene {func_slow func_fast scan_slow scan_fast} {
    puts $summary [scene_line $scene]
}
report_checks -scenes func_fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    > $report_dir/eco_hold_before.rpt

set signature [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set signature [$net getName] [net_signature $net]
    }
}
set cells_before [llength [$block getInsts]]

#------------------------------------------------------------------------------
# Hold repair
#------------------------------------------------------------------------------

# Repair reads the extraction of the routed wires. Sign-off's own extraction
# reads about 0.01 ns less hold slack at fast, hence the wider ECO margin.
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose

# Nets whose pins were added, removed or moved lose their wires
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $signature $name] || [dict get $signature $name] ne [net_signature $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
global_route -end_incremental

#------------------------------------------------------------------------------
# Detailed route of the touched nets
#------------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_route \
    -output_drc         $report_dir/eco_drc.rpt \
    -droute_end_iter    $route_end_iteration \
    -droute_time_limit  $route_time_limit \
    -verbose            1
set antenna_count [check_antennas -report_file $report_dir/eco_antenna.rpt]

set handle [open $report_dir/eco_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $handle]]
close $handle

#------------------------------------------------------------------------------
# Checkpoint
#------------------------------------------------------------------------------

write_db      $build_dir/eco.odb
write_def     $build_dir/eco.def

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules -for_timing
puts $summary "hold repair, routed and extracted"
foreach scene {func_slow func_fast scan_slow scan_fast} {
    puts $summary [scene_line $scene]
}
report_checks -scenes func_fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    > $report_dir/eco_hold_after.rpt

puts $summary [format "%-22s %10d" "cells added" [expr {[llength [$block getInsts]] - $cells_before}]]
puts $summary [format "%-22s %10d" "nets rerouted" $touched]
puts $summary [format "%-22s %10d" "antenna violations" $antenna_count]
puts $summary [format "%-22s %10d" "router violations" $drc_count]
close $summary
