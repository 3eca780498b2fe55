#==============================================================================
# stitch.tcl  Scan chains stitched by location with lockups
#==============================================================================

# Sourced by place.tcl after the first global placement.

set block         [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster $lockup_cell]
set tie_master    [[ord::get_db] findMaster $tie_high_cell]

#------------------------------------------------------------------------------
# Ports
#------------------------------------------------------------------------------

set pad_core_net [dict create]
set pad_y        [dict create]
foreach inst [$block getInsts] {
    if {![string match PAD* [[$inst getMaster] getType]]} {
        continue
    }
    set pad_pin [$inst findITerm pad]
    if {$pad_pin eq "NULL" || [$pad_pin getNet] eq "NULL"} {
        continue
    }
    foreach pin {p2c c2p} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set pad_core_net [[$pad_pin getNet] getName] [$iterm getNet]
            dict set pad_y [[$pad_pin getNet] getName] [lindex [$inst getLocation] 1]
        }
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The register behind a pad, through buffers
proc driver_flop {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        if {[$driver findITerm SCD] ne "NULL"} {
            return $driver
        }
        if {![string match *_buf_* [[$driver getMaster] getName]]} {
            return NULL
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

#------------------------------------------------------------------------------
# Clock branches
#------------------------------------------------------------------------------

# A branch is the first gate, mux or pad behind a register's clock pin,
# reached through buffers, with the count of inverters on the way.
set branch_of_net [dict create]
proc clock_branch {net} {
    if {[dict exists $::branch_of_net $net]} {
        return [dict get $::branch_of_net $net]
    }
    set start    $net
    set inverted 0
    set label    open
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set label "port:[$net getName]"
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match PAD* [[$driver getMaster] getType]]} {
            set label "pad:[[[$driver findITerm pad] getNet] getName]"
            break
        }
        if {[string match *_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match *_buf_* $master] && ![string match *_dlygate* $master]} {
            set label "[string range $master 7 end]:[$driver getName]"
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    set branch "$label/$inverted"
    dict set ::branch_of_net $start $branch
    return $branch
}

# In the 125 MHz grade each bank's read-data registers get a delayed clock
# leaf after the tree is built (cts.tcl). Stitching comes first, so those
# leaves are given here: each bank's registers are a clock branch of their own.
proc delayed_bank {inst} {
    if {$::grade ne "" && [regexp $::read_delay_pattern [$inst getName] -> bank]} {
        return $bank
    }
    return ""
}

proc flop_branch {inst} {
    set bank [delayed_bank $inst]
    if {$bank ne ""} {
        return "delayed:bank_$bank/0"
    }
    return [clock_branch [[$inst findITerm CLK] getNet]]
}

#------------------------------------------------------------------------------
# Chain ends
#------------------------------------------------------------------------------

set chain_end [dict create]
set chain_in  [dict create]
set end_flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flop [driver_flop [dict get $pad_core_net "trk_data\[$chain\]"]]
    if {$flop eq "NULL"} {
        error "no track output register drives trk_data\[$chain\]"
    }
    dict set chain_end $chain $flop
    dict set chain_in  $chain [dict get $pad_core_net "in_data\[$chain\]"]
    lappend end_flops $flop
}

#------------------------------------------------------------------------------
# Chain members
#------------------------------------------------------------------------------

# Registers are dealt out in bands of equal count from south to north, and the
# band of each chain is the rank of its input pad among the input pads.
set pool {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_cell || [lsearch -exact $end_flops $inst] >= 0} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend pool [list $inst $x $y]
}
set pool [lsort -integer -index 2 $pool]

# Grade: each delayed bank is one segment of one chain, so it leaves the
# pool. It joins the band that its mean height falls in, and that band takes
# as many fewer other registers, so every chain keeps its share.
set total       [llength $pool]
set bank_items  [dict create]
set bank_rank   [dict create]
if {$grade ne ""} {
    set heights {}
    set kept {}
    foreach item $pool {
        set bank [delayed_bank [lindex $item 0]]
        if {$bank eq ""} {
            lappend kept $item
        } else {
            dict lappend bank_items $bank $item
        }
        lappend heights [lindex $item 2]
    }
    set pool $kept
    dict for {bank items} $bank_items {
        set sum 0
        foreach item $items {
            incr sum [lindex $item 2]
        }
        set mean  [expr {$sum / [llength $items]}]
        set below 0
        foreach height $heights {
            if {$height < $mean} {
                incr below
            }
        }
        dict set bank_rank $bank [expr {min($chain_count - 1, $below * $chain_count / $total)}]
    }
}

set chain_by_rank {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chain_by_rank [list $chain [dict get $pad_y "in_data\[$chain\]"]]
}
set chain_by_rank [lsort -integer -index 1 $chain_by_rank]

# Manhattan distance between two pool items {inst x y}
proc hop {from to} {
    return [expr {abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}]
}

set first 0
for {set rank 0} {$rank < $chain_count} {incr rank} {
    set chain  [lindex $chain_by_rank $rank 0]
    set share  [expr {($rank + 1) * $total / $chain_count - $rank * $total / $chain_count}]
    set banks  {}
    dict for {bank bank_of} $bank_rank {
        if {$bank_of == $rank} {
            lappend banks $bank
            incr share [expr {-[llength [dict get $bank_items $bank]]}]
        }
    }
    set last [expr {$first + $share - 1}]

    # West to east by branch, so that each branch change costs one lockup
    set groups [dict create]
    foreach item [lrange $pool $first $last] {
        set inst [lindex $item 0]
        dict lappend groups [flop_branch $inst] $item
    }
    set order {}
    dict for {branch items} $groups {
        set sum 0
        foreach item $items {
            incr sum [lindex $item 1]
        }
        lappend order [list $branch [expr {$sum / double([llength $items])}]]
    }
    set order [lsort -real -index 1 $order]
    foreach bank $banks {
        lappend order [list delayed:bank_$bank 0]
        dict set groups delayed:bank_$bank [dict get $bank_items $bank]
    }
    set first [expr {$last + 1}]

    set members {}
    set segments {}
    foreach entry $order {
        set items [lsort -integer -index 1 [dict get $groups [lindex $entry 0]]]
        if {[string match delayed:* [lindex $entry 0]]} {
            lappend segments $items
            continue
        }
        foreach item $items {
            lappend members $item
        }
    }
    set end_flop [dict get $chain_end $chain]
    lassign [$end_flop getLocation] end_x end_y
    lappend members [list $end_flop $end_x $end_y]

    # Grade: each delayed bank goes in whole where it lengthens the chain
    # least, in either direction, between two registers of the chain and so
    # never at its start or its end. A long hop into or out of a bank runs
    # through a lockup latch, which functional timing sees as a half cycle.
    foreach segment $segments {
        set reversed [lreverse $segment]
        set best ""
        for {set index 1} {$index < [llength $members]} {incr index} {
            set before [lindex $members [expr {$index - 1}]]
            set after  [lindex $members $index]
            set inside [delayed_bank [lindex $before 0]]
            if {($inside ne "" && $inside eq [delayed_bank [lindex $after 0]])
                || [regexp $::sync_first_pattern [[lindex $before 0] getName]]} {
                continue
            }
            foreach candidate [list $segment $reversed] {
                set cost [expr {[hop $before [lindex $candidate 0]] + [hop [lindex $candidate end] $after]
                                - [hop $before $after]}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $index $candidate]
                }
            }
        }
        if {$best eq ""} {
            error "chain $chain has no place for a delayed bank"
        }
        lassign $best cost index candidate
        set members [linsert $members $index {*}$candidate]
    }

    # Grade: a synchronizer's first stage may feed no lockup latch, so one
    # that ends its branch's run moves to the head of that run
    if {$grade ne ""} {
        set moved 1
        while {$moved} {
            set moved 0
            for {set index 0} {$index < [llength $members] - 1} {incr index} {
                set inst [lindex $members $index 0]
                set next [lindex $members [expr {$index + 1}] 0]
                if {![regexp $sync_first_pattern [$inst getName]] || [flop_branch $inst] eq [flop_branch $next]} {
                    continue
                }
                set head $index
                while {$head > 0 && [flop_branch [lindex $members [expr {$head - 1}] 0]] eq [flop_branch $inst]} {
                    incr head -1
                }
                if {$head == $index} {
                    error "chain $chain: [$inst getName] is alone on its clock branch"
                }
                set item    [lindex $members $index]
                set members [linsert [lreplace $members $index $index] $head $item]
                set moved 1
            }
        }
    }
    dict set chain_members $chain [lmap item $members {lindex $item 0}]
}

#------------------------------------------------------------------------------
# Stitch
#------------------------------------------------------------------------------

set tie_net   NULL
set tie_loads 8
set tie_count 0
proc tie_high {group} {
    if {$::tie_loads == 8} {
        # A cell and its net of one name make the netlist illegal Verilog
        set ::tie_net [odb::dbNet_create $::block "scan_lockup_high_$::tie_count"]
        set tie [odb::dbInst_create $::block $::tie_master "u_scan_lockup_tie_$::tie_count"]
        [$tie findITerm L_HI] connect $::tie_net
        if {$group ne "NULL"} {
            $group addInst $tie
        }
        set ::tie_loads 0
        incr ::tie_count
    }
    incr ::tie_loads
    return $::tie_net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::block "[$inst getName]_$pin"]
    }
    return [$iterm getNet]
}

set chain_file [open $scan_chain_file w]
puts $chain_file "# Scan chains after stitching: one header a chain, then its elements from scan in"
set lockups 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members        [dict get $chain_members $chain]
    set previous       [dict get $chain_in $chain]
    set previous_group NULL
    set clock          NULL
    set branch         ""
    set lines    {}
    set latches  0
    set position 0
    foreach flop $members {
        set flop_clock  [[$flop findITerm CLK] getNet]
        set flop_branch [flop_branch $flop]
        if {$branch ne "" && $flop_branch ne $branch} {
            # The latch stays in the region of either flop beside it
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$latches"]
            set group [$flop getGroup]
            if {$group eq "NULL"} {
                set group $previous_group
            }
            if {$group ne "NULL"} {
                $group addInst $latch
            }
            $latch setLocation {*}[$flop getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect $clock
            [$latch findITerm RESET_B] connect [tie_high $group]
            set previous [output_net $latch Q]
            lappend lines "$chain $position lockup [$latch getName]"
            incr latches
        }
        [$flop findITerm SCD] connect $previous
        lappend lines "$chain $position flop [string map {\\ {}} [$flop getName]]"
        incr position
        set previous       [output_net $flop Q]
        set previous_group [$flop getGroup]
        set clock          $flop_clock
        set branch         $flop_branch
    }
    puts $chain_file "chain $chain scan_in in_data\[$chain\] scan_out trk_data\[$chain\] flops $position lockups $latches"
    puts $chain_file [join $lines "\n"]
    incr lockups $latches
    lappend lengths $position
}
close $chain_file

puts "Stitch: $chain_count chains of [::tcl::mathfunc::min {*}$lengths] to [::tcl::mathfunc::max {*}$lengths] flops, $lockups lockups"
puts "Stitch: [llength [lsort -unique [dict values $branch_of_net]]] clock branches"
