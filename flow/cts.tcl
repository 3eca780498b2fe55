#==============================================================================
# cts.tcl  Clock trees, output hold delay and timing repair
#==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach lib $lib_files($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db  $build_dir/place.odb
read_sdc -mode func $sdc_file
foreach corner $timing_corners {
    define_scene func_$corner -mode func -liberty $lib_files($corner)
}
source $rc_script
if {$tool_hooks ne ""} {
    source $tool_hooks
}

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------

# Functional constraints only, with test_mode low. The macros' A_CLK pins are
# sinks of core_clk like every register, so the tree balances them against the
# read-data registers beside their pins.
clock_tree_synthesis \
    -sink_clustering_size $cts_cluster_size \
    -max_skew             $cts_max_skew

# Port budgets and clock latency follow the tree from here on
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode scan $scan_sdc
foreach corner $timing_corners {
    define_scene scan_$corner -mode scan -liberty $lib_files($corner)
}
estimate_parasitics -placement

# The 125 MHz grade: the track outputs and trk_clk on one branch, and each
# bank's read-data registers on a delayed branch of their own
if {$grade ne ""} {
    source [file join $flow_dir track_clock.tcl]
    source [file join $flow_dir read_delay.tcl]
}

#------------------------------------------------------------------------------
# Output hold delay
#------------------------------------------------------------------------------

# Delay cells go between each output register and its pad until the path
# from Q to the pad input takes output_delay_min at the fast corner. The
# forwarded clock and the ring's next device see the pads with no margin
# otherwise, and the cells are kept from later repairs.
proc output_path_delay {port} {
    set path [lindex [find_timing_paths -scenes func_fast -path_delay min -to $port] 0]
    set points [get_property $path points]
    set start  [get_property [lindex $points 0] arrival]
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin lib_pin_name] eq "c2p"} {
            return [expr {[get_property $point arrival] - $start}]
        }
    }
    error "no pad input on the path to [get_full_name $port]"
}

# In the 125 MHz grade a track output takes delay only while its hold at the
# fast corner is short of track_hold_margin, since each cell also costs setup
# against trk_clk
proc output_needs_delay {port} {
    if {$::grade ne "" && [lsearch -exact $::track_clock_ports [get_full_name $port]] >= 0} {
        set path [lindex [find_timing_paths -scenes func_fast -path_delay min -to $port] 0]
        return [expr {[get_property $path slack] < $::track_hold_margin}]
    }
    return [expr {[output_path_delay $port] < $::output_delay_min}]
}

set delay_cells {}
foreach port [get_ports $output_ports] {
    set name [get_full_name $port]
    set pad  [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]]
    set c2p  [get_pins -of_objects $pad -filter "lib_pin_name == c2p"]
    for {set count 0} {[output_needs_delay $port]} {incr count} {
        if {$count == 4} {
            error "no room for the output delay of $name"
        }
        set cell [insert_buffer -buffer_cell $output_delay_cell -load_pins $c2p \
            -buffer_name output_delay -net_name output_delay]
        lappend delay_cells $cell
        estimate_parasitics -placement
    }
    # Grade: the last cell on a track takes the smallest delay that still holds
    if {$grade ne "" && $count > 0 && [lsearch -exact $track_clock_ports $name] >= 0} {
        set last [[ord::get_db_block] findInst [get_full_name [lindex $delay_cells end]]]
        foreach master [concat $track_trim_cells $output_delay_cell] {
            $last swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            if {![output_needs_delay $port]} {
                break
            }
        }
    }
    set hold [get_property [lindex [find_timing_paths -scenes func_fast -path_delay min -to $port] 0] slack]
    puts [format "Cts: output delay %-14s %d cells, %.3f ns at fast, hold %.3f ns at fast, last %s" $name $count \
        [output_path_delay $port] $hold [expr {$count > 0 ? [get_property [lindex $delay_cells end] ref_name] : "-"}]]
}
detailed_placement
set_dont_touch $delay_cells

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -case_ports
detailed_placement
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Checkpoint
#------------------------------------------------------------------------------

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def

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

set summary [open $report_dir/cts_summary.rpt w]
puts $summary [format "%-10s %9s %10s %9s %10s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach scene {func_slow func_fast scan_slow scan_fast} {
    set line [scene_line $scene]
    puts $summary $line
    puts "Cts: $line"
    report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded \
        > $report_dir/cts_setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded \
        > $report_dir/cts_hold_$scene.rpt
}

# Output registers to their pads
puts $summary ""
puts $summary [format "%-14s %12s %12s %12s" port "delay fast" "hold slow" "hold fast"]
foreach port [get_ports $output_ports] {
    set slack {}
    foreach scene {func_slow func_fast} {
        set path [lindex [find_timing_paths -scenes $scene -path_delay min -to $port] 0]
        lappend slack [get_property $path slack]
    }
    puts $summary [format "%-14s %12.3f %12.3f %12.3f" [get_full_name $port] [output_path_delay $port] {*}$slack]
}

# Macro clocks against their read-data registers: late arrival at the slow
# corner, early arrival at the fast one
puts $summary ""
puts $summary [format "%-5s %10s %10s %10s %10s %10s %10s" bank \
    "A_CLK slow" "read min" "read max" "A_CLK fast" "read min" "read max"]
foreach macro [lsort [get_cells -filter "ref_name == $sram_cell" *]] {
    regexp {u_bank_(\d+)} [get_full_name $macro] -> bank
    set macro_pin [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"]
    set line [format "%-5s" $bank]
    foreach property {arrival_max_rise arrival_min_rise} {
        set arrivals {}
        foreach pin [get_pins u_core.u_xbar.g_bank\[$bank\].read_data_q*/CLK] {
            lappend arrivals [get_property $pin $property]
        }
        append line [format " %10.3f %10.3f %10.3f" [get_property $macro_pin $property] \
            [::tcl::mathfunc::min {*}$arrivals] [::tcl::mathfunc::max {*}$arrivals]]
    }
    puts $summary $line
}
# scan_en tree from its pad
set block    [ord::get_db_block]
set buffers  0
set fanout   0
set loads    0
set pending  {}
foreach inst [$block getInsts] {
    set pad_pin [$inst findITerm pad]
    if {[$inst findITerm p2c] ne "NULL" && [$pad_pin getNet] ne "NULL" && [[$pad_pin getNet] getName] eq "scan_en"} {
        lappend pending [[$inst findITerm p2c] getNet]
    }
}
while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks   0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr sinks
        set inst [$iterm getInst]
        if {[regexp {_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        } else {
            incr loads
        }
    }
    set fanout [expr {max($fanout, $sinks)}]
}
puts $summary ""
puts $summary [format "%-22s %6d loads, %d buffers and inverters, fanout %d at most" "scan_en tree" $loads $buffers $fanout]
close $summary

report_clock_skew        > $report_dir/cts_skew.rpt
report_clock_latency    >> $report_dir/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_drv.rpt

# The 125 MHz grade's track lag and reset trees
if {$grade ne ""} {
    source [file join $flow_dir grade_reports.tcl]
    grade_report cts
}
