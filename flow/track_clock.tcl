#==============================================================================
# track_clock.tcl  One tree level for the track outputs and trk_clk
#==============================================================================

set block [ord::get_db_block]

proc track_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Register behind a pad's c2p pin
proc track_register {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [track_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            return $inst
        }
        if {![regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

proc pad_of_port {port} {
    foreach inst [[ord::get_db_block] getInsts] {
        set pad_pin [$inst findITerm pad]
        if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL" && [[$pad_pin getNet] getName] eq $port} {
            return $inst
        }
    }
    error "no pad on port $port"
}

#------------------------------------------------------------------------------
# Branch
#------------------------------------------------------------------------------

# Track data must reach their pins within 3.7 ns of trk_clk at every corner
# (specification 19.5). Their registers and the trk_clk pad's c2p pin hang at
# equal depth behind equal cells, so that their clocks track over the corners.
set track_sinks {}
foreach port $track_clock_ports {
    set register [track_register [[[pad_of_port $port] findITerm c2p] getNet]]
    if {$register eq "NULL"} {
        error "no register drives the pad of $port"
    }
    lappend track_sinks [$register findITerm CLK]
}
set forward_pin [[pad_of_port trk_clk] findITerm c2p]
lappend track_sinks $forward_pin

# Tree net two levels above trk_strobe
set leaf        [[track_driver [[lindex $track_sinks end-1] getNet]] getInst]
set parent_net  [[$leaf findITerm A] getNet]
set branch      [[track_driver $parent_net] getInst]
set source_net  [[$branch findITerm A] getNet]
set branch_cell [[ord::get_db] findMaster $track_clock_buffer]

# List the nets that may feed the branch before any tree buffer goes, since
# the walk up the tree passes through those buffers.
set candidates [list $source_net $parent_net]
set net $source_net
for {set level 0} {$level < 8} {incr level} {
    set driver [track_driver $net]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend candidates $net
}
set leaf_cell   [[ord::get_db] findMaster $track_clock_buffer]

# Branch buffer
set root [odb::dbInst_create $block $branch_cell track_clock_branch]
set root_net [odb::dbNet_create $block track_clock_branch_net]
$root_net setSigType CLOCK
[$root findITerm X] connect $root_net

# Leaf buffers by height
set old_leaves {}
foreach iterm $track_sinks {
    lappend old_leaves [$iterm getNet]
}
set items {}
foreach iterm $track_sinks {
    set box [$iterm getBBox]
    lappend items [list $iterm [$box xMin] [$box yMin]]
}
set items [lsort -integer -index 2 $items]
set count [llength $items]
set leaves [expr {($count + $track_clock_fanout - 1) / $track_clock_fanout}]
set track_clock_cells [list $root]
for {set index 0} {$index < $leaves} {incr index} {
    set first [expr {$index * $count / $leaves}]
    set last  [expr {($index + 1) * $count / $leaves - 1}]
    set buffer [odb::dbInst_create $block $leaf_cell track_clock_leaf_$index]
    set net    [odb::dbNet_create $block track_clock_leaf_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach item [lrange $items $first $last] {
        lassign $item iterm item_x item_y
        $iterm disconnect
        $iterm connect $net
        incr x $item_x
        incr y $item_y
    }
    set share [expr {$last - $first + 1}]
    $buffer setLocation [expr {$x / $share}] [expr {$y / $share}]
    $buffer setPlacementStatus PLACED
    lappend track_clock_cells $buffer
}

# Branch buffer between its leaves
set x 0
set y 0
foreach buffer [lrange $track_clock_cells 1 end] {
    lassign [$buffer getLocation] leaf_x leaf_y
    incr x $leaf_x
    incr y $leaf_y
}
$root setLocation [expr {$x / $leaves}] [expr {$y / $leaves}]
$root setPlacementStatus PLACED

# Emptied tree buffers removed
set removed   0
set destroyed {}
foreach net [lsort -unique $old_leaves] {
    while {$net ne "NULL" && [lsearch -exact $destroyed $net] < 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set driver [track_driver $net]
        if {$loads > 0 || $driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        lappend destroyed $net
        incr removed
        set net $input
    }
}

# Feed under the fanout limit
set tap NULL
foreach net $candidates {
    if {[lsearch -exact $destroyed $net] >= 0} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads < $cts_cluster_size} {
        set tap $net
        break
    }
}
if {$tap eq "NULL"} {
    error "no clock net above trk_strobe's register has room for the track branch"
}
[$root findITerm A] connect $tap
set source_net $tap

puts [format "Track clock: %d sinks on %d leaves of %s below one %s, fed from %s; %d tree buffers left empty removed" \
    $count $leaves [$leaf_cell getName] [$branch_cell getName] [$source_net getName] $removed]

# Legalized and kept from repair
detailed_placement
set track_clock_sta {}
foreach cell $track_clock_cells {
    lappend track_clock_sta [get_cells [$cell getName]]
}
set_dont_touch $track_clock_sta
estimate_parasitics -placement
