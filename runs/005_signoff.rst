.. ===========================================================================
.. 005_signoff.rst : whole sign-off run on the frozen layout
.. ===========================================================================

===================================
Run 005: whole sign-off run
===================================

The whole sign-off run was made on the layout of run 004, from a clean
checkout at commit 2bb6b2c, in every mode (func, shift, capture) at the slow,
typical and fast corners. Its first lines, in the order they finished:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   FAIL  structure    5 of 6 items passed
           fail latch: 140 latches not listed under [[allow]] what = "latch"
   PASS  bench        16 of 16 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   FAIL  crossings    3 of 4 items passed
           fail unlisted/func: 1069 crossings with no [[crossing]] entry
   PASS  coverage, grid, parasitics, electrical, macros, slack, corners,
         exceptions, constrained, clocks, sdc, gatesim (22 of 22), power
   FAIL  routing      4 of 5 items passed
           fail top_layer: 45 nets above Metal5: core_clk on TopMetal2 at
           1443.000 105.000 um ...
   FAIL  equiv        5 of 6 items passed
           fail registers: 7991 of 8133 registers' next states differ
   ERROR ir           power.sources ... lies on no wire of VDD
   PASS  mutants      2 of 2 items passed
   FAIL  rtl          5 of 6 items passed
   PASS  lvs          24 of 24 items passed

Five of the misses were faults of the configuration, not of the design. The
lockup latches were not allowed, the crossings had no entries, the scan that
the layout adds was not declared as inserted, so equiv and rtl compared the
scan path with scan_en free, and the feed points for the drop lay on the bond
pads rather than on the supply wires. Each was mended in the configuration
and checked again with ``--only`` on the same layout:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed     ir_drop_pct=0.284 ir_drop_mv=3.406
   PASS  crossings    12 of 12 items passed

The first crossings entry for the resets failed in capture mode, where rst_n
reaches the encoders' clock-gate enables through the synchronizers' test
bypass; the reset scheme now applies to func, and the test modes have an
entry of their own.

.. table:: Figures of run 005

   ============================ ====================================
   Figure                       Value
   ============================ ====================================
   setup slack, func slow       +1.360 ns
   setup slack, shift slow      +17.361 ns
   hold slack, worst (fast)     +0.039 ns
   port skew                    0.164 ns
   clock slew at typical        53 ps
   power at the workload        102.2 mW, 48.6 mW of it in the pads
   static drop                  3.4 mV (0.28 %)
   utilization                  55.8 %
   ============================ ====================================

The project's own checks ran on the same layout: the read-path table (every
leg positive, farthest bank 3 at 1.95 mm with 1.489 ns), the grid current
against the technology LEF's DC limits (worst TopVia2 at 0.89 of 10 mA a cut,
drop 3.41 mV), the four-state reset run of the RTL (no control output
unknown after rst_n), and the scan shift simulation of the final netlist (16
chains, 8,082 flip-flops, every pattern out after exactly its chain's length,
no error).

DRC had not finished when the session ended. The front-end, well and four of
the six extra-rule parts were clean; one extra-rule part held 160 markers,
M2Fil.b 126, M3Fil.b 10 and M4Fil.b 12 (fill shapes too close to routed
metal) and Slt.c.TM1 6 and Slt.c.TM2 6 (wide top-metal supply shapes without
slots). The back-end, density and first extra-rule parts were still running,
and so the run wrote no verdict and no runs/signoff.csv. The routing miss
stays open in ``signoff/pending``: the chip's signal ports are its bond pads
on TopMetal2, which the requirement gives to the pad ring and the locked
layer limit counts as signal nets.
