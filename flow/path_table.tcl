#==============================================================================
# path_table.tcl  Path classes of specification section 19.11
#==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Options of make grade-path-table
set layout_db  [setting_from_env PATH_TABLE_DB      $build_dir/cts.odb]
set table_file [setting_from_env PATH_TABLE_FILE    $report_dir/path_table.txt]
set extract    [setting_from_env PATH_TABLE_EXTRACT 0]
set ideal      [setting_from_env PATH_TABLE_IDEAL   0]

define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach lib $lib_files($corner) {
        read_liberty -corner $corner $lib
    }
}

#------------------------------------------------------------------------------
# Layout and constraints
#------------------------------------------------------------------------------

read_db $layout_db

# PATH_TABLE_IDEAL=1 keeps the clocks ideal, as before the tree is built
set ::clock_tree_built [expr {!$ideal}]
read_sdc -mode func    $sdc_file
read_sdc -mode shift   $root_dir/constraints/shift.sdc
read_sdc -mode capture $root_dir/constraints/capture.sdc
foreach mode {func shift capture} {
    foreach corner $timing_corners {
        define_scene ${mode}_$corner -mode $mode -liberty $lib_files($corner)
    }
}

# Extracted or estimated wires
source $rc_script
if {$extract} {
    extract_parasitics -ext_model_file $rcx_rules -for_timing
} else {
    estimate_parasitics -placement
}

#------------------------------------------------------------------------------
# Path classes
#------------------------------------------------------------------------------

# End points
set read_registers [get_cells u_core.u_xbar.g_bank*.read_data_q*]
set read_clocks    [get_pins -of_objects $read_registers -filter "lib_pin_name == CLK"]
set read_data      [get_pins -of_objects $read_registers -filter "lib_pin_name == D"]
set read_scan      [get_pins -of_objects $read_registers -filter "lib_pin_name == SCD"]
set macros         [get_cells -filter "ref_name == $sram_cell" *]
set macro_outputs  [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs   [get_pins -of_objects $macros -filter "direction == input"]
set track_ports    [get_ports {trk_data[*] trk_strobe}]
set input_bus      [get_ports {in_data[*] in_valid}]

proc end_name {path which} {
    set point [get_property $path $which]
    if {$point eq ""} {
        return "-"
    }
    return [get_full_name $point]
}

# Worst filtered path over all groups
proc worst {filter args} {
    set best [list "" "-" "-"]
    foreach path [find_timing_paths {*}$args] {
        set from  [end_name $path startpoint]
        set to    [end_name $path endpoint]
        set slack [get_property $path slack]
        if {($filter eq "" || [apply $filter $from $to])
            && ([lindex $best 0] eq "" || $slack < [lindex $best 0])} {
            set best [list $slack $from $to]
        }
    }
    return $best
}

# Other core paths
set other_core {{from to} {
    expr {![string match *read_data_q* $to] && ![string match *read_data_q* $from]
          && ![string match *u_sram* $from] && ![string match *u_sram* $to]
          && ![string match */RESET_B $to]}
}}
set return_registers [get_cells {u_core.u_xbar.readout_word* u_core.u_xbar.parity_return*}]

# Worst path of each class
set rows {}
lappend rows [list "SRAM access"                  slow [worst "" -scenes func_slow -path_delay max -through $macro_outputs]]
lappend rows [list "read return to the crossbar"  slow [worst "" -scenes func_slow -path_delay max -from $read_clocks \
                                                            -to $return_registers]]
lappend rows [list "bank request to the macro"    slow [worst "" -scenes func_slow -path_delay max -to $macro_inputs]]
lappend rows [list "read-data register hold"      fast [worst "" -scenes func_fast -path_delay min -to $read_data]]
lappend rows [list "track bus against trk_clk"    slow [worst "" -scenes func_slow -path_delay max -to $track_ports]]
lappend rows [list "track bus hold"               fast [worst "" -scenes func_fast -path_delay min -to $track_ports]]
lappend rows [list "input bus setup"              slow [worst "" -scenes func_slow -path_delay max -from $input_bus \
                                                            -to [all_registers -clock in_clk]]]
lappend rows [list "input bus hold"               fast [worst "" -scenes func_fast -path_delay min -from $input_bus \
                                                            -to [all_registers -clock in_clk]]]
lappend rows [list "reset recovery"               slow [worst "" -scenes func_slow -path_delay max -to [all_registers -async_pins]]]
lappend rows [list "reset removal"                fast [worst "" -scenes func_fast -path_delay min -to [all_registers -async_pins]]]
lappend rows [list "bound of one core period"     slow [worst "" -scenes func_slow -path_delay max \
                                                            -from [get_clocks in_clk] -to [get_clocks core_clk]]]
lappend rows [list "in_stall, one in_clk period"  slow [worst "" -scenes func_slow -path_delay max -to [get_ports in_stall]]]
lappend rows [list "worst other core path"        slow [worst $other_core -scenes func_slow -path_delay max \
                                                            -from [get_clocks core_clk] -to [get_clocks core_clk] \
                                                            -group_path_count 2000 -endpoint_path_count 1]]
lappend rows [list "scan hop into read register"  slow [worst "" -scenes shift_slow -path_delay min -to $read_scan]]
lappend rows [list "scan hop into read register"  fast [worst "" -scenes shift_fast -path_delay min -to $read_scan]]
lappend rows [list "shift hold"                   slow [worst "" -scenes shift_slow -path_delay min]]
lappend rows [list "shift hold"                   fast [worst "" -scenes shift_fast -path_delay min]]
lappend rows [list "capture hold"                 slow [worst "" -scenes capture_slow -path_delay min]]
lappend rows [list "capture hold"                 fast [worst "" -scenes capture_fast -path_delay min]]

#------------------------------------------------------------------------------
# Table
#------------------------------------------------------------------------------

set handle [open $table_file w]
puts $handle "# Paths of specification 19.11 on $layout_db, [expr {$extract ? {extracted} : {placement estimate}}],\
    [expr {$ideal ? {ideal} : {propagated}}] clocks"
puts $handle [format "%-30s %-5s %9s  %s" path corner slack "from -> to"]
foreach row $rows {
    lassign $row name corner result
    lassign $result slack from to
    set text [expr {$slack eq "" ? "-" : [format "%.3f" $slack]}]
    puts $handle [format "%-30s %-5s %9s  %s -> %s" $name $corner $text $from $to]
}
close $handle
puts "Path table: $table_file"
