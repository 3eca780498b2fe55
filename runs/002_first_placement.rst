.. ===========================================================================
.. 002_first_placement.rst : first placement on the designed floorplan
.. ===========================================================================

===================================
Run 002: first placement
===================================

The netlist of run 001 was placed on the floorplan derived from the bank
stack, with scan flip-flops swapped in, 16 chains stitched by location and
timing-driven global placement at 8 threads. The die is 3,620 x 2,520 um. Its
height follows the bank stack (1,765.84 um of macros, channels and halos) and
its width the cell area at the specification's 56% utilization, so it came
out narrower than the plan's first figure of 3.8 mm.

.. table:: Placed figures at the slow corner, ideal clocks

   ========================= ================
   Item                      Value
   ========================= ================
   setup WNS, TNS            +0.677 ns, 0
   hold WNS                  -0.658 ns
   cell area                 781,498 um2
   macro area                2,111,569 um2
   utilization               56.6 %
   scan chains               16, 505 to 506 flip-flops, 140 lockup latches
   ========================= ================

The read path of every bank was timed in three legs (request to the macro,
macro to the read-data register, read-data register to the crossbar return).
The macro leg binds at about 1.19 ns everywhere, because the read-data
registers sit at the A_DOUT pins. The farthest bank is bank 3, 1.92 mm from
its farthest A_DOUT pin to the crossbar, with 6.57 ns to spare on that leg.

.. table:: Read-path slack by bank (ns)

   ===== ========= ========= ========= ==========
   Bank  Request   Macro     Return    Distance
   ===== ========= ========= ========= ==========
   0     8.829     1.194     6.647     1.72 mm
   1     8.815     1.181     6.898     1.54 mm
   2     8.800     1.179     6.653     1.56 mm
   3     8.796     1.198     6.565     1.92 mm
   4     8.811     1.198     4.126     0.94 mm
   5     8.809     1.192     6.349     1.62 mm
   6     8.801     1.187     6.211     1.66 mm
   7     8.805     1.205     4.191     0.90 mm
   ===== ========= ========= ========= ==========

The hold misses are at the SRAM A_DIN and A_ADDR inputs, as the plan
expected, and go to the clock-tree stage. The placed netlist was proved
equal to the RTL, and sign-off's early run passed sdc, constrained and
exceptions on the placed DEF. Not yet done: clock trees, the output-hold
delay of the track and ring pads, routing.
