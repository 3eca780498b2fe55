#==============================================================================
# floorplan.tcl  Die, pad ring, bank stack and placement regions
#==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $pad_lef
read_lef $bond_lef
read_lef $sram_lef
foreach lib $lib_files(slow) {
    read_liberty $lib
}
read_verilog $netlist
link_design $top
read_sdc $sdc_file
source $rc_script

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# Hierarchical name with '.' or '/' between levels
proc hier_name {inst} {
    return [string map {. / \\ {}} [$inst getName]]
}

#------------------------------------------------------------------------------
# Synthesis buffers
#------------------------------------------------------------------------------

# Repair buffers each net again by its placed length. The buffers are named,
# because remove_buffers with no names would also take the pads.
set buffers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
    }
}
if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
}
puts "Floorplan: [llength $buffers] synthesis buffers removed"

#------------------------------------------------------------------------------
# Cell area
#------------------------------------------------------------------------------

# Flops are counted at the size of their scan twin, which replaces them next.
set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_area   [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area   0.0
set flop_count  0
set macros      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getType] eq "BLOCK"} {
        lappend macros $inst
    } elseif {[string match CORE* [$master getType]]} {
        if {[lsearch -exact $flop_cells [$master getName]] >= 0} {
            set area $scan_area
            incr flop_count
        }
        set cell_area [expr {$cell_area + $area}]
    }
}

set sram_master [[ord::get_db] findMaster $sram_cell]
set macro_w     [expr {[$sram_master getWidth] / double($dbu)}]
set macro_h     [expr {[$sram_master getHeight] / double($dbu)}]
set macro_area  [expr {[llength $macros] * $macro_w * $macro_h}]

#------------------------------------------------------------------------------
# Die and core
#------------------------------------------------------------------------------

set site_master [$scan_master getSite]
set site_w      [expr {[$site_master getWidth] / double($dbu)}]
set row_h       [expr {[$site_master getHeight] / double($dbu)}]

set stack_h     [expr {4 * $macro_h + 2 * $channel_height + $back_gap + 2 * $macro_halo}]
set die_h       [snap_up [expr {2 * $core_margin + $stack_h}] $die_grid]
set core_h      [expr {$die_h - 2 * $core_margin}]

set bank_col_w  [expr {$macro_w + 2 * $macro_halo}]
set need_area   [expr {$cell_area * $area_growth + $macro_area}]
set core_w_fit  [expr {$need_area / ($core_utilization * $core_h)}]
set die_w       [snap_up [expr {2 * $core_margin + $core_w_fit}] $die_grid]
if {$die_width > 0} {
    set die_w $die_width
}

set core_lx     [snap_up $core_margin $site_w]
set core_ly     [snap_up $core_margin $row_h]
set core_ux     [expr {$core_lx + [snap_down [expr {$die_w - $core_margin - $core_lx}] $site_w]}]
set core_uy     [expr {$core_ly + [snap_down [expr {$die_h - $core_margin - $core_ly}] $row_h]}]
set core_w      [expr {$core_ux - $core_lx}]
set core_h      [expr {$core_uy - $core_ly}]

# Logic columns share what the bank columns leave
set logic_w     [expr {$core_w - 2 * $bank_col_w}]
set share_sum   [expr {$strip_share + $central_share + $track_share}]
set strip_w     [expr {$logic_w * $strip_share / $share_sum}]
set central_w   [expr {$logic_w * $central_share / $share_sum}]
set track_w     [expr {$logic_w * $track_share / $share_sum}]

set west_lx     [snap_down [expr {$core_lx + $strip_w}] $site_w]
set central_lx  [expr {$west_lx + $bank_col_w}]
set east_lx     [snap_up [expr {$central_lx + $central_w}] $site_w]
set track_lx    [expr {$east_lx + $bank_col_w}]

puts [format "Floorplan: bank stack        %8.2f um" $stack_h]
puts [format "Floorplan: die               %8.2f x %8.2f um" $die_w $die_h]
puts [format "Floorplan: core              %8.2f x %8.2f um at (%.2f, %.2f)" $core_w $core_h $core_lx $core_ly]
puts [format "Floorplan: cells             %8.0f um2 (%d flops at scan size), x %.2f growth" $cell_area $flop_count $area_growth]
puts [format "Floorplan: macros            %8.0f um2 (%d)" $macro_area [llength $macros]]
puts [format "Floorplan: utilization       %8.1f %%" [expr {100.0 * $need_area / ($core_w * $core_h)}]]
puts [format "Floorplan: columns           strip %.1f, west %.1f, central %.1f, east %.1f, track %.1f um" \
    [expr {$west_lx - $core_lx}] $bank_col_w [expr {$east_lx - $central_lx}] $bank_col_w [expr {$core_ux - $track_lx}]]
if {$core_w_fit < 2 * $bank_col_w + $share_sum} {
    puts "Floorplan: note, logic columns are narrower than their first figures"
}

initialize_floorplan \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] \
    -site      CoreSite

foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

#------------------------------------------------------------------------------
# Pad ring
#------------------------------------------------------------------------------

# Signal pads by the port on their pad pin, supply pads by name
set pad_insts {}
foreach inst [$block getInsts] {
    if {![string match PAD* [[$inst getMaster] getType]]} {
        continue
    }
    set pad_pin [$inst findITerm pad]
    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
        dict set pad_insts [[$pad_pin getNet] getName] $inst
    } else {
        dict set pad_insts [$inst getName] $inst
    }
}

proc pad_inst {name} {
    if {![dict exists $::pad_insts $name]} {
        error "no pad for $name"
    }
    return [dict get $::pad_insts $name]
}

# Pad centers spread evenly over a side
proc spread_centers {count low high} {
    set pitch [expr {($high - $low) / double($count)}]
    set centers {}
    for {set i 0} {$i < $count} {incr i} {
        lappend centers [expr {$low + ($i + 0.5) * $pitch}]
    }
    return $centers
}

# The middle six pads sit over the central column, an outer pair each side
proc grouped_centers {low high middle} {
    set pitch  [expr {$::pad_width + $::pad_gap_min}]
    set first  [expr {$middle - 2.5 * $pitch}]
    set last   [expr {$middle + 2.5 * $pitch}]
    set left   [expr {($low + $first - $pitch / 2.0) / 2.0}]
    set right  [expr {($last + $pitch / 2.0 + $high) / 2.0}]
    set centers [list [expr {$left - $pitch / 2.0}] [expr {$left + $pitch / 2.0}]]
    for {set i 0} {$i < 6} {incr i} {
        lappend centers [expr {$first + $i * $pitch}]
    }
    lappend centers [expr {$right - $pitch / 2.0}] [expr {$right + $pitch / 2.0}]
    return $centers
}

proc place_side {row names centers} {
    foreach name $names center $centers {
        set offset [expr {round($center - $::pad_width / 2.0)}]
        place_pad -row $row -location $offset [[pad_inst $name] getName]
    }
}

make_fake_io_site -name IOLibSite  -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites \
    -horizontal_site IOLibSite \
    -vertical_site   IOLibSite \
    -corner_site     IOLibCSite \
    -offset          $io_offset

set side_low   [expr {$io_offset + $pad_depth}]
set side_high  [expr {$die_h - $side_low}]
set west_ys    [lreverse [spread_centers [llength $pads(west)] $side_low $side_high]]
set east_ys    [lreverse [spread_centers [llength $pads(east)] $side_low $side_high]]
set side_high  [expr {$die_w - $side_low}]
set central_x  [expr {($central_lx + $east_lx) / 2.0}]
set north_xs   [grouped_centers $side_low $side_high $central_x]

place_side IO_WEST  $pads(west)  $west_ys
place_side IO_EAST  $pads(east)  $east_ys
place_side IO_NORTH $pads(north) $north_xs
place_side IO_SOUTH $pads(south) $north_xs

place_corners $corner_cell
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$pad_fillers
}

set bonded {}
foreach side {west east north south} {
    foreach name $pads($side) {
        lappend bonded [[pad_inst $name] getName]
    }
}
place_bondpad -bond $bond_cell -offset [list 5.0 [expr {-$bond_size}]] $bonded
remove_io_rows

#------------------------------------------------------------------------------
# Bank stack
#------------------------------------------------------------------------------

# South to north MX, R0, MX, R0: each pair faces its channel with the pin edge
set stack_spare [expr {$core_h - $stack_h}]
set stack_ly    [expr {$core_ly + $macro_halo + $stack_spare / 2.0}]
set slot_y      [list \
    $stack_ly \
    [expr {$stack_ly + $macro_h + $channel_height}] \
    [expr {$stack_ly + 2 * $macro_h + $channel_height + $back_gap}] \
    [expr {$stack_ly + 3 * $macro_h + 2 * $channel_height + $back_gap}]]
set slot_orient {MX R0 MX R0}

set bank_box [dict create]
foreach inst $macros {
    if {![regexp {u_bank_(\d+)/} [hier_name $inst] -> bank]} {
        error "macro [$inst getName] belongs to no bank"
    }
    set slot   [expr {$bank % 4}]
    set column [expr {$bank < 4 ? $west_lx : $east_lx}]
    set x      [snap_up [expr {$column + $macro_halo}] $site_w]
    set y      [snap_up [lindex $slot_y $slot] $track_pitch_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [lindex $slot_orient $slot] -exact
    $inst setPlacementStatus FIRM
    dict set bank_box $bank [list $x $y [expr {$x + $macro_w}] [expr {$y + $macro_h}] [lindex $slot_orient $slot]]
    puts [format "Floorplan: bank %d  %-28s %s at (%.2f, %.2f)" $bank [$inst getName] [lindex $slot_orient $slot] $x $y]
}
if {[dict size $bank_box] != 8} {
    error "expected eight banks, found [dict size $bank_box]"
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

#------------------------------------------------------------------------------
# Placement regions
#------------------------------------------------------------------------------

proc make_region {name type boxes insts} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType $type
    foreach box $boxes {
        lassign $box lx ly ux uy
        odb::dbBox_create $region [um $lx] [um $ly] [um $ux] [um $uy]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "Floorplan: region %-14s %-9s %6d cells" $name $type [llength $insts]]
}

# Units by hierarchy
set members [dict create]
foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} {
        continue
    }
    set path [hier_name $inst]
    if {[regexp {^u_core/u_xbar/g_bank\[(\d+)\]/} $path -> bank]
        || [regexp {^u_core/u_bank_(\d+)/} $path -> bank]
        || [regexp {^u_core/g_mbist\[(\d+)\]/} $path -> bank]} {
        dict lappend members channel_$bank $inst
    } elseif {[regexp {^u_core/g_trk\[(\d+)\]/} $path -> encoder]} {
        dict lappend members track_$encoder $inst
    } elseif {[regexp {^u_core/u_in_port/} $path]} {
        dict lappend members input $inst
    } elseif {[regexp {^u_core/u_ring/} $path]} {
        dict lappend members ring $inst
    } elseif {[regexp {^u_core/(u_fill|u_outer|u_xbar|u_rd_sched|u_seq|u_mbist_seq)/} $path]} {
        dict lappend members central $inst
    }
}

# A gate without a unit name joins the first unit whose register inputs it feeds
set owner [dict create]
dict for {group insts} $members {
    foreach inst $insts {
        dict set owner $inst $group
    }
}

proc claim_cone {group depth {start {}}} {
    set pins {}
    foreach inst [dict get $::members $group] {
        if {$start ne "" && ![regexp $start [hier_name $inst]]} {
            continue
        }
        set pin [$inst findITerm D]
        if {$pin ne "NULL"} {
            lappend pins $pin
        }
    }
    for {set level 0} {$level < $depth && [llength $pins] > 0} {incr level} {
        set next {}
        foreach pin $pins {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $::owner $inst]
                    || ![string match CORE* [[$inst getMaster] getType]]
                    || [$inst findITerm CLK] ne "NULL"} {
                    continue
                }
                dict set ::owner $inst $group
                dict lappend ::members $group $inst
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next $input
                    }
                }
            }
        }
        set pins $next
    }
}

foreach group [lsort [dict keys $members]] {
    if {![string match channel_* $group]} {
        claim_cone $group 12
    }
}

# Release 2.2's bank engines: only their registers carry the bank's name, so
# their compare and the gate ahead of each macro's A_BIST_EN join the bank by
# connection
set engine_pattern {^u_core/g_mbist\[}
foreach group [lsort [dict keys $members]] {
    if {[string match channel_* $group]} {
        claim_cone $group 12 $engine_pattern
    }
}
foreach inst $macros {
    if {![regexp {u_bank_(\d+)/} [hier_name $inst] -> bank]} {
        continue
    }
    set engines 0
    foreach member [dict get $members channel_$bank] {
        if {[regexp $engine_pattern [hier_name $member]]} {
            incr engines
        }
    }
    set net [[$inst findITerm A_BIST_EN] getNet]
    if {$engines == 0 || $net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && ![dict exists $owner $driver]
            && [string match CORE* [[$driver getMaster] getType]]} {
            dict set owner $driver channel_$bank
            dict lappend members channel_$bank $driver
        }
    }
}

# Wrappers and glue of no unit stay in the central column
set leftover 0
foreach inst [$block getInsts] {
    if {[string match CORE* [[$inst getMaster] getType]] && ![dict exists $owner $inst]} {
        dict lappend members central $inst
        incr leftover
    }
}
puts "Floorplan: $leftover cells of no unit join the central column"

make_region input   INCLUSIVE [list [list $core_lx $core_ly $west_lx $core_uy]] [dict get $members input]
make_region central INCLUSIVE [list [list $central_lx $core_ly $east_lx $core_uy]] [dict get $members central]
make_region ring    INCLUSIVE [list [list $central_lx [expr {$core_uy - $ring_depth}] $east_lx $core_uy]] \
    [dict get $members ring]

# Channel registers in a strip along the pins of their own bank
dict for {bank box} $bank_box {
    lassign $box lx ly ux uy orient
    if {$orient eq "MX"} {
        set strip [list $lx [expr {$uy + $macro_halo}] $ux [expr {$uy + $macro_halo + $channel_reg_depth}]]
    } else {
        set strip [list $lx [expr {$ly - $macro_halo - $channel_reg_depth}] $ux [expr {$ly - $macro_halo}]]
    }
    make_region channel_$bank EXCLUSIVE [list $strip] [dict get $members channel_$bank]
}

# Register behind a pad, through buffers
proc driver_flop {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        if {[$driver findITerm CLK] ne "NULL"} {
            return $driver
        }
        if {![string match *_buf_* [[$driver getMaster] getName]]} {
            return NULL
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

# The column is cut into equal bands in east pad order, one for each track
set track_ys {}
foreach name $pads(east) y $east_ys {
    if {[regexp {^trk_data\[(\d+)\]$} $name]} {
        lappend track_ys [list $name $y]
    }
}
set track_ys   [lsort -real -index 1 $track_ys]
set track_span [dict create]
set count      [llength $track_ys]
set band       [expr {$core_h / $count}]
for {set i 0} {$i < $count} {incr i} {
    set name [lindex $track_ys $i 0]
    set low  [expr {$core_ly + $i * $band}]
    set high [expr {$low + $band}]
    set flop [driver_flop [[[pad_inst $name] findITerm c2p] getNet]]
    if {$flop eq "NULL" || ![regexp {^u_core/g_trk\[(\d+)\]/} [hier_name $flop] -> encoder]} {
        error "no track register drives $name"
    }
    if {[dict exists $track_span $encoder]} {
        lassign [dict get $track_span $encoder] old_low old_high
        set low  [expr {min($low, $old_low)}]
        set high [expr {max($high, $old_high)}]
    }
    dict set track_span $encoder [list $low $high]
}
dict for {encoder span} $track_span {
    lassign $span low high
    make_region track_$encoder INCLUSIVE [list [list $track_lx $low $core_ux $high]] \
        [dict get $members track_$encoder]
}

#------------------------------------------------------------------------------
# Channel registers at the pins
#------------------------------------------------------------------------------

# Each register that meets a macro pin is fixed in its strip below the pin, in
# the row nearest the macro that has room: the read data must be taken within
# about 50 um of A_DOUT, closer than the placer keeps registers to one pin.
proc pin_target {inst macro} {
    set sum   0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $macro} {
                set box [$other getBBox]
                set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
                incr count
            }
        }
    }
    return [expr {$count > 0 ? $sum / $count : ""}]
}

set aligned 0
foreach inst $macros {
    regexp {u_bank_(\d+)/} [hier_name $inst] -> bank
    lassign [dict get $bank_box $bank] lx ly ux uy orient
    set strip [lindex [[$block findRegion channel_$bank] getBoundaries] 0]

    # Rows of the strip, nearest the pin edge first
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [$strip yMin] && [$box yMax] <= [$strip yMax]
            && [$box xMin] < [$strip xMax] && [$box xMax] > [$strip xMin]} {
            set site   [[$row getSite] getWidth]
            set row_lx [expr {[$box xMin] + int(ceil(([$strip xMin] - [$box xMin]) / double($site))) * $site}]
            set row_lx [expr {max($row_lx, [$box xMin])}]
            lappend rows [list $row [$box yMin] $row_lx [expr {min([$box xMax], [$strip xMax])}]]
        }
    }
    set rows [lsort -integer -index 1 -[expr {$orient eq "MX" ? "increasing" : "decreasing"}] $rows]

    set wanted {}
    foreach member [dict get $members channel_$bank] {
        if {[$member findITerm CLK] eq "NULL"} {
            continue
        }
        set target [pin_target $member $inst]
        if {$target ne ""} {
            lappend wanted [list $member $target]
        }
    }

    set cursor {}
    foreach row $rows {
        lappend cursor [lindex $row 2]
    }
    foreach item [lsort -real -index 1 $wanted] {
        lassign $item member target
        set width [[$member getMaster] getWidth]
        if {[lsearch -exact $flop_cells [[$member getMaster] getName]] >= 0} {
            set width [$scan_master getWidth]
        }
        set best  ""
        for {set r 0} {$r < [llength $rows]} {incr r} {
            lassign [lindex $rows $r] row row_y row_lx row_ux
            set site [[$row getSite] getWidth]
            set x    [expr {$row_lx + round(($target - $width / 2.0 - $row_lx) / $site) * $site}]
            set x    [expr {max($x, [lindex $cursor $r])}]
            if {$x + $width > $row_ux} {
                continue
            }
            set cost [expr {abs($x + $width / 2.0 - $target) + $r * $row_h * $dbu}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $r $x $row_y [$row getOrient]]
            }
        }
        if {$best eq ""} {
            error "no room at the pins of bank $bank for [$member getName]"
        }
        lassign $best cost r x y row_orient
        $member setOrient $row_orient
        $member setLocation $x $y
        $member setPlacementStatus FIRM
        [$member getGroup] removeInst $member
        lset cursor $r [expr {$x + $width}]
        incr aligned
    }

    # The placer stops on a region with nothing left to move
    set group [$block findGroup channel_$bank]
    if {[llength [$group getInsts]] == 0} {
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy [$block findRegion channel_$bank]
    }
}
puts "Floorplan: $aligned channel registers fixed at their macro pins"

#------------------------------------------------------------------------------
# Output registers at the east pads
#------------------------------------------------------------------------------

# Each track output register and the strobe register are fixed at the east
# edge of the core, in the row level with their pad.
set edge_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] >= round($core_ux * $dbu)} {
        lappend edge_rows [list $row [$box yMin] [$box xMin] [$box xMax]]
    }
}
set edge_cursor [dict create]
set pinned 0
foreach name $pads(east) y $east_ys {
    if {![regexp {^(trk_data\[\d+\]|trk_strobe)$} $name]} {
        continue
    }
    set flop [driver_flop [[[pad_inst $name] findITerm c2p] getNet]]
    if {$flop eq "NULL"} {
        error "no register drives $name"
    }
    set best ""
    foreach item $edge_rows {
        set distance [expr {abs([lindex $item 1] + $row_h * $dbu / 2.0 - $y * $dbu)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $item
            set best_distance $distance
        }
    }
    lassign $best row row_y row_lx row_ux
    set site  [[$row getSite] getWidth]
    set width [$scan_master getWidth]
    set right [expr {[dict exists $edge_cursor $row] ? [dict get $edge_cursor $row] : $row_ux}]
    set x     [expr {$row_lx + (($right - $width - $row_lx) / $site) * $site}]
    $flop setOrient [$row getOrient]
    $flop setLocation $x $row_y
    $flop setPlacementStatus FIRM
    if {[$flop getGroup] ne "NULL"} {
        [$flop getGroup] removeInst $flop
    }
    dict set edge_cursor $row $x
    incr pinned
}
puts "Floorplan: $pinned output registers fixed beside their pads"

#------------------------------------------------------------------------------
# Soft blockages
#------------------------------------------------------------------------------

# Keep logic out of the channel middles and their mouths, which carry the bank wires
proc soft_blockage {lx ly ux uy} {
    set blockage [odb::dbBlockage_create $::block [um $lx] [um $ly] [um $ux] [um $uy]]
    $blockage setSoft
}

foreach column [list $west_lx $east_lx] first {0 4} {
    foreach pair {0 2} {
        lassign [dict get $bank_box [expr {$first + $pair}]] lx ly ux low_top
        lassign [dict get $bank_box [expr {$first + $pair + 1}]] lx high_bottom
        set low  [expr {$low_top + $macro_halo + $channel_reg_depth}]
        set high [expr {$high_bottom - $macro_halo - $channel_reg_depth}]
        soft_blockage $column $low [expr {$column + $bank_col_w}] $high
        soft_blockage [expr {$column - $mouth_depth}] $low_top $column $high_bottom
        soft_blockage [expr {$column + $bank_col_w}] $low_top [expr {$column + $bank_col_w + $mouth_depth}] $high_bottom
    }
}

#------------------------------------------------------------------------------
# Checkpoint
#------------------------------------------------------------------------------

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
