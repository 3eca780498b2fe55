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

set chain_by_rank {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chain_by_rank [list $chain [dict get $pad_y "in_data\[$chain\]"]]
}
set chain_by_rank [lsort -integer -index 1 $chain_by_rank]

set total [llength $pool]
for {set rank 0} {$rank < $chain_count} {incr rank} {
    set chain [lindex $chain_by_rank $rank 0]
    set first [expr {$rank * $total / $chain_count}]
    set last  [expr {($rank + 1) * $total / $chain_count - 1}]

    # West to east by branch, so that each branch change costs one lockup
    set groups [dict create]
    foreach item [lrange $pool $first $last] {
        set inst [lindex $item 0]
        dict lappend groups [clock_branch [[$inst findITerm CLK] getNet]] $item
    }
    set order {}
    dict for {branch items} $groups {
        set sum 0
        foreach item $items {
            incr sum [lindex $item 1]
        }
        lappend order [list $branch [expr {$sum / double([llength $items])}]]
    }
    set members {}
    foreach entry [lsort -real -index 1 $order] {
        foreach item [lsort -integer -index 1 [dict get $groups [lindex $entry 0]]] {
            lappend members [lindex $item 0]
        }
    }
    lappend members [dict get $chain_end $chain]
    dict set chain_members $chain $members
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
        set flop_branch [clock_branch $flop_clock]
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
