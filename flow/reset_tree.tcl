#==============================================================================
# reset_tree.tcl  Buffer trees on the reset nets before repair
#==============================================================================

#------------------------------------------------------------------------------
# Clusters and trees
#------------------------------------------------------------------------------

# Clusters by halving the longer side
proc reset_clusters {items size} {
    set count [llength $items]
    if {$count <= $size} {
        return [list $items]
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set width  [expr {[::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs]}]
    set height [expr {[::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys]}]
    set index  [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set groups [expr {($count + $size - 1) / $size}]
    set split  [expr {$size * (($groups + 1) / 2)}]
    return [concat [reset_clusters [lrange $sorted 0 [expr {$split - 1}]] $size] \
                   [reset_clusters [lrange $sorted $split end] $size]]
}

proc reset_item {iterm} {
    set box [$iterm getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Placement's buffers taken out
proc flatten_reset_net {net} {
    set removed 0
    set pending [list $net]
    set loads   {}
    set cells   {}
    while {[llength $pending] > 0} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match *_buf_* [[$inst getMaster] getName]]} {
                lappend cells $inst
                lappend pending [[$inst findITerm X] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    foreach iterm $loads {
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    foreach inst $cells {
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    return $removed
}

# Each level takes a stronger buffer than the one below, since its wires are
# longer. The list of masters runs from the loads up, and its last entry
# serves every level above.
proc build_reset_tree {net prefix masters size} {
    set block  [ord::get_db_block]
    set items  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend items [reset_item $iterm]
        }
    }
    set buffers 0
    set level   0
    while {[llength $items] > $size} {
        set next {}
        set index 0
        foreach cluster [reset_clusters $items $size] {
            set name   "${prefix}_${level}_$index"
            set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block "${name}_net"]
            set x 0
            set y 0
            foreach item $cluster {
                lassign $item iterm item_x item_y
                $iterm disconnect
                $iterm connect $output
                incr x $item_x
                incr y $item_y
            }
            set count [llength $cluster]
            $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
            $buffer setPlacementStatus PLACED
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $output
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $net
                    lappend next [list $iterm [expr {$x / $count}] [expr {$y / $count}]]
                }
            }
            incr buffers
            incr index
        }
        set items $next
        incr level
    }
    return [list $buffers $level]
}

#------------------------------------------------------------------------------
# Reset nets
#------------------------------------------------------------------------------

# A tree goes on each reset net before repair, which left to itself strings
# long chains of buffers on such nets (specification 19.7). Repair may still
# size these buffers and add repeaters on long wires.
set reset_trees {}
set reset_muxes {}

# Synchronizers' bypass muxes
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $reset_tree_pattern [$inst getName]]} {
        lappend reset_muxes $inst
    }
}

# Flattened, then rebuilt
foreach inst $reset_muxes {
    set net [[$inst findITerm X] getNet]
    set flattened [flatten_reset_net $net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set unit [lindex [split [$inst getName] .] end-1]
    lassign [build_reset_tree $net "reset_tree_$unit" $reset_tree_buffers $reset_tree_fanout] buffers levels
    lappend reset_trees [list [$net getName] $loads $buffers $levels]
    puts [format "Reset: %-28s %5d loads, %4d buffers in %d levels, %d placement buffers taken out" \
        [$net getName] $loads $buffers $levels $flattened]
}
