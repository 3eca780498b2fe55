.. ===========================================================================
.. 014_clock_structure_125.rst : clock, reset and scan structure of the grade
.. ===========================================================================

==============================================================
Run 014: clock, reset and scan structure of the 125 MHz grade
==============================================================

The grade's layout adds four structures to release 1.0's steps, each built
by script behind the grade variable. The figures below are from the layout
of commit 21d901c (8 threads), after the tree and repair (placement
estimate of the wires) and at the end of the flow (the router's
extraction). The release run 017 rebuilt the same layout from a clean
checkout.

1. Delayed read-data leaves
===========================

After the tree is built, each bank's 64 read-data registers are taken off
the leaves that the tree gave them and hung on a branch of their own: one
or two delay cells, an sg13g2_buf_8, and eight sg13g2_buf_8 leaves of eight
registers each, in order along the macro's A_DOUT pins. The branch is fed
from the net that feeds the leaf of the bank's A_CLK, or the nearest net
above it with room under the fanout limit of 8. The delay of each bank is
the shortest of five steps (dlygate4sd1, sd2, sd3, sd3+sd1, sd3+sd2) that
brings its access leg to +0.15 ns at the tree, with the return leg kept
above +0.5 ns. Tree buffers left without loads were removed (0 to 3 a bank).

.. table:: Delay of each bank at the tree (ns)

   ==== ============== ======== ======== ========= ========= ========= =========
   Bank Delay cells    Later,   Later,   Access    Access    Return    Return
                       slow     fast     before    after     before    after
   ==== ============== ======== ======== ========= ========= ========= =========
   0    sd3 + sd2      1.130    0.466    -0.856    +0.151    +3.518    +2.320
   1    sd3 + sd2      1.126    0.493    -0.939    +0.147    +3.484    +2.331
   2    sd3 + sd2      0.879    0.378    -0.735    +0.158    +3.526    +2.658
   3    sd3 + sd1      0.889    0.414    -0.687    +0.233    +3.594    +2.682
   4    sd3 + sd2      1.012    0.416    -0.636    +0.162    +3.621    +2.597
   5    sd3 + sd2      0.921    0.449    -0.735    +0.149    +3.632    +2.494
   6    sd3 + sd2      0.808    0.386    -0.611    +0.174    +3.555    +2.759
   7    sd3 + sd2      0.816    0.360    -0.630    +0.172    +3.694    +2.871
   ==== ============== ======== ======== ========= ========= ========= =========

"Later" is the move of the registers' latest clock arrival at slow and
earliest at fast, which includes the branch's own buffers. The spec's
estimate of 0.8 ns held for banks 2, 3, 6 and 7. Banks 0, 1, 4 and 5 needed
up to 1.13 ns, because the tree reached their A_CLK pins 0.25 ns later than
banks 2, 3, 6 and 7 (2.07 against 1.82 ns at slow) and their access legs
started 0.2 to 0.3 ns worse. Hold into the read-data registers stayed at
+2.07 ns or more at fast. At the end of the flow the access leg held
+0.378 ns (bank 6) and the return leg +3.170 ns.

2. Track bus and trk_clk
========================

The 17 track output registers and the trk_clk pad's c2p pin were taken off
their leaves and hung on one sg13g2_buf_8 with three sg13g2_buf_8 leaves of
six sinks each by height, fed two levels above the sinks as the tree fed
trk_strobe's leaf (here the nearest net with room, clknet_leaf_10). Every
sink is then two equal buffers below one net. Each track then took
dlygate4sd3 cells only while its hold at the fast corner stayed under
0.20 ns at the tree, and the last cell was trimmed to the smallest that
still held. Twelve tracks took two sd3 cells, and trk_data[6] to [9] and
trk_strobe took two sd3 and an sd1, against four sd3 on every track in
release 1.0. The margin of 0.20 ns at the tree allows for the placement
estimate reading fast hold about 0.2 ns lower than the routed extraction
(run 013's tree against its route).

.. table:: Lag of the track data behind trk_clk at the pins, end of the flow (ns)

   ======================== ============ ============ ===================
   Tracks                   Lag, slow    Lag, fast    Window
   ======================== ============ ============ ===================
   trk_data[0] to [5],      3.006 to     0.425 to     0.05 to 3.70
   [10] to [15]             3.032        0.433
   trk_data[6] to [9]       3.216 to     0.521 to     0.05 to 3.70
                            3.224        0.524
   trk_strobe               3.279        0.539        0.05 to 3.70
   ======================== ============ ============ ===================

The lag is the data's arrival at its pin less trk_clk's at its own pin,
late data against an early clock at slow and early data against a late
clock at fast, common path credited. The spread over the corners, 0.43 to
3.28 ns, fits the window of 3.65 ns with +0.421 ns of setup and +0.375 ns of
hold. Release 1.0's structure at 8.0 ns gave +0.308 and +0.436 ns (run 013).

3. Reset trees
==============

Each reset net leaves its synchronizer's bypass mux. After placement a
script clusters its loads by halving along the longer side into groups of at
most eight, puts a buffer at each group's centre (sg13g2_buf_4 at the loads,
buf_8 above, buf_16 higher), and clusters the buffers in turn. Repair then
sizes them and adds repeaters on the longer wires.

.. table:: Reset trees at the end of the flow

   ====================== ====== ============== ========= ================
   Net from               Loads  Planned        Buffers   Longest chain
                                 (levels)       at end
   ====================== ====== ============== ========= ================
   u_rst_core.u_mux       2,309  331 (3)        472       22
   u_rst_in.u_mux         597    87 (3)         105       13
   u_rst_ring.u_mux       82     13 (2)         19        7
   u_rst_core_hard.u_mux  24     3 (1)          3         3
   u_rst_in_hard.u_mux    6      0              4         4
   ====================== ====== ============== ========= ================

The worst recovery slack at slow is +2.045 ns (to g_trk[15]'s output
register) and the worst removal slack at fast +0.405 ns, against -0.043 ns
and a chain of 45 repair buffers with release 1.0's steps at 8.0 ns (run
013) and 27 buffers in release 1.0 at 10 ns. Two other versions were
tried first. With buf_2 at the loads and the planned buffers kept from
repair, repair strung slew repeaters along the long wires at each step
(21 buffers at placement, 37 after the tree, 47 after routing) and recovery
fell to +0.72 ns. Built from the places of the first, unrepaired placement,
the trees no longer matched the cells after the timing pass (chain 29).

4. Scan
=======

Each bank's read-data registers are one segment of one chain. A bank joins
the band of its mean height, which takes 64 fewer other registers, so the
16 chains stay at 505 or 506 flops. The segment goes in whole, in either
direction, where it lengthens its chain least, never at a chain's start or
end and never behind a synchronizer's first stage. The stitcher takes each
delayed bank as a clock branch of its own, so a lockup latch enters and
leaves every segment (155 lockups in all, against 141 in release 1.0). A
synchronizer's first stage that would end its branch's run moves to the
run's head, so that no first stage feeds a lockup.

.. table:: Shift and capture hold at the end of the flow (ns)

   ================================ ========== ==========
   Path                             Slow       Fast
   ================================ ========== ==========
   scan hop into a read register    +0.537     +0.189
   any shift or capture path        +0.383     +0.147
   ================================ ========== ==========

The worst hops into the read-data registers are now inside a segment,
between registers of one delayed branch. The estimate of -0.4 and -0.2 ns
for a hop from an undelayed register did not arise.

5. Paths at the end of the flow
===============================

.. table:: Paths of specification 19.11, end of the flow, router's extraction (ns)

   ================================ ========== ============ ==========
   Path                             Estimate   First        Grade
                                    (19.11)    placement,   layout
                                               tree
   ================================ ========== ============ ==========
   SRAM access with the skew        +0.1       -0.684       +0.378
   read return to the crossbar      +2.85      +3.894       +3.170
   bank request to the macro pins   +5.6       +5.947       +5.972
   read-data register hold, fast    +2.1       +2.454       +2.068
   track bus against trk_clk        +0.14      +0.308       +0.421
   track bus hold, fast             +0.40      +0.436       +0.375
   input bus setup                  +1.2       +1.632       +1.093
   input bus hold, fast             +0.74      +0.621       +0.854
   core reset recovery              +1.0       -0.043       +2.045
   bounds of one core period        +0.34      -0.396       +0.348
   in_stall, one in_clk period      +1.24      +0.178       +0.926
   worst other core path            +0.7       +0.450       +1.375
   ================================ ========== ============ ==========

The bound of one core period is again the scan input in_data[0] into the
SCD pin of chain 0's first register, 2.7 mm from its pad, now repaired to
+0.348 ns. The layout reached the end of the flow with 0 router violations,
0 antenna violations and no global-route overflow, at 56.1% utilization.
Earlier layouts of the grade ended global routing with 1 edge over (runs
013 and 015). They were routed in detail only as trials, and there detailed
routing cleared the edge (run 015, 0 router violations).
