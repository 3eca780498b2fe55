#==============================================================================
# eco.tcl  Fault mask register added to the routed release layout
#==============================================================================

source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]
set_thread_count $thread_count

set start_dir   [setting_from_env ECO_START_DIR $root_dir/build/pnr]
set reference   [setting_from_env ECO_REFERENCE ""]
set ring_prefix u_core.u_ring.
set max_fanout  8

define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach lib $lib_files($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $start_dir/final.odb

set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode scan $scan_sdc
foreach mode {func scan} {
    foreach corner $timing_corners {
        define_scene ${mode}_$corner -mode $mode -liberty $lib_files($corner)
    }
}
source $rc_script
if {$tool_hooks ne ""} {
    source $tool_hooks
}

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

#------------------------------------------------------------------------------
# Queries
#------------------------------------------------------------------------------

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# Registers of the ring slave by their RTL names, such as address[3]
set ring_registers [dict create]
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {[string first $ring_prefix $name] == 0 && [$inst findITerm SCD] ne "NULL"} {
        regexp {^([^$]+)\$} [string range $name [string length $ring_prefix] end] -> register
        dict set ring_registers $register $inst
    }
}

proc register {name} {
    if {![dict exists $::ring_registers $name]} {
        error "no register $name in the ring slave"
    }
    return [dict get $::ring_registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# The first cell behind a clock pin that is not one of the tree's buffers
# or inverters
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {_(buf|inv)_} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [pin_net $driver A]
    }
    error "no root above clock net [$net getName]"
}

# The nearest ring-domain register whose net on a pin takes more loads
proc neighbour_with_room {pin x y loads} {
    set candidates {}
    dict for {name inst} $::ring_registers {
        if {[clock_root [pin_net $inst CLK]] ne $::ring_clock_root} {
            continue
        }
        if {[load_count [pin_net $inst $pin]] + $loads > $::max_fanout} {
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        lappend candidates [list [expr {abs($inst_x - $x) + abs($inst_y - $y)}] $inst]
    }
    if {$candidates eq {}} {
        error "no ring register with room for $loads more loads on $pin"
    }
    return [lindex [lsort -integer -index 0 $candidates] 0 1]
}

# A register's name in the reference netlist, which the equivalence check
# pairs with the layout's
set handle [open $reference]
set reference_text [read $handle]
close $handle
proc reference_name {register} {
    set start [string first "\\$::ring_prefix$register\$" $::reference_text]
    if {$start < 0} {
        error "register $register is not in the reference netlist"
    }
    set end [string first " " $::reference_text $start]
    return [string range $::reference_text [expr {$start + 1}] [expr {$end - 1}]]
}

proc scene_line {scene} {
    set found [sta::find_scene $scene]
    return [format "%-10s %9.3f %10.3f %9.3f %10.3f" $scene \
        [expr {[sta::worst_slack_scene $found max] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $found max] * 1e9}] \
        [expr {[sta::worst_slack_scene $found min] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $found min] * 1e9}]]
}

proc net_signature {net} {
    set items {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend items "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
        lappend items "port/[$bterm getName]"
    }
    return [lsort $items]
}

proc signatures {} {
    set result [dict create]
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            dict set result [$net getName] [net_signature $net]
        }
    }
    return $result
}

# Nets whose pins were added, removed or moved lose their wires
proc destroy_touched_wires {before} {
    set touched {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend touched $name
        }
    }
    return $touched
}

proc is_filler {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Start cells stay where they are while the new cells are legalized
proc legalize_new_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc route_touched {before label} {
    set touched [destroy_touched_wires $before]
    global_route -end_incremental
    if {$touched ne {}} {
        repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
        detailed_route \
            -output_drc        $::report_dir/eco_${label}_drc.rpt \
            -droute_end_iter   $::route_end_iteration \
            -droute_time_limit $::route_time_limit \
            -verbose           1
    }
    return $touched
}

#------------------------------------------------------------------------------
# Start state
#------------------------------------------------------------------------------

set start_cells [dict create]
foreach inst [$block getInsts] {
    if {![is_filler $inst]} {
        dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
}

set summary [open $report_dir/eco_summary.rpt w]
puts $summary [format "%-10s %9s %10s %9s %10s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]

extract_parasitics -ext_model_file $rcx_rules -for_timing
puts $summary "release layout, extracted"
foreach scene {func_slow func_fast scan_slow scan_fast} {
    puts $summary [scene_line $scene]
}

remove_fillers
set before [signatures]
global_route -start_incremental

#------------------------------------------------------------------------------
# Logic of the change
#------------------------------------------------------------------------------

# Each new cell starts on the register it serves and is legalized later
set new_cells {}
proc add_cell {label master near connections} {
    set name "$::ring_prefix$label"
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name"
    }
    $inst setOrient [$near getOrient]
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections {
        if {$net eq "new"} {
            set net [odb::dbNet_create $::block "${name}_[string tolower $pin]"]
        }
        [$inst findITerm $pin] connect $net
    }
    lappend ::new_cells $inst
    return $inst
}

proc output {inst pin} {
    return [pin_net $inst $pin]
}

foreach name {address[0] address[1] address[2] address[3] bit_index[0] bit_index[1] bit_index[2]
              bit_index[3] bit_index[4] in_frame write_frame ring_sample data_shift[1] data_shift[15]
              overflow_flag underrun_flag} {
    set q($name) [pin_net [register $name] Q]
}
set anchor [register address[3]]

# Address 4
set select_low [add_cell mask_select_low sg13g2_nor3_1 $anchor \
    [list A $q(address[3]) B $q(address[1]) C $q(address[0]) Y new]]
set select [add_cell mask_select sg13g2_and2_1 $anchor \
    [list A [output $select_low Y] B $q(address[2]) X new]]

# Write of MASK at bit 23 of a write frame
set last_bit_ones [add_cell mask_last_bit_ones sg13g2_and4_1 $anchor \
    [list A $q(bit_index[4]) B $q(bit_index[2]) C $q(bit_index[1]) D $q(bit_index[0]) X new]]
set last_bit_zero [add_cell mask_last_bit_zero sg13g2_nor2b_1 $anchor \
    [list A $q(bit_index[3]) B_N $q(in_frame) Y new]]
set write [add_cell mask_write sg13g2_and4_1 $anchor \
    [list A [output $last_bit_ones X] B [output $last_bit_zero Y] C $q(write_frame) D [output $select X] X new]]

# The enables are held inverted, so that rst_n sets them, as in the
# reference netlist. Q_N gives the enable and Q the stored complement.
foreach {enable data} {overflow_enable ring_sample underrun_enable data_shift[1]} {
    set flop [odb::dbInst_create $block [$db findMaster $scan_cell] [reference_name $enable]]
    $flop setOrient [$anchor getOrient]
    $flop setLocation {*}[$anchor getLocation]
    $flop setPlacementStatus PLACED
    lappend new_cells $flop

    set stored($enable) [odb::dbNet_create $block "$ring_prefix${enable}_n"]
    set value($enable)  [odb::dbNet_create $block "$ring_prefix$enable"]
    [$flop findITerm Q] connect $stored($enable)
    [$flop findITerm Q_N] connect $value($enable)

    set inverse [add_cell ${enable}_data_n sg13g2_inv_1 $anchor [list A $q($data) Y new]]
    set next [add_cell ${enable}_next sg13g2_mux2_1 $anchor \
        [list A0 $stored($enable) A1 [output $inverse Y] S [output $write X] X new]]
    [$flop findITerm D] connect [output $next X]
    set enable_flop($enable) $flop
}

# fault from the enabled sticky bits, in place of the OR of both bits
set fault_register [register fault]
set old_data       [pin_net $fault_register D]
set old_gate       [driver_of $old_data]
if {[[$old_gate getMaster] getName] ne "sg13g2_or2_1" ||
    [lsort [list [[pin_net $old_gate A] getName] [[pin_net $old_gate B] getName]]] ne
    [lsort [list [$q(overflow_flag) getName] [$q(underrun_flag) getName]]]} {
    error "fault is not registered from the OR of the two sticky bits"
}
set removed_cells [list [$old_gate getName]]
odb::dbInst_destroy $old_gate
odb::dbNet_destroy $old_data

set masked [add_cell mask_fault_n sg13g2_a22oi_1 $fault_register \
    [list A1 $q(overflow_flag) A2 $value(overflow_enable) B1 $q(underrun_flag) B2 $value(underrun_enable) Y new]]
set masked_high [add_cell mask_fault sg13g2_inv_1 $fault_register [list A [output $masked Y] Y new]]
[$fault_register findITerm D] connect [output $masked_high Y]

# Read of MASK: the snapshot at bit 6 of a frame to address 4 loads the
# enables into data_shift[0] and data_shift[2] and clears data_shift[1]
set snapshot_zeros [add_cell mask_snapshot_zeros sg13g2_nor3_1 $anchor \
    [list A $q(bit_index[4]) B $q(bit_index[3]) C $q(bit_index[0]) Y new]]
set snapshot [add_cell mask_snapshot sg13g2_and4_1 $anchor \
    [list A [output $snapshot_zeros Y] B $q(bit_index[2]) C $q(bit_index[1]) D $q(in_frame) X new]]
set load [add_cell mask_load sg13g2_and2_1 $anchor \
    [list A [output $snapshot X] B [output $select X] X new]]

foreach {register label master pins} {
    data_shift[0] mask_read_0 sg13g2_mux2_1  {A0 old A1 overflow_enable S load X new}
    data_shift[1] mask_read_1 sg13g2_nor2b_1 {A load B_N old Y new}
    data_shift[2] mask_read_2 sg13g2_mux2_1  {A0 old A1 underrun_enable S load X new}
} {
    set flop [register $register]
    set old  [pin_net $flop D]
    [$flop findITerm D] disconnect
    set connections {}
    foreach {pin source} $pins {
        switch -- $source {
            old     {lappend connections $pin $old}
            load    {lappend connections $pin [output $load X]}
            new     {lappend connections $pin new}
            default {lappend connections $pin $value($source)}
        }
    }
    set gate [add_cell $label $master $flop $connections]
    [$flop findITerm D] connect [output $gate [lindex $pins end-1]]
}

# Data field of a read of address 4 replaced on ring_out
set data_bits [add_cell mask_data_bits sg13g2_or2_1 $anchor \
    [list A $q(bit_index[4]) B $q(bit_index[3]) X new]]
set read_bits [add_cell mask_read_bits sg13g2_nor2b_1 $anchor \
    [list A $q(write_frame) B_N [output $data_bits X] Y new]]
set substitute [add_cell mask_substitute sg13g2_and3_1 $anchor \
    [list A [output $read_bits Y] B $q(in_frame) C [output $select X] X new]]

set out_register [register ring_out]
set old [pin_net $out_register D]
[$out_register findITerm D] disconnect
set out_gate [add_cell mask_ring_out sg13g2_mux2_1 $out_register \
    [list A0 $old A1 $q(data_shift[15]) S [output $substitute X] X new]]
[$out_register findITerm D] connect [output $out_gate X]

#------------------------------------------------------------------------------
# Clock, reset and scan of the new registers
#------------------------------------------------------------------------------

# Both hang on the clock leaf, reset and scan enable nets of the nearest
# ring registers that can take two more loads within the fanout limit
set ring_clock_root [clock_root [pin_net $fault_register CLK]]
lassign [$anchor getLocation] anchor_x anchor_y
set clock_neighbour [neighbour_with_room CLK     $anchor_x $anchor_y 2]
set reset_neighbour [neighbour_with_room RESET_B $anchor_x $anchor_y 2]
set scan_neighbour  [neighbour_with_room SCE     $anchor_x $anchor_y 2]
foreach enable {overflow_enable underrun_enable} {
    set flop $enable_flop($enable)
    [$flop findITerm CLK]     connect [pin_net $clock_neighbour CLK]
    [$flop findITerm RESET_B] connect [pin_net $reset_neighbour RESET_B]
    [$flop findITerm SCE]     connect [pin_net $scan_neighbour SCE]
    $flop setLocation {*}[$clock_neighbour getLocation]
}

# The chain that passes the clock neighbour takes both registers just ahead
# of it, on the same clock leaf, so that no lockup is needed
set chain_next [plain_name [$clock_neighbour getName]]
set scan_in [pin_net $clock_neighbour SCD]
[$clock_neighbour findITerm SCD] disconnect
[$enable_flop(underrun_enable) findITerm SCD] connect $scan_in
[$enable_flop(overflow_enable) findITerm SCD] connect $stored(underrun_enable)
[$clock_neighbour findITerm SCD] connect $stored(overflow_enable)

set handle [open $start_dir/scan_chains.txt]
set chain_lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set chain_of_next ""
foreach line $chain_lines {
    if {[regexp {^(\d+) (\d+) flop (\S+)$} $line -> chain position name] && $name eq $chain_next} {
        set chain_of_next $chain
        set position_of_next $position
    }
}
if {$chain_of_next eq ""} {
    error "$chain_next is in no scan chain"
}
set added_names [list [plain_name [$enable_flop(underrun_enable) getName]] \
                      [plain_name [$enable_flop(overflow_enable) getName]]]
set handle [open $build_dir/scan_chains.txt w]
foreach line $chain_lines {
    if {[regexp {^chain (\d+) (.*) flops (\d+) (.*)$} $line -> chain middle flops rest] && $chain == $chain_of_next} {
        set line "chain $chain $middle flops [expr {$flops + 2}] $rest"
    } elseif {[regexp {^(\d+) (\d+) (flop|lockup) (\S+)$} $line -> chain position kind name] &&
              $chain == $chain_of_next && $position >= $position_of_next} {
        # A lockup ahead of the neighbour now leads the new registers
        if {$kind eq "flop" && $name eq $chain_next} {
            puts $handle "$chain $position flop [lindex $added_names 0]"
            puts $handle "$chain [expr {$position + 1}] flop [lindex $added_names 1]"
        }
        if {$kind eq "flop" || $position > $position_of_next} {
            set line "$chain [expr {$position + 2}] $kind $name"
        }
    }
    puts $handle $line
}
close $handle

#------------------------------------------------------------------------------
# Placement and route of the change
#------------------------------------------------------------------------------

legalize_new_cells
set touched [route_touched $before change]
set rerouted $touched

extract_parasitics -ext_model_file $rcx_rules -for_timing
puts $summary "change placed, routed and extracted"
foreach scene {func_slow func_fast scan_slow scan_fast} {
    puts $summary [scene_line $scene]
}

#------------------------------------------------------------------------------
# Repair to the release margins
#------------------------------------------------------------------------------

proc worst_slack {kind} {
    set worst 1e30
    foreach scene {func_slow func_fast scan_slow scan_fast} {
        set slack [expr {[sta::worst_slack_scene [sta::find_scene $scene] $kind] * 1e9}]
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

# Timing repair runs only where a margin is missed: the hold repair also pads
# every endpoint it finds narrow, anywhere on the die, which would change the
# release's own paths
set before [signatures]
global_route -start_incremental
repair_design
if {[worst_slack max] < 0.0} {
    repair_timing -setup
}
if {[worst_slack min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
        lappend new_cells $inst
    }
}
legalize_new_cells
set touched [route_touched $before repair]
set rerouted [lsort -unique [concat $rerouted $touched]]

#------------------------------------------------------------------------------
# Fill and checks
#------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set handle [open $report_dir/final_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $handle]]
close $handle
set antenna_count [check_antennas -report_file $report_dir/final_antenna.rpt]
check_power_grid -net VDD -error_file $report_dir/final_grid_vdd.rpt
check_power_grid -net VSS -error_file $report_dir/final_grid_vss.rpt

#------------------------------------------------------------------------------
# Checkpoint
#------------------------------------------------------------------------------

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final.pg.v

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules -for_timing
puts $summary "repaired, filled and extracted"
foreach scene {func_slow func_fast scan_slow scan_fast} {
    puts $summary [scene_line $scene]
}

# Cells against the start, fillers left out
set added   {}
set resized 0
set moved   0
set present [dict create]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
        lappend added "[[$inst getMaster] getName] [plain_name $name]"
        continue
    }
    lassign [dict get $start_cells $name] location orient master
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
    }
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed {}
foreach name [dict keys $start_cells] {
    if {![dict exists $present $name]} {
        lappend removed [plain_name $name]
    }
}

puts $summary ""
puts $summary [format "%-22s %10d" "cells added"    [llength $added]]
puts $summary [format "%-22s %10d" "cells removed"  [llength $removed]]
puts $summary [format "%-22s %10d" "cells resized"  $resized]
puts $summary [format "%-22s %10d" "cells moved"    $moved]
puts $summary [format "%-22s %10d" "nets rerouted"  [llength $rerouted]]
puts $summary [format "%-22s %10d" "antenna violations" $antenna_count]
puts $summary [format "%-22s %10d" "router violations"  $drc_count]
puts $summary [format "%-22s %10s" "scan chain"     "$chain_of_next, ahead of $chain_next"]
close $summary

set handle [open $report_dir/eco_cells.rpt w]
puts $handle "# added"
puts $handle [join [lsort $added] "\n"]
puts $handle "# removed"
puts $handle [join [lsort $removed] "\n"]
close $handle

set handle [open $report_dir/eco_nets.rpt w]
puts $handle [join [lsort [lmap name $rerouted {plain_name $name}]] "\n"]
close $handle

foreach scene {func_slow func_fast} {
    report_checks -scenes $scene -path_delay max -through [get_pins -of_objects [get_nets ${ring_prefix}mask_select_x]] \
        -group_path_count 3 -format full_clock_expanded > $report_dir/eco_setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -to [get_pins -of_objects [get_cells *enable\$*]] \
        -group_path_count 3 -format full_clock_expanded > $report_dir/eco_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_drv.rpt
