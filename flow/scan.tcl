#==============================================================================
# scan.tcl  Swap every flop for its scan twin
#==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $build_dir/pdn.odb

set block       [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_cell]
set tie_master  [[ord::get_db] findMaster $tie_high_cell]

#------------------------------------------------------------------------------
# Scan enable
#------------------------------------------------------------------------------

set scan_en_net NULL
foreach inst [$block getInsts] {
    set pad_pin [$inst findITerm pad]
    set core_pin [$inst findITerm p2c]
    if {$core_pin ne "NULL" && [$pad_pin getNet] ne "NULL" && [[$pad_pin getNet] getName] eq "scan_en"} {
        set scan_en_net [$core_pin getNet]
    }
}
if {$scan_en_net eq "NULL"} {
    error "no net behind the scan_en pad"
}

#------------------------------------------------------------------------------
# Swap
#------------------------------------------------------------------------------

# The scan flop has more pins than the plain one, so swapMaster refuses it:
# each flop is rebuilt as a new instance under its old name, in its old group.
set swapped   0
set tied      0
set tie_net   NULL
set tie_loads 8
foreach inst [$block getInsts] {
    if {[lsearch -exact $flop_cells [[$inst getMaster] getName]] < 0} {
        continue
    }
    set name   [$inst getName]
    set group  [$inst getGroup]
    set place  [list [$inst getOrient] [$inst getLocation] [$inst getPlacementStatus]]
    set nets  [dict create]
    foreach pin {D CLK RESET_B Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set nets $pin [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master "${name}_scan"]
    $scan rename $name
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    lassign $place orient location status
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_en_net

    # Flops without a reset get theirs tied off, eight to a tie cell
    if {![dict exists $nets RESET_B]} {
        if {$tie_loads == 8} {
            set tie_net [odb::dbNet_create $block "scan_tie_$tied"]
            set tie     [odb::dbInst_create $block $tie_master "scan_tie_$tied"]
            [$tie findITerm L_HI] connect $tie_net
            set tie_loads 0
        }
        [$scan findITerm RESET_B] connect $tie_net
        incr tie_loads
        incr tied
    }
    incr swapped
}
puts "Scan: $swapped flops swapped to $scan_cell, $tied resets tied"

#------------------------------------------------------------------------------
# Checkpoint
#------------------------------------------------------------------------------

write_db  $build_dir/scan.odb
write_def $build_dir/scan.def
