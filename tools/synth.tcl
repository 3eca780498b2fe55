#==============================================================================
# synth.tcl  gatesyn script for the chip netlist
#==============================================================================

set top       mallee_dsf
set out_dir   build/synth
set netlist   $out_dir/$top.synth.v
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_cell RM_IHPSG13_1P_1024x64_c2_bm_bist

set_thread_count 8

#------------------------------------------------------------------------------
# Kit views
#------------------------------------------------------------------------------

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
         $kit/sg13g2_io/lef/sg13g2_io.lef \
         $kit/sg13g2_sram/lef/$sram_cell.lef

# Slow corner; the macro comes last, as the first file sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_cell}_slow_1p08V_125C.lib

# Pads come from the RTL only, and the layout swaps the flip-flops for scan
# flip-flops, so neither kind is chosen here. The cells that the kit marks
# dont_use stay barred. The instantiated clock gate sg13g2_slgcp_1 is one of
# them and is kept as placed.
set_dont_use {sg13g2_IOPad* sg13g2_sdf*}

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------

read_rtl -top $top $argv

# Units stay apart, so that every cell name carries its unit for the floorplan
set_keep_hierarchy {dsf_core in_port fill_ctrl outer_enc bank_xbar sram_bank
                    rd_sched trk_enc seq_ctrl ring_slave}

# Registers keep their names and polarity, one for one with the RTL, for the
# equivalence check and the sign-off comparison with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc constraints/synth.sdc

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

file delete -force $out_dir/stages
synthesize -effort high -stages $out_dir/stages

write_netlist -flat -paths $netlist

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

report_results                 > $out_dir/$top.results.rpt
report_estimate -path_count 4  > $out_dir/$top.estimate.rpt
report_checks -path_count 20   > $out_dir/$top.paths.rpt
report_cell_usage -flat        > $out_dir/$top.cells.rpt

# Cell count by unit, read from the netlist as written, with tie cells and
# buffers or inverters counted apart
set kinds {logic registers buffers ties clock_gates macros pads}
set units {}
set stream [open $netlist r]
while {[gets $stream line] >= 0} {
    if {![regexp {^\s+(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s+\($} $line -> master name]} continue
    set path [split $name .]
    if {[lindex $path 0] ne "u_core"} {
        set unit top
    } elseif {[llength $path] == 2} {
        set unit u_core
    } elseif {[string match g_trk* [lindex $path 1]]} {
        set unit [join [lrange $path 1 2] .]
    } else {
        set unit [lindex $path 1]
    }
    if {[string match sg13g2_IOPad* $master]} {
        set kind pads
    } elseif {[string match RM_* $master]} {
        set kind macros
    } elseif {[string match sg13g2_tie* $master]} {
        set kind ties
    } elseif {[string match sg13g2_*gcp_* $master]} {
        set kind clock_gates
    } elseif {[string match sg13g2_df* $master] || [string match sg13g2_sdf* $master]
              || [string match {sg13g2_dl[hl]*} $master]} {
        set kind registers
    } elseif {[get_property [get_lib_cells $master] is_buffer]
              || [get_property [get_lib_cells $master] is_inverter]} {
        set kind buffers
    } else {
        set kind logic
    }
    dict set units $unit 1
    incr count($unit,$kind)
    incr count(total,$kind)
}
close $stream

set report [open $out_dir/$top.units.rpt w]
set layout "%-16s %7s %7s %9s %7s %7s %11s %7s %7s"
puts $report [format $layout unit cells {*}$kinds]
foreach unit [concat [lsort -dictionary [dict keys $units]] total] {
    set row {}
    set cells 0
    foreach kind $kinds {
        set number [expr {[info exists count($unit,$kind)] ? $count($unit,$kind) : 0}]
        lappend row $number
        incr cells $number
    }
    puts $report [format $layout $unit $cells {*}$row]
}
close $report
