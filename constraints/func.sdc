#==============================================================================
# func.sdc  Functional mode constraints
#==============================================================================

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------

# The grade variable selects the core period: 10 ns for releases 1.0 and 1.1,
# 8.0 ns for the 125 MHz grade. in_clk runs at the core period in both, and
# every bound of one core or in_clk period below follows it.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "125"} {
    set core_period 8.0
} else {
    set core_period 10.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name in_clk   -period $core_period [get_ports in_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

source constraints/common.sdc

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------

# Test controls are low in functional mode, so each domain runs on its own clock
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

#------------------------------------------------------------------------------
# Input bus, to in_clk
#------------------------------------------------------------------------------

# Port budgets count from the clock's edge at its pad, so no register is named
# as a reference pin
set input_bus [get_ports {in_data[*] in_valid}]
set_input_delay -clock in_clk -min 1.0 $input_bus
set_input_delay -clock in_clk -max 5.0 $input_bus

# in_stall is synchronized by the sender, so it is only held to one in_clk
# period
set_max_delay  $core_period -to [get_ports in_stall]
set_false_path -hold -to [get_ports in_stall]

#------------------------------------------------------------------------------
# Track bus, to trk_clk
#------------------------------------------------------------------------------

set track_bus [get_ports {trk_data[*] trk_strobe}]
set_output_delay -clock trk_clk -min 0.0 $track_bus
set_output_delay -clock trk_clk -max 4.0 $track_bus

#------------------------------------------------------------------------------
# Register ring, to ring_clk
#------------------------------------------------------------------------------

set_input_delay  -clock ring_clk -min  2.0 [get_ports ring_in]
set_input_delay  -clock ring_clk -max 16.0 [get_ports ring_in]

set ring_outputs [get_ports {ring_out fault}]
set_output_delay -clock ring_clk -min -2.0 $ring_outputs
set_output_delay -clock ring_clk -max 28.0 $ring_outputs

#------------------------------------------------------------------------------
# Reset
#------------------------------------------------------------------------------

# rst_n is asynchronous to every clock and is released through a synchronizer
# in each domain, so only its delay is bounded.
set_max_delay  $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

#------------------------------------------------------------------------------
# Clock domain crossings
#------------------------------------------------------------------------------

# The three pad clocks have no phase relation. Paths between them stay timed
# under the bounds below.
set_clock_groups -asynchronous -allow_paths \
    -group {core_clk trk_clk} -group in_clk -group ring_clk

# FIFO write pointer in Gray code, and FIFO words, which are read only after
# the pointer has passed its synchronizer. One core period bounds their skew.
set_max_delay  $core_period -ignore_clock_latency -from [get_clocks in_clk] -to [get_clocks core_clk]
set_false_path -hold                      -from [get_clocks in_clk] -to [get_clocks core_clk]

# FIFO read pointer in Gray code into a synchronizer
set_max_delay  $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks in_clk]
set_false_path -hold                      -from [get_clocks core_clk] -to [get_clocks in_clk]

# Run and FIFO level flags and event toggles, each into a synchronizer
set_max_delay  $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold                      -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Start toggle into a synchronizer, SETS, which stands still while the toggle
# crosses, and the soft reset into the core's reset synchronizer
set_max_delay  $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold                      -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Overflow request toggle into a synchronizer
set_max_delay  $core_period -ignore_clock_latency -from [get_clocks in_clk] -to [get_clocks ring_clk]
set_false_path -hold                      -from [get_clocks in_clk] -to [get_clocks ring_clk]

# Overflow acknowledge into a synchronizer, and the soft reset into the in_clk
# reset synchronizer
set_max_delay  $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks in_clk]
set_false_path -hold                      -from [get_clocks ring_clk] -to [get_clocks in_clk]
