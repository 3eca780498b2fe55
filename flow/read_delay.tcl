#==============================================================================
# read_delay.tcl  A delayed clock leaf for each bank's read-data registers
#==============================================================================

#------------------------------------------------------------------------------
# Timing of a bank
#------------------------------------------------------------------------------

proc bank_read_clock_pins {bank} {
    return [get_pins u_core.u_xbar.g_bank\[$bank\].read_data_q*/CLK]
}

proc bank_macro {bank} {
    return [get_cells u_core.u_bank_$bank.u_sram]
}

proc path_slack {args} {
    set path [lindex [find_timing_paths {*}$args] 0]
    if {$path eq ""} {
        return ""
    }
    return [get_property $path slack]
}

# The access leg runs from the macro's clock to the read-data registers, and
# the return leg from those registers to the crossbar.
proc bank_legs {bank} {
    set outputs [get_pins -of_objects [bank_macro $bank] -filter "direction == output"]
    set readers [get_cells -of_objects [bank_read_clock_pins $bank]]
    return [list \
        [path_slack -scenes func_slow -path_delay max -through $outputs] \
        [path_slack -scenes func_slow -path_delay max -from $readers] \
        [path_slack -scenes func_fast -path_delay min -through $outputs] \
        [path_slack -scenes func_fast -path_delay min -from $readers]]
}

# Late and early clock arrival
proc bank_clock_arrival {bank} {
    set slow {}
    set fast {}
    foreach pin [bank_read_clock_pins $bank] {
        lappend slow [get_property $pin arrival_max_rise]
        lappend fast [get_property $pin arrival_min_rise]
    }
    return [list [::tcl::mathfunc::max {*}$slow] [::tcl::mathfunc::min {*}$fast]]
}

#------------------------------------------------------------------------------
# Delayed branch
#------------------------------------------------------------------------------

proc read_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc read_box_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Emptied buffers removed up the tree
proc read_remove_empty {nets} {
    set removed   0
    set destroyed {}
    foreach net [lsort -unique $nets] {
        while {$net ne "NULL" && [lsearch -exact $destroyed $net] < 0} {
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            set driver [read_driver $net]
            if {$loads > 0 || $driver eq "NULL"} {
                break
            }
            set inst  [$driver getInst]
            if {[$inst findITerm A] eq "NULL"} {
                break
            }
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            lappend destroyed $net
            incr removed
            set net $input
        }
    }
    return [list $removed $destroyed]
}

# The branch goes in after the tree is built, so that the tree cannot balance
# the delay away. Its buffers after the delay cells keep the clock pins' slew
# within bounds.
proc read_branch {bank} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set macro  [$block findInst [get_full_name [bank_macro $bank]]]
    set gate   [read_gate $bank]
    set a_net  [[$macro findITerm A_CLK] getNet]
    set a_leaf [[read_driver $a_net] getInst]
    set source [[$a_leaf findITerm A] getNet]

    # List the nets that may feed the branch before any tree buffer goes,
    # since the walk up the tree passes through those buffers.
    set candidates [list $source $a_net]
    set net $source
    for {set level 0} {$level < 8} {incr level} {
        set driver [read_driver $net]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        lappend candidates $net
    }

    set sinks {}
    set old_nets {}
    foreach pin [bank_read_clock_pins $bank] {
        set iterm [$block findITerm [get_full_name $pin]]
        lappend old_nets [$iterm getNet]
        lappend sinks [list $iterm {*}[read_box_centre $iterm]]
    }
    set sinks [lsort -integer -index 1 $sinks]

    # Branch buffer and delay cell
    set count [llength $sinks]
    set x 0
    set y 0
    foreach sink $sinks {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set root     [odb::dbInst_create $block [$db findMaster $::read_delay_buffer] read_clock_$bank]
    set root_net [odb::dbNet_create $block read_clock_${bank}_net]
    set delay    [odb::dbInst_create $block [$db findMaster [lindex $::read_delay_steps 0 0]] read_delay_${bank}_0]
    set delay_net [odb::dbNet_create $block read_delay_${bank}_0_net]
    foreach net [list $root_net $delay_net] {
        $net setSigType CLOCK
    }
    [$delay findITerm X] connect $delay_net
    [$root findITerm A] connect $delay_net
    [$root findITerm X] connect $root_net
    foreach inst [list $root $delay] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }

    # Leaf buffers by position
    set leaves [expr {($count + $::read_delay_fanout - 1) / $::read_delay_fanout}]
    set cells [list $root]
    for {set index 0} {$index < $leaves} {incr index} {
        set first  [expr {$index * $count / $leaves}]
        set last   [expr {($index + 1) * $count / $leaves - 1}]
        set buffer [odb::dbInst_create $block [$db findMaster $::read_delay_leaf] read_leaf_${bank}_$index]
        set net    [odb::dbNet_create $block read_leaf_${bank}_${index}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $root_net
        [$buffer findITerm X] connect $net
        set leaf_x 0
        set leaf_y 0
        foreach sink [lrange $sinks $first $last] {
            lassign $sink iterm sink_x sink_y
            $iterm disconnect
            $iterm connect $net
            incr leaf_x $sink_x
            incr leaf_y $sink_y
        }
        set share [expr {$last - $first + 1}]
        $buffer setLocation [expr {$leaf_x / $share}] [expr {$leaf_y / $share}]
        $buffer setPlacementStatus PLACED
        lappend cells $buffer
    }
    lassign [read_remove_empty $old_nets] removed removed_nets

    # Feed under the fanout limit
    set tap NULL
    foreach net $candidates {
        if {[lsearch -exact $removed_nets $net] >= 0} {
            continue
        }
        if {[clock_loads $net] < $::cts_cluster_size} {
            set tap $net
            break
        }
    }
    if {$tap eq "NULL"} {
        error "bank $bank: no clock net near A_CLK has room for the delayed branch"
    }
    if {$gate eq "NULL"} {
        [$delay findITerm A] connect $tap
        return [list [list [$delay getName]] [lmap cell $cells {$cell getName}] $leaves $removed [$tap getName]]
    }

    # Gate at the head of the branch. The tree below it has just been
    # emptied but for a scan lockup latch that may close the bank's chain
    # segment; the gate takes the tap and feeds the delay cells.
    set gate_out [$gate findITerm GCLK]
    set gate_in  [$gate findITerm CLK]
    set gate_net [$gate_out getNet]
    if {$gate_net eq "NULL"} {
        set gate_net [odb::dbNet_create $block read_gate_${bank}_net]
        $gate_net setSigType CLOCK
        $gate_out connect $gate_net
    }
    [$delay findITerm A] connect $gate_net

    set feed [$gate_in getNet]
    $gate_in disconnect
    $gate_in connect $tap
    lassign [read_remove_empty [list $feed]] gate_removed
    incr removed $gate_removed
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend cells $gate
    return [list [list [$delay getName]] [lmap cell $cells {$cell getName}] $leaves $removed [$tap getName]]
}

# Release 2.1: the bank's read-data gate, found by name
proc read_gate {bank} {
    if {$::gating eq ""} {
        return NULL
    }
    set cells [get_cells -quiet [format $::read_gate_pattern $bank]]
    if {[llength $cells] != 1} {
        error "bank $bank: no read-data clock gate matches [format $::read_gate_pattern $bank]"
    }
    return [[ord::get_db_block] findInst [get_full_name $cells]]
}

# First cell other than a buffer or delay cell behind a clock pin
proc clock_head {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [read_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm A] eq "NULL" || ![regexp {_(buf|dlygate)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Delay chain resized to a step
proc read_delay_step {bank delays step} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    while {[llength $delays] > [llength $step]} {
        # Farthest cell removed
        set inst   [$block findInst [lindex $delays end]]
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set delays [lrange $delays 0 end-1]
    }
    while {[llength $delays] < [llength $step]} {
        set load [get_pins [lindex $delays end]/A]
        set name read_delay_${bank}_[llength $delays]
        set cell [insert_buffer -buffer_cell [lindex $step [llength $delays]] -load_pins $load \
            -buffer_name $name -net_name ${name}_net]
        [[[$block findInst [get_full_name $cell]] findITerm X] getNet] setSigType CLOCK
        lappend delays [get_full_name $cell]
    }
    foreach name $delays master $step {
        [$block findInst $name] swapMaster [$db findMaster $master]
    }
    estimate_parasitics -placement
    return $delays
}

#------------------------------------------------------------------------------
# Banks
#------------------------------------------------------------------------------

# The macro's access time at the slow corner does not fit in 8.0 ns
# (specification 19.4), so each bank's read-data registers take a later clock.
set read_delay_record {}
set read_delay_cells  {}

for {set bank 0} {$bank < $read_delay_banks} {incr bank} {
    lassign [bank_legs $bank] access return access_hold return_hold
    lassign [bank_clock_arrival $bank] before_slow before_fast

    lassign [read_branch $bank] delays buffers leaves removed source
    estimate_parasitics -placement

    # Take the shortest step that brings the access leg to read_delay_target.
    # Where the return leg would then fall below read_return_floor, the step
    # before it stands.
    set chosen ""
    foreach step $read_delay_steps {
        set delays [read_delay_step $bank $delays $step]
        lassign [bank_legs $bank] step_access step_return
        if {$step_access eq "" || $step_return eq ""} {
            error "bank $bank: no access or return path is timed"
        }
        if {$chosen ne "" && $step_return < $read_return_floor} {
            set delays [read_delay_step $bank $delays $chosen]
            break
        }
        set chosen $step
        if {$step_access >= $read_delay_target} {
            break
        }
    }

    # Record of the bank
    lassign [bank_legs $bank] after_access after_return after_access_hold after_return_hold
    lassign [bank_clock_arrival $bank] after_slow after_fast
    set record [list $bank $leaves [join [string map {sg13g2_ {}} $chosen] +] \
        [expr {$after_slow - $before_slow}] [expr {$after_fast - $before_fast}] \
        $access $after_access $return $after_return $after_access_hold $after_return_hold]
    lappend read_delay_record $record
    lappend read_delay_cells {*}$buffers {*}$delays
    puts [format "Read delay: bank %d, %d leaves from %s, %d tree buffers left empty removed, %s, %.3f ns later at slow, %.3f at fast; access %.3f to %.3f, return %.3f to %.3f ns" \
        $bank $leaves $source $removed [lindex $record 2] [lindex $record 3] [lindex $record 4] \
        $access $after_access $return $after_return]
}

# Release 2.1: every read-data register must have its bank's gate at the
# head of its clock path
if {$gating ne ""} {
    set block [ord::get_db_block]
    for {set bank 0} {$bank < $read_delay_banks} {incr bank} {
        set gate [[read_gate $bank] getName]
        foreach pin [bank_read_clock_pins $bank] {
            set head [clock_head [$block findITerm [get_full_name $pin]]]
            if {$head ne $gate} {
                error "bank $bank: [get_full_name $pin] is clocked from '$head', not from $gate"
            }
        }
    }
    puts "Read delay: every read-data register has its bank's gate at the head of its clock path"
}

# Legalized and kept from repair
detailed_placement
set_dont_touch [get_cells $read_delay_cells]
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set handle [open $report_dir/cts_read_delay.rpt w]
puts $handle "# Each bank's read-data registers: delay chosen, clock moved, legs before and after (ns)"
puts $handle [format "%-5s %6s %-28s %9s %9s %9s %9s %9s %9s %9s %9s" bank leaves "delay cells" \
    "slow" "fast" "access" "after" "return" "after" "hold in" "hold out"]
foreach record $read_delay_record {
    lassign $record bank leaves cell slow fast access after_access return after_return hold_in hold_out
    puts $handle [format "%-5s %6d %-28s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $bank $leaves $cell \
        $slow $fast $access $after_access $return $after_return $hold_in $hold_out]
}
close $handle
