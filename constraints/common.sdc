#==============================================================================
# common.sdc  Forwarded clock, margins, derates and board of every mode
#==============================================================================

#------------------------------------------------------------------------------
# Forwarded track clock
#------------------------------------------------------------------------------

create_generated_clock -name trk_clk -source [get_ports core_clk] -divide_by 1 \
    [get_ports trk_clk]

# Propagated once the tree is built
if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}

#------------------------------------------------------------------------------
# Clock margins
#------------------------------------------------------------------------------

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

#------------------------------------------------------------------------------
# On-chip variation
#------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

#------------------------------------------------------------------------------
# Board
#------------------------------------------------------------------------------

# Load in pF, the unit of the kit's Liberty
set_load             10.0 [all_outputs]
set_input_transition 0.5  [all_inputs]
