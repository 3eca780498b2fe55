.. ===========================================================================
.. 013_first_placement_125.rst : first placement of the 125 MHz grade
.. ===========================================================================

==================================================
Run 013: first placement of the 125 MHz grade
==================================================

The grade's synthesis at 8.0 ns and release 1.0's layout steps were run
unchanged on the patched copy, from the release floorplan, with scan
flip-flops, clock gates, OCV and uncertainty in. Only the constraints
differed (``GRADE=125``: core_clk and in_clk at 8.0 ns, every bound of one
period at 8.0 ns). The run went to placement, then through release 1.0's
clock tree and repair, so that the paths could be read with propagated
clocks before anything was changed for the grade. It was made in a scratch
copy, before commit acb2020, whose layout scripts had the grade variable
cleared, which leaves them release 1.0's (8 threads). The tables were
written by ``flow/path_table.tcl``.

1. Synthesis
============

Synthesis met every path at 8.0 ns except the SRAM access leg, which it
reads at -0.166 ns with ideal clocks and no derate (512 endpoints, TNS
-84.9 ns). The netlist has 25,942 cells by the synthesis count against
25,889 at 10 ns.

2. Paths against the estimates
==============================

The worst path of each class at placement (ideal clocks) and after release
1.0's clock tree and repair (propagated clocks, placement estimate of the
wires) are listed below against the estimates of specification 19.11. Setup
and recovery are at the slow corner, hold at the fast corner.

.. table:: Paths of the grade with release 1.0's layout steps

   ================================ ========== =========== ========== ===================================
   Path                             Estimate   Placement   Tree       Verdict
   ================================ ========== =========== ========== ===================================
   SRAM access, no skew             -0.6       -0.680      -0.684     held
   read return to the crossbar      +3.7       +3.717      +3.894     held
   bank request to the macro pins   +5.6       +6.708      +5.947     held
   track bus against trk_clk        +0.14      (ideal)     +0.308     held, 0.17 ns better
   track bus hold, fast             +0.40      (ideal)     +0.436     held
   input bus setup                  +1.2       +1.111      +1.632     held, 0.43 ns better
   input bus hold, fast             +0.74      +1.102      +0.621     held within 0.12 ns
   core reset recovery              +1.0       +2.115      -0.043     wrong by 1.04 ns
   bounds of one core period        +0.34      -0.147      -0.396     wrong by 0.74 ns
   in_stall, one in_clk period      +1.24      +2.056      +0.178     wrong by 1.06 ns
   worst other core path            +0.7       +1.347      +0.450     held
   scan hop into read register      +0.16      +0.161      +0.116     no skew yet, as at 10 ns
   ================================ ========== =========== ========== ===================================

The three misses have one cause each, read from their paths:

- Reset recovery. Repair strings the core reset net from u_rst_core's mux to
  the parity ring of track encoder 0 as a chain of 45 buffers, each 0.15 to
  0.46 ns, which arrives at 9.42 ns against 8.0. The estimate took release
  1.0's 27-buffer chain and only moved the period. Plan: a buffer tree on
  each reset net built by script before repair (specification 19.7).
- Bounds of one core period. The worst is the scan input in_data[0] into
  the SCD pin of its chain's first register, u_core.g_trk[0] next_word[5],
  2.7 mm from the pad. Behind the 5.0 ns input delay and the pad's 0.95 ns,
  eight inverters take 2.04 ns. The estimate assumed the 1.3 ns of release
  1.0's wire. Plan: none of its own; the grade's stitching and repair are to
  be read again at the tree.
- in_stall. The in_clk tree reaches the in_stall register at 1.88 ns at the
  slow corner, through the in_clk test mux and six levels, and the output
  pad rises in 4.90 ns into the board's 10 pF. The bound is one in_clk
  period from the clock's source edge, so the tree's latency counts in
  full. The estimate took 2.0 ns off release 1.0's slack and missed the
  longer tree. Plan: none; +0.18 ns holds, and it is watched.

3. Routing
==========

The layout went on to global route to read the congestion. The first global
route of this run overflowed 6,791 tracks on 3,604 edges and ended with 1
edge over. The first versions of the grade's scripts, with the bank scan
segments and the placer's timing pass left at its defaults, overflowed
27,031 tracks on 10,121 edges with the planned reset trees and 27,133 on
10,077 with them left out, and ended with 172 and 281 edges over, heaviest
in the channel of banks 4 and 5 at x 2,350 to 2,400 um. The half-perimeter
wire length at placement showed why:

.. table:: Wire length at placement by kind of net (um)

   ====================================== =========== =========== ===========
   Run                                    scan_en     resets      all nets
   ====================================== =========== =========== ===========
   release steps                          88,517      99,797      4,463,755
   grade, timing pass default, no trees   903,734     587,878     5,981,155
   grade, timing pass with no repair      82,723      86,109      4,530,257
   ====================================== =========== =========== ===========

The timing pass ran a repair that it kept, at an overflow of 0.19 and with
a worst slack of -4.59 ns, after which cells went on moving (the log
excerpt is in ``tools/README.rst``), so the buffer trees that it had built for
scan_en and the resets spanned the die. With
``-keep_resize_below_overflow 0`` on that pass in the grade, repair after
placement builds those trees from the final places. The first global route
then overflowed 7,395 tracks and ended with 1 edge over, and the wire
lengths are those of the last row.

4. Plan
=======

The grade's layout keeps release 1.0's floorplan, macro places and
settings, and adds the structure of specification 19: delayed read-data
leaves, one clock branch for the track outputs and trk_clk, planned reset
trees, and bank scan segments (run 014). No RTL stage was needed: every
miss above is a clock, reset or wire structure that the layout can mend.
