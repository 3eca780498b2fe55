#==============================================================================
# reset_tree.tcl  Buffer tree on each reset net, built before timing repair
#==============================================================================

# Sourced by place.tcl in the 125 MHz grade, after timing-driven placement and
# before repair. Buffers that placement may have left on a reset net are
# taken out first, and every load goes back on the net. Each reset net leaves its synchronizer's bypass mux. Its
# loads are split by location into clusters of at most reset_tree_fanout,
# each cluster gets a buffer at its centre, and the buffers are clustered in
# turn until the mux drives no more than reset_tree_fanout of them. Each
# level has a stronger buffer than the one below, since its wires are longer.
# Repair may still size the buffers and add repeaters on long wires, but it
# does not string the long chains that it builds on such nets unaided
# (specification 19.7).

# Items are {iterm x y}. Clusters of at most size, by halving along the
# longer side, each half a whole number of clusters.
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

# Buffers behind the net go, and their loads join the net. Returns the
# number of buffers removed.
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

# Returns {buffers levels}. masters holds the buffer of each level from the
# loads up; the last serves every level above.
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

set reset_trees {}
set reset_muxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $reset_tree_pattern [$inst getName]]} {
        lappend reset_muxes $inst
    }
}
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
