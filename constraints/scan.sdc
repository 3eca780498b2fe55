#==============================================================================
# scan.sdc  Test mode constraints with scan enable free
#==============================================================================

#------------------------------------------------------------------------------
# Clock
#------------------------------------------------------------------------------

create_clock -name core_clk -period 40.0 [get_ports core_clk]

source constraints/common.sdc

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------

# Test mode puts every register on core_clk through the clock muxes and hands
# rst_n straight to the resets
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free here, so that a layout run on this file repairs hold on
# the shift and capture paths together. shift.sdc and capture.sdc hold it.

#------------------------------------------------------------------------------
# Tester ports, to core_clk
#------------------------------------------------------------------------------

# Budgets count from the clock's edge at its pad, so no reference pin is named
set test_inputs [get_ports {in_data[*] in_valid in_clk ring_clk ring_in rst_n scan_en}]
set_input_delay -clock core_clk -min  1.0 $test_inputs
set_input_delay -clock core_clk -max 10.0 $test_inputs

set test_outputs [get_ports {in_stall trk_data[*] trk_strobe ring_out fault}]
set_output_delay -clock core_clk -min  0.0 $test_outputs
set_output_delay -clock core_clk -max 10.0 $test_outputs
