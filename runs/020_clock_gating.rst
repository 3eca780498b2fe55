.. ===========================================================================
.. 020_clock_gating.rst : release 2.1, measurement, gated RTL and layout
.. ===========================================================================

===================================================================
Run 020: register clock gating, measured and laid out (release 2.1)
===================================================================

Release 2.0 draws 128.56 mW at the workload. This run measured what clock
gates on its rarely loaded register groups could recover, checked the gated
RTL against the bench, laid it out at 8.0 ns and measured sign-off's power
of the gated layout. The layout and the measurement were made from the
working tree that became commit 4210335.

1. Measurement before building
==============================

``checks/power_groups.py`` read sign-off's per-instance power and activity of
release 2.0 from run 018 (final DEF 7f2e40fb) and the final netlist. The
four groups hold 1,616 flip-flops drawing 10.20 mW, their clock leaves 3.21
mW and the macro pins they drive 3.28 mW. Its estimate of the saving was
9.7 to 13.4 mW, well above the 3 mW below which no release would be made.
Specification section 20.3 holds the table.

.. code-block:: text

   group                      flops    flop  clkpin    leaf   macro   duty     low    high
   in_port word store           512   1.952   1.827   0.729   0.000 0.0193   2.093   2.551
   bank_xbar read data          512   3.040   2.009   1.361   0.000 0.1740   2.783   2.783
   bank_xbar request address     80   0.584   0.286   0.145   0.022 0.3480   0.371   0.530
   bank_xbar request data       512   4.624   1.968   0.974   3.258 0.3480   4.662   7.652
   net saving estimate 9.73 to 13.40 mW, middle 11.57 mW

2. Gated RTL
============

The gated copy (``make lp-function``: design, bench, coverage, mutants, with
release 1.1's bench unchanged) passed at 8.0 ns. The workload stayed
bit-exact at 11,520 cycles a subset with no underrun, so the read-data gate
opens for the edge that loads A_DOUT (review finding R22).

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 33 s
   PASS  coverage     3 of 3 items passed, 40 s
   PASS  mutants      2 of 2 items passed, 172 s
   figures: bench_subset_cycles=11520 bench_underruns=0

Coverage is 99.6% of lines and 99.5% of branches. The draw caught 28 of 30
mutants and 18 of 20 control mutants. The survivors are 21 (the outer
encoder's stage enable), 23 (a synchronizer's second stage without reset),
101 (the FIFO read pointer's top bit) and 110 (the readout start), the same
changes as release 1.1's survivors 20, 22, 100 and 110 in logic that the
patch does not touch, whose proofs and unit test are described in
mallee-DSF specification, section 17.1. No mutant of the gating logic survived. The draw
changed the clock of one new gate (mutant 12, caught) and the access
enable ahead of a request gate (mutant 94, caught).

3. Layout
=========

``make lp-gds`` laid out the gated netlist with the grade's steps, from
synthesis to routing in about 2 minutes and to GDS in 11 minutes at 8
threads. The final DEF is caca0d0b, with 37,271 cells at 56.1%
utilization, against 37,426 cells for release 2.0.

.. code-block:: text

   Read delay: bank 0, 8 leaves from clknet_9_6__f__020_, 12 tree buffers left empty removed,
       dlygate4sd3_1, 0.954 ns later at slow, 0.401 at fast; access -0.716 to 0.160,
       return 3.261 to 2.636 ns
   Read delay: every read-data register has its bank's gate at the head of its clock path
   Stitch: 16 chains of 505 to 506 flops, 232 lockups
   Stitch: 78 clock branches

Global routing ended with one edge over capacity, as earlier layouts of the
grade did (run 014), and detailed routing with no violation. The flow's
timing after each stage is listed below (the router's extraction).

.. table:: Timing of the gated layout, ns

   ============================ ========= ========= ========= =========
   Stage                        func slow func fast scan slow scan fast
                                setup     hold      hold      hold
   ============================ ========= ========= ========= =========
   after the tree                +0.208    +0.100    +0.201    +0.100
   detailed route, extracted     +0.284    +0.075    +0.168    +0.075
   hold ECO, final               +0.284    +0.142    +0.384    +0.142
   ============================ ========= ========= ========= =========

The finish step's report of the 32 gates gives clock gating setup of at
least +1.870 ns at slow (bank 1's data gate) and hold of at least +0.194 ns
at fast (bank 4's read gate), whose enable comes from a register beside it
on the same tap.

The check after the tree passed on all eight banks, 64 registers each, with
three or four buffer and delay cells below each gate. To see it fail, the
tree step was run on the same placement with the gating variable empty, so
that the released step built the leaves:

.. code-block:: text

   FAIL bank 0: 64 of 64 read-data registers are not behind
        u_core.u_xbar.g_bank[0].u_read_gate.u_icg; u_core.u_xbar.g_bank[0].read_data_q[0]$_DFF_P_
        is clocked from clkbuf_2_0__f__020_
   ...
   READ GATE FAIL: 8 of 8 banks

The floorplan check (54.9% at placement, 65 pads, 16 chains, signal layers
Metal2 to Metal5), the proof of the placed netlist against the gated RTL
(EQUIVALENT, scan_en held at 0) and sign-off's early run (sdc, constrained,
exceptions) passed on the placement.

4. Power
========

``signoff run --only power,ir,slack,clocks`` on the gated layout gave 116.96
mW at the workload, 11.60 mW below release 2.0's 128.56 mW at the same
activity, inside the estimate. Specification section 20.4 holds the
breakdown and sets the release's power goal at 120.0 mW.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 58 s
   PASS  clocks       21 of 21 items passed, 98 s
   PASS  power        5 of 5 items passed, 118 s
   PASS  ir           2 of 2 items passed, 218 s
   figures: power_mw=116.96 period_ns=8 setup_slack_ns=0.23247 hold_slack_ns=0.13877

The static drop was 4.21 mV (0.35%) on VSS and 3.73 mV on VDD.

5. Releases before it
=====================

With the gating variable empty, the flow changes leave the earlier releases
as they were: the grade rebuilt to final DEF 7f2e40fb, release 1.0 to
28367f4c and the fault mask ECO to 1b0f14ed.
