#==============================================================================
# handoff.tcl  Abstract, netlists, parasitics and timing models
#==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set handoff_dir [setting_from_env HANDOFF_DIR     $root_dir/build/handoff]
set work_dir    [setting_from_env HANDOFF_WORK    $root_dir/build/handoff_work]
set signoff_dir [setting_from_env HANDOFF_SIGNOFF $root_dir/build/signoff/mallee_dsf]
set corner      [setting_from_env HANDOFF_CORNER  ""]
set layout_db   $build_dir/final.odb
file mkdir $handoff_dir $work_dir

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
# Corner sessions
#------------------------------------------------------------------------------

# One corner a session: with several loaded, a model takes the slow corner's
# clock-to-output at the fast corner too and hides hold at the pins. Each
# corner has two sessions, func first, then test, which merges the two models.
if {![info exists lib_files($corner)]} {
    error "unknown corner '$corner', not one of $corners"
}
set model    [setting_from_env HANDOFF_MODEL    func]
set mode_sdc [setting_from_env HANDOFF_MODE_SDC $handoff_dir/${top}_func.sdc]
if {$model ni {func test}} {
    error "unknown model '$model', not func or test"
}
foreach lib $lib_files($corner) {
    read_liberty $lib
}
read_db $layout_db

# The mode's hand-off constraints without set_driving_cell, because a driving
# cell from one library would be counted into every arc of the model. The
# test model frees scan_en and test_mode, which every mode holds constant, so
# that the two get arcs of their own.
set model_sdc $work_dir/model_${model}_$corner.sdc
set source    [open $mode_sdc]
set target    [open $model_sdc w]
foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        continue
    }
    if {$model eq "test" && [regexp {^\s*set_case_analysis\M.*\m(scan_en|test_mode)\M} $line]} {
        continue
    }
    puts $target $line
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
set spef_file $handoff_dir/${top}_$corner.spef

if {$model eq "func"} {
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
}
read_spef $spef_file

#------------------------------------------------------------------------------
# Functional model
#------------------------------------------------------------------------------

if {$model eq "func"} {
    puts [format "Slack: %s setup %.3f ns, hold %.3f ns" $corner \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

    # With scan_en at 0 the scan data pins capture nothing, but their checks
    # stay in the kit's Liberty and would give the first input of each chain
    # arcs to the clock of its first register. They are switched off here,
    # after the slack above, which matches sign-off's.
    regsub {_[0-9]+$} $scan_cell {_*} scan_family
    set_disable_timing -from CLK -to SCD [get_lib_cells */$scan_family]
    write_timing_model -library_name ${top}_$corner $work_dir/model_func_$corner.lib
    exit
}

#------------------------------------------------------------------------------
# Test model and merge
#------------------------------------------------------------------------------

# The arcs do not depend on the input delay's value, only on its clock
set_input_delay 0.0 -clock core_clk [get_ports test_mode]
write_timing_model -library_name ${top}_${corner}_test $work_dir/model_test_$corner.lib

# Span of the group whose head matches the pattern, from its line start to
# just past its closing brace
proc group_span {text pattern} {
    if {![regexp -line -indices "^\[ \t\]*$pattern\[ \t\]*\\\{" $text head]} {
        return {}
    }
    set depth 0
    for {set index [lindex $head 1]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                if {[incr depth -1] == 0} {
                    return [list [lindex $head 0] [expr {$index + 1}]]
                }
            }
        }
    }
    error "group '$pattern' is not closed"
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc pin_names {text} {
    lmap {whole name} [regexp -all -inline {\mpin\("([^"]+)"\)\s*\{} $text] { set name }
}

proc pin_group {text name} {
    set span [group_span $text "pin\\(\"[string map {[ \\[ ] \\]} $name]\"\\)"]
    if {$span eq ""} {
        error "no pin $name in the model"
    }
    return $span
}

set library [read_text $work_dir/model_func_$corner.lib]
set test    [read_text $work_dir/model_test_$corner.lib]

# Ports with no arc in the functional model take the test model's arcs, with
# its table templates renamed beside the functional ones
set borrowed  {}
set templates {}
foreach name [pin_names $library] {
    lassign [pin_group $library $name] from to
    if {[regexp {\mtiming\s*\(\)\s*\{} [string range $library $from $to]]} {
        continue
    }
    lassign [pin_group $test $name] test_from test_to
    set group [string range $test $test_from [expr {$test_to - 1}]]
    foreach template [regexp -all -inline {\mtemplate_[0-9]+\M} $group] {
        if {$template ni $templates} {
            lappend templates $template
        }
    }
    regsub -all {\mtemplate_([0-9]+)\M} $group {test_template_\1} group
    set library [string replace $library $from [expr {$to - 1}] $group]
    lappend borrowed $name
}
if {[llength $templates] > 0} {
    set definitions ""
    foreach template $templates {
        lassign [group_span $test "lu_table_template\\($template\\)"] from to
        append definitions [string map [list "($template)" "(test_$template)"] \
            [string range $test $from [expr {$to - 1}]]] "\n"
    }
    set last [lindex [regexp -all -inline -indices -line {^\s*lu_table_template\(} $library] end]
    lassign [group_span [string range $library [lindex $last 0] end] {lu_table_template\([^)]*\)}] from to
    set at [expr {[lindex $last 0] + $to + 1}]
    set library [string range $library 0 [expr {$at - 1}]]$definitions[string range $library $at end]
}

#------------------------------------------------------------------------------
# Arc check
#------------------------------------------------------------------------------

# Every input needs a setup and a hold arc to a clock, every output a
# clock-to-output arc, and the clocks must be clock pins. rst_n is
# asynchronous, so its hold is a false path and it has setup arcs alone.
set clock_ports [list core_clk in_clk ring_clk trk_clk]
set setup_only  [list rst_n]
set faults      {}
foreach name [pin_names $library] {
    lassign [pin_group $library $name] from to
    set group [string range $library $from [expr {$to - 1}]]
    regexp {direction : (\w+);} $group -> direction
    set types   [lmap {whole type} [regexp -all -inline {timing_type : (\w+);} $group] { set type }]
    set clocks  [lsort -unique [lmap {whole clock} [regexp -all -inline {related_pin : "([^"]+)";} $group] { set clock }]]
    set is_clock [regexp {\mclock : true;} $group]
    if {$name in $clock_ports} {
        if {!$is_clock} {
            lappend faults "$name is not a clock pin"
        }
        if {$direction eq "output" && [llength $clocks] == 0} {
            lappend faults "$name has no arc from a clock"
        }
        continue
    }
    if {$direction eq "input"} {
        set setup [lsearch -all -inline -glob $types setup_*]
        set hold  [lsearch -all -inline -glob $types hold_*]
        if {[llength $setup] == 0 || ([llength $hold] == 0 && $name ni $setup_only)} {
            lappend faults "$name has [llength $setup] setup and [llength $hold] hold arcs"
        }
    } elseif {[llength [lsearch -all -inline -regexp $types {^(rising|falling)_edge$}]] == 0} {
        lappend faults "$name has no clock-to-output arc"
    }
    puts "Arcs: $name $direction [join $clocks ,] [lsort -unique $types]"
}
if {[llength $faults] > 0} {
    error "model of $corner: [join $faults {; }]"
}

set output [open $handoff_dir/${top}_$corner.lib w]
puts -nonewline $output $library
close $output
puts "Liberty: $corner, [llength [pin_names $library]] ports with arcs, [join $borrowed { and }] from the test model"
