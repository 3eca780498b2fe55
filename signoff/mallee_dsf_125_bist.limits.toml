# mallee-DSF 125 MHz grade with register clock gating and memory self-test: the specification's limits for the chip (one flat level)

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 standard cells

[limits]
ir_drop_pct = 3.0                  # static drop on each supply net

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5; TopMetal1 and TopMetal2 carry the grid and pad ring

[decks]
density = true                     # the chip is filled

# Clocks: functional mode, core and input bus at 125 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "in_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Clocks: scan shift and capture, 25 MHz on the core clock pad
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Any other clock, such as the forwarded trk_clk
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

# Input bus, to in_clk: the sender's figures, which do not scale with the clock
[[timing.port]]
name = ["in_data*", "in_valid"]
modes = ["func"]
input_ns = [1.0, 5.0]

# Track bus, to the forwarded trk_clk: the receiver's window, unchanged
[[timing.port]]
name = ["trk_data*", "trk_strobe"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Register ring, to ring_clk: 16 ns input delay, 2 ns input hold, 12 ns clock-to-out
[[timing.port]]
name = ["ring_in"]
modes = ["func"]
input_ns = [2.0, 16.0]

[[timing.port]]
name = ["ring_out", "fault"]
modes = ["func"]
output_ns = [-2.0, 28.0]

# Scan shift and capture, to core_clk
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]

# Board load on every output
[[timing.port]]
name = ["*"]
load_ff = 10000.0

# Throughput and underrun in core cycles, from the workload run's FIGURE lines
[[goal]]
figure = "bench_subset_cycles"
max = 11520

[[goal]]
figure = "bench_underruns"
max = 0

# The outline of release 1.0: 3,700 x 2,520 um, the same die and package
[[goal]]
figure = "die_area_um2"
max = 9324000
