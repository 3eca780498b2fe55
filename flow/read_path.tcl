#==============================================================================
# read_path.tcl  Read-path slack by bank on the final layout
#==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set layout_db   [setting_from_env READ_PATH_DB    $build_dir/final.odb]
set parasitics  [setting_from_env READ_PATH_SPEF  ""]
set table_file  [setting_from_env READ_PATH_TABLE $report_dir/read_path.txt]

foreach lib $lib_files(slow) {
    read_liberty $lib
}
read_db $layout_db

set ::clock_tree_built 1
read_sdc $sdc_file

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

# Sign-off's extraction when it exists. Until then the router's own
# extraction can stand in, and the table says so.
if {$parasitics eq "extract"} {
    extract_parasitics -ext_model_file $rcx_rules -for_timing
} elseif {[file exists $parasitics]} {
    read_spef $parasitics
} else {
    error "no parasitics file: '$parasitics'"
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Crossbar return registers, for readout and for the outer encoder
set return_registers [get_cells {u_core.u_xbar.readout_word* u_core.u_xbar.parity_return*}]
if {[llength $return_registers] == 0} {
    error "no crossbar return registers"
}

#------------------------------------------------------------------------------
# Three legs by bank
#------------------------------------------------------------------------------

# Request registers to the macro's inputs, the macro's clock to the read-data
# registers, and those registers to the crossbar return. The distance runs
# from the farthest A_DOUT pin to the return register.
proc worst_path {args} {
    return [lindex [find_timing_paths -path_delay max {*}$args] 0]
}

proc slack_text {path} {
    if {$path eq ""} {
        return "-"
    }
    return [format "%.3f" [get_property $path slack]]
}

proc point_name {path side} {
    if {$path eq ""} {
        return "-"
    }
    return [get_full_name [get_property $path $side]]
}

set table [open $table_file w]
puts $table "# bank instance request_ns access_ns return_ns distance_mm request_start access_end return_end"
puts $table [format "# period %.3f" [get_property [get_clocks core_clk] period]]
foreach macro [lsort [get_cells -filter "ref_name == $sram_cell" *]] {
    set name [get_full_name $macro]
    if {![regexp {u_bank_(\d+)} $name -> bank]} {
        continue
    }
    set inputs  [get_pins -of_objects $macro -filter "direction == input"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set readers [get_cells -of_objects [get_fanout -from $outputs -endpoints_only]]
    set request [worst_path -to $inputs]
    set access  [worst_path -through $outputs]
    set return  [worst_path -from $readers -to $return_registers]

    set distance 0.0
    set target   NULL
    if {$return ne ""} {
        set target [$block findInst [get_full_name [get_property [get_property $return endpoint] instance]]]
    }
    if {$target ne "NULL"} {
        lassign [$target getLocation] target_x target_y
        foreach iterm [[$block findInst $name] getITerms] {
            if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
                set box [$iterm getBBox]
                set length [expr {(abs([$box xMin] - $target_x) + abs([$box yMin] - $target_y)) / double($dbu) / 1000.0}]
                set distance [expr {max($distance, $length)}]
            }
        }
    }
    puts $table [format "%s %s %s %s %s %.3f %s %s %s" $bank $name \
        [slack_text $request] [slack_text $access] [slack_text $return] $distance \
        [point_name $request startpoint] [point_name $access endpoint] [point_name $return endpoint]]
}
close $table
