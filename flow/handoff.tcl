#==============================================================================
# handoff.tcl  Abstract, netlists, parasitics and timing models
#==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set handoff_dir [setting_from_env HANDOFF_DIR     $root_dir/build/handoff]
set signoff_dir [setting_from_env HANDOFF_SIGNOFF $root_dir/build/signoff/mallee_dsf]
set corner      [setting_from_env HANDOFF_CORNER  ""]
set layout_db   $build_dir/final.odb
file mkdir $handoff_dir

#------------------------------------------------------------------------------
# Abstract and netlists
#------------------------------------------------------------------------------

# A session without a corner writes the views that hold no timing
if {$corner eq ""} {
    read_db $layout_db
    set block [ord::get_db_block]

    # A cell and a net of one name make the netlist illegal Verilog
    set clashes {}
    foreach inst [$block getInsts] {
        if {[$block findNet [$inst getName]] ne "NULL"} {
            lappend clashes [$inst getName]
        }
    }
    if {[llength $clashes] > 0} {
        error "[llength $clashes] cells share a name with a net, first [lindex $clashes 0]"
    }

    # The layout gives VDD and VSS ports on the core straps and IOVDD and IOVSS
    # none. For the package every supply gets a port on each of its bond pads
    # instead, in this session only.
    set bond_layer [[ord::get_db_tech] findLayer TopMetal2]
    foreach supply {VDD VSS IOVDD IOVSS} {
        set net   [$block findNet $supply]
        set bterm [$block findBTerm $supply]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create $net $supply]
        }
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match bondpad* [[$inst getMaster] getName]]} {
                set box  [$inst getBBox]
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $bond_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $bpin setPlacementStatus FIRM
            }
        }
        puts "Supply: $supply on [llength [$bterm getBPins]] bond pads"
    }

    write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef

    # Bond pads, corners and fillers exist only in the layout, so both
    # netlists leave them out
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set name [$master getName]
            if {[string match bondpad* $name] || $name eq $corner_cell
                || [string match sg13g2_Filler* $name] || [string match sg13g2_fill_* $name]
                || [string match sg13g2_decap_* $name]} {
                lappend physical $name
            }
        }
    }

    write_verilog -remove_cells $physical $handoff_dir/$top.v
    write_verilog -include_pwr_gnd -remove_cells $physical $handoff_dir/$top.pg.v
    exit
}

#------------------------------------------------------------------------------
# Corner session
#------------------------------------------------------------------------------

# One corner a session: with several loaded, a model takes the slow corner's
# clock-to-output at the fast corner too and hides hold at the pins
if {![info exists lib_files($corner)]} {
    error "unknown corner '$corner', not one of $corners"
}
foreach lib $lib_files($corner) {
    read_liberty $lib
}
read_db $layout_db

# The hand-off constraints, with any set_driving_cell taken out, because a
# driving cell from one library would be counted into every arc of the model
set model_sdc [file join [setting_from_env HANDOFF_WORK $handoff_dir] model_$corner.sdc]
set source    [open $handoff_dir/$top.sdc]
set target    [open $model_sdc w]
foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $target $line
    }
}
close $source
close $target
read_sdc $model_sdc

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

# Sign-off's SPEF of the corner is taken only when sign-off read this very
# layout; otherwise the kit's rules are extracted here. The rules hold one
# model, so extracted corners share one set of values.
set spef_file    $handoff_dir/${top}_$corner.spef
set signoff_def  $signoff_dir/layout/final.def
set signoff_spef [glob -nocomplain $signoff_dir/parasitics/${corner}_*.spef]
set same_layout  [expr {[file exists $signoff_def]
                        && ![catch {exec cmp -s $signoff_def $build_dir/final.def}]}]

# The copy is made by content, so that it is dated now and make sees it new
if {$same_layout && [llength $signoff_spef] == 1} {
    puts "Parasitics: sign-off's [file tail [lindex $signoff_spef 0]]"
    set input  [open [lindex $signoff_spef 0] rb]
    set output [open $spef_file wb]
    fcopy $input $output
    close $input
    close $output
} else {
    puts "Parasitics: extracted with [file tail $rcx_rules]"
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef_file
}
read_spef $spef_file

#------------------------------------------------------------------------------
# Timing model
#------------------------------------------------------------------------------

write_timing_model -library_name ${top}_$corner $handoff_dir/${top}_$corner.lib
puts [format "Slack: %s setup %.3f ns, hold %.3f ns" $corner \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
