#==============================================================================
# synth.sdc  Functional mode constraints as synthesis reads them
#==============================================================================

source constraints/func.sdc

#------------------------------------------------------------------------------
# Forwarded clock estimate
#------------------------------------------------------------------------------

# The forwarded clock leaves through an output pad, as the track bits do, but
# synthesis takes it as ideal at its port. The pad's delay at 10 pF, rounded
# down, stands in for that path so that the track outputs are not overbuilt.
# The clock tree carries this delay in the layout, so no other mode sets it.
set_clock_latency -source 4.0 [get_clocks trk_clk]
