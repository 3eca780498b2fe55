#==============================================================================
# pdn.tcl  Core ring, straps, rails and macro grids
#==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $build_dir/floorplan.odb

#------------------------------------------------------------------------------
# Global connections
#------------------------------------------------------------------------------

# Cells
add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground

# Pads
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground

# Macros
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground

# Bond pads of the supply pads, which touch the supply pins of their pad and
# would read as shorts on no net
add_global_connection -net VDD   -inst_pattern {^IO_BOND_u_vdd_.*}   -pin_pattern {^pad$} -power
add_global_connection -net VSS   -inst_pattern {^IO_BOND_u_vss_.*}   -pin_pattern {^pad$} -ground
add_global_connection -net IOVDD -inst_pattern {^IO_BOND_u_iovdd_.*} -pin_pattern {^pad$} -power
add_global_connection -net IOVSS -inst_pattern {^IO_BOND_u_iovss_.*} -pin_pattern {^pad$} -ground

global_connect
connect_by_abutment

#------------------------------------------------------------------------------
# Core grid
#------------------------------------------------------------------------------

set_voltage_domain -name Core -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains Core -pins [list $grid_layer_vertical $grid_layer_across]

add_pdn_ring -grid core_grid \
    -layers       [list $grid_layer_across $grid_layer_vertical] \
    -widths       $ring_width \
    -spacings     $ring_spacing \
    -core_offsets $ring_core_offset

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer $grid_layer_vertical \
    -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer $grid_layer_across \
    -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring

add_pdn_connect -grid core_grid -layers [list Metal1 $grid_layer_vertical]
add_pdn_connect -grid core_grid -layers [list $grid_layer_vertical $grid_layer_across]

#------------------------------------------------------------------------------
# Macro grids
#------------------------------------------------------------------------------

# Metal5 straps cross the macros' Metal4 supply pins and rise to the core straps
define_pdn_grid -name sram_grid -macro -cells [list $sram_cell] -voltage_domains Core -grid_over_boundary

add_pdn_stripe -grid sram_grid -layer Metal5 \
    -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset

add_pdn_connect -grid sram_grid -layers [list Metal4 Metal5]
add_pdn_connect -grid sram_grid -layers [list Metal5 $grid_layer_vertical]

pdngen

#------------------------------------------------------------------------------
# Pad feeds
#------------------------------------------------------------------------------

# The ring's own pad connection reaches only the side pads' TopMetal2 vdd pins,
# so each core supply pad gets a strap of its own. VDD runs on TopMetal2 into the
# outer ring, VSS on TopMetal1 across it into the inner ring with TopVia2 cuts.
set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set dbu      [$block getDefUnits]
set cut_via  [$tech findVia TopVia2EWNS]
set cut_step [expr {round(2.5 * $dbu)}]
set keep_gap [expr {round(5.0 * $dbu)}]

proc pin_boxes {inst pin layer} {
    set boxes {}
    set transform [$inst getTransform]
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $layer} {
                continue
            }
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

proc net_boxes {net layer kind} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} {
                continue
            }
            if {$kind ne "" && [$sbox getWireShapeType] ne $kind} {
                continue
            }
            lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    return $boxes
}

# Box of a list nearest in y to a reference box
proc nearest_box {boxes reference} {
    set centre [expr {([lindex $reference 1] + [lindex $reference 3]) / 2.0}]
    set best {}
    foreach box $boxes {
        set distance [expr {abs(([lindex $box 1] + [lindex $box 3]) / 2.0 - $centre)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $box
            set best_distance $distance
        }
    }
    return $best
}

# Widest stretch of [low, high] clear of the given boxes by keep_gap
proc clear_span {low high boxes} {
    set spans [list [list $low $high]]
    foreach box $boxes {
        set cut_low  [expr {[lindex $box 0] - $::keep_gap}]
        set cut_high [expr {[lindex $box 2] + $::keep_gap}]
        set next {}
        foreach span $spans {
            lassign $span a b
            if {$cut_high <= $a || $cut_low >= $b} {
                lappend next $span
                continue
            }
            if {$cut_low > $a} {
                lappend next [list $a $cut_low]
            }
            if {$cut_high < $b} {
                lappend next [list $cut_high $b]
            }
        }
        set spans $next
    }
    set best {}
    foreach span $spans {
        if {$best eq "" || [lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
            set best $span
        }
    }
    return $best
}

proc feed_pad {inst} {
    set net_name [expr {[string match u_vdd_* [$inst getName]] ? "VDD" : "VSS"}]
    set net      [$::block findNet $net_name]
    set layer    [expr {$net_name eq "VDD" ? $::grid_layer_across : $::grid_layer_vertical}]
    set pin      [string tolower $net_name]
    set pad_box  [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
    set ring     [nearest_box [net_boxes $net $::grid_layer_across RING] $pad_box]
    set contact  [nearest_box [pin_boxes $inst $pin $layer] $ring]
    set low_y    [expr {min([lindex $ring 1], [lindex $contact 1])}]
    set high_y   [expr {max([lindex $ring 3], [lindex $contact 3])}]

    if {$net_name eq "VDD"} {
        set span [list [lindex $contact 0] [lindex $contact 2]]
    } else {
        set other {}
        foreach box [net_boxes [$::block findNet VDD] $layer ""] {
            if {[lindex $box 3] > $low_y && [lindex $box 1] < $high_y} {
                lappend other $box
            }
        }
        set span [clear_span [expr {[lindex $contact 0] + $::keep_gap}] [expr {[lindex $contact 2] - $::keep_gap}] $other]
    }
    lassign $span low_x high_x
    if {$span eq "" || $high_x - $low_x < 10 * $::dbu} {
        error "no room for the feed of [$inst getName]"
    }

    # Straps of the grid that cross the ring here have their own cuts
    set straps {}
    foreach box [net_boxes $net $layer ""] {
        if {[lindex $box 3] > [lindex $ring 1] && [lindex $box 1] < [lindex $ring 3]} {
            lappend straps $box
        }
    }

    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire [$::tech findLayer $layer] $low_x $low_y $high_x $high_y STRIPE
    set cuts 0
    if {$net_name eq "VSS"} {
        set inset [expr {round(1.5 * $::dbu)}]
        for {set x [expr {$low_x + $inset}]} {$x <= $high_x - $inset} {incr x $::cut_step} {
            set crossed 0
            foreach box $straps {
                if {$x > [lindex $box 0] - $::keep_gap && $x < [lindex $box 2] + $::keep_gap} {
                    set crossed 1
                }
            }
            if {$crossed} {
                continue
            }
            for {set y [expr {[lindex $ring 1] + $inset}]} {$y <= [lindex $ring 3] - $inset} {incr y $::cut_step} {
                odb::dbSBox_create $swire $::cut_via $x $y STRIPE
                incr cuts
            }
        }
    }
    puts [format "Pdn: feed %-9s %s on %s, %.1f um wide, %d cuts" \
        [$inst getName] $net_name $layer [expr {($high_x - $low_x) / double($::dbu)}] $cuts]
}

foreach side {north south} {
    foreach name $pads($side) {
        if {[string match u_v* $name]} {
            feed_pad [$block findInst $name]
        }
    }
}

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning -error_file $report_dir/pdn_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $report_dir/pdn_vss.rpt

#------------------------------------------------------------------------------
# Checkpoint
#------------------------------------------------------------------------------

write_db  $build_dir/pdn.odb
write_def $build_dir/pdn.def
