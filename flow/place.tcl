#==============================================================================
# place.tcl  Placement, scan stitching, repair and placed timing
#==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

foreach lib $lib_files($report_corner) {
    read_liberty $lib
}
read_db  $build_dir/scan.odb
read_sdc $sdc_file
source   $rc_script
if {$tool_hooks ne ""} {
    source $tool_hooks
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

#------------------------------------------------------------------------------
# First placement and scan chains
#------------------------------------------------------------------------------

global_placement -density $place_density -random_seed $place_seed
source [file join $flow_dir stitch.tcl]

#------------------------------------------------------------------------------
# Timing-driven placement
#------------------------------------------------------------------------------

# The 125 MHz grade keeps none of the pass's own buffering: its repairs come
# while cells still move, and the trees that they left spanned the die once
# the cells had moved on. Repair below buffers from the final places.
set timing_pass_options {}
if {$grade ne ""} {
    set timing_pass_options $grade_timing_pass_options
}
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed \
    {*}$timing_pass_options

# The regions have put each unit in its column. They go now, because the
# legalizer would push every repair and tree buffer, which joins no group,
# out of them and into the channels. The registers fixed at pins may move again.
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [string match CORE* [[$inst getMaster] getType]]} {
        $inst setPlacementStatus PLACED
    }
}

# The 125 MHz grade plans a buffer tree on each reset net before repair
if {$grade ne ""} {
    source [file join $flow_dir reset_tree.tcl]
}
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Repair and legalization
#------------------------------------------------------------------------------

# scan_en is held by case analysis in the functional constraints, so its net
# is buffered only when case ports are included
repair_design -case_ports
detailed_placement
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Checkpoint
#------------------------------------------------------------------------------

write_db  $build_dir/place.odb
write_def $build_dir/place.def

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt
check_power_grid -net VDD -error_file $report_dir/place_grid_vdd.rpt
check_power_grid -net VSS -error_file $report_dir/place_grid_vss.rpt

set summary [open $report_dir/place_summary.rpt w]
puts $summary [format "%-22s %10.3f ns" "setup WNS" [sta::worst_slack -max]]
puts $summary [format "%-22s %10.3f ns" "setup TNS" [sta::total_negative_slack -max]]
puts $summary [format "%-22s %10.3f ns" "hold WNS" [sta::worst_slack -min]]

# Utilization: cells and macros over the core
set core      [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match CORE* [$master getType]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts $summary [format "%-22s %10.0f um2" "core area" $core_area]
puts $summary [format "%-22s %10.0f um2" "cell area" $cell_area]
puts $summary [format "%-22s %10.0f um2" "macro area" $macro_area]
puts $summary [format "%-22s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# scan_en tree: loads left on the pad's own net
foreach inst [$block getInsts] {
    set core_pin [$inst findITerm p2c]
    if {$core_pin ne "NULL" && [[[$inst findITerm pad] getNet] getName] eq "scan_en"} {
        puts $summary [format "%-22s %10d" "scan_en pad loads" [expr {[llength [[$core_pin getNet] getITerms]] - 1}]]
    }
}
close $summary

#------------------------------------------------------------------------------
# Read path by bank
#------------------------------------------------------------------------------

# Three legs: request registers to the macro's inputs, the macro's clock to
# the read-data registers, and those registers to the crossbar return. The
# distance runs from the farthest A_DOUT pin to the return register.
proc worst_path {args} {
    return [lindex [find_timing_paths -path_delay max {*}$args] 0]
}

proc slack_text {path} {
    if {$path eq ""} {
        return "-"
    }
    return [format "%.3f" [get_property $path slack]]
}

set read_path [open $report_dir/place_read_path.rpt w]
puts $read_path [format "%-5s %-30s %9s %9s %9s %12s" bank macro request macro return "pin to mm"]
set farthest ""
set farthest_distance 0
foreach macro [lsort [get_cells -filter "ref_name == $sram_cell" *]] {
    set name [get_full_name $macro]
    if {![regexp {u_bank_(\d+)} $name -> bank]} {
        continue
    }
    set inputs  [get_pins -of_objects $macro -filter "direction == input"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set readers [get_cells -of_objects [get_fanout -from $outputs -endpoints_only]]
    set request [worst_path -to $inputs]
    set access  [worst_path -through $outputs]
    set return  [worst_path -from $readers]

    set distance 0.0
    set target   NULL
    if {$return ne ""} {
        set target [$block findInst [get_full_name [get_property [get_property $return endpoint] instance]]]
    }
    if {$target ne "NULL"} {
        lassign [$target getLocation] target_x target_y
        foreach iterm [[$block findInst $name] getITerms] {
            if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
                set box [$iterm getBBox]
                set length [expr {(abs([$box xMin] - $target_x) + abs([$box yMin] - $target_y)) / double($dbu) / 1000.0}]
                set distance [expr {max($distance, $length)}]
            }
        }
    }
    if {$distance > $farthest_distance} {
        set farthest $bank
        set farthest_distance $distance
    }
    puts $read_path [format "%-5s %-30s %9s %9s %9s %12.2f" \
        $bank $name [slack_text $request] [slack_text $access] [slack_text $return] $distance]
}
puts $read_path "farthest bank: $farthest"
close $read_path
