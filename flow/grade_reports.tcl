#==============================================================================
# grade_reports.tcl  The 125 MHz grade's clock and reset reports
#==============================================================================

# Each track's lag behind trk_clk must stay within 0.05 to 3.7 ns, which is
# what the 4.0 ns output delay and the clock uncertainties leave of the 8.0 ns
# period. Slow reads late data against an early clock, fast the reverse, with
# the common clock path credited.
proc track_lag_report {handle} {
    set period [get_property [get_clocks core_clk] period]
    puts $handle [format "%-14s %10s %10s %10s %10s" port "lag slow" "lag fast" "setup" "hold"]
    foreach port $::track_clock_ports {
        set setup [get_property [lindex [find_timing_paths -scenes func_slow -path_delay max -to [get_ports $port]] 0] slack]
        set hold  [get_property [lindex [find_timing_paths -scenes func_fast -path_delay min -to [get_ports $port]] 0] slack]
        set lag_slow [expr {$period - 4.0 - 0.3 - $setup}]
        set lag_fast [expr {0.05 + $hold}]
        puts $handle [format "%-14s %10.3f %10.3f %10.3f %10.3f" $port $lag_slow $lag_fast $setup $hold]
    }
}

# Reset tree of each synchronizer
proc reset_tree_report {handle} {
    set block [ord::get_db_block]
    puts $handle [format "%-28s %7s %8s %14s" "reset net" loads buffers "longest chain"]
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp $::reset_tree_pattern [$inst getName]]} {
            continue
        }
        set root    [[$inst findITerm X] getNet]
        set pending [list [list $root 0]]
        set loads   0
        set buffers 0
        set longest 0
        while {[llength $pending] > 0} {
            lassign [lindex $pending 0] net depth
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[regexp {_(buf|inv|dlygate)} [[$load getMaster] getName]]} {
                    incr buffers
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [list [$output getNet] [expr {$depth + 1}]]
                        }
                    }
                } else {
                    incr loads
                    set longest [expr {max($longest, $depth)}]
                }
            }
        }
        puts $handle [format "%-28s %7d %8d %14d" [$inst getName] $loads $buffers $longest]
        incr found
    }
    if {$found == 0} {
        error "no reset synchronizer matches $::reset_tree_pattern"
    }
    foreach check {recovery removal} type {max min} scene {func_slow func_fast} {
        set path [lindex [find_timing_paths -scenes $scene -path_delay $type -to [all_registers -async_pins]] 0]
        if {$path eq ""} {
            puts $handle "worst $check $scene: no path"
        } else {
            puts $handle [format "worst %-8s %-10s %8.3f ns  %s" $check $scene [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}

# Release 2.1: clock gating setup and hold of each register gate at its
# enable pin, at slow and fast
proc gate_check_report {handle} {
    puts $handle [format "%-44s %10s %10s %10s %10s" gate "setup slow" "setup fast" "hold slow" "hold fast"]
    set count 0
    foreach pattern $::register_gate_patterns {
        set gates [lsort [lmap cell [get_cells -quiet $pattern] {get_full_name $cell}]]
        if {[llength $gates] == 0} {
            error "no register clock gate matches $pattern"
        }
        foreach gate $gates {
            set slacks {}
            foreach type {max max min min} scene {func_slow func_fast func_slow func_fast} {
                set path [lindex [find_timing_paths -scenes $scene -path_delay $type -to [get_pins $gate/GATE]] 0]
                if {$path eq ""} {
                    error "$gate: no $type path to its enable at $scene"
                }
                lappend slacks [get_property $path slack]
            }
            puts $handle [format "%-44s %10.3f %10.3f %10.3f %10.3f" $gate {*}$slacks]
            incr count
        }
    }
    puts $handle "register gates: $count"
}

# One report file per stage, once the scenes func_slow and func_fast exist
proc grade_report {stage} {
    set handle [open $::report_dir/${stage}_grade.rpt w]
    puts $handle "# The 125 MHz grade's structure after $stage"
    puts $handle ""
    track_lag_report $handle
    puts $handle ""
    reset_tree_report $handle
    if {$::gating ne ""} {
        puts $handle ""
        gate_check_report $handle
    }
    close $handle
}
