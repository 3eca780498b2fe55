.. ===========================================================================
.. 015_first_signoff_125.rst : first whole sign-off run of the 125 MHz grade
.. ===========================================================================

==================================================
Run 015: first whole sign-off of the 125 MHz grade
==================================================

The grade's first layout with its own structure went to GDS with seal ring,
fill and slits and through one whole sign-off run, from the grade's copy at
commit acb2020, without ``--record``. The run took 44 min 26 s, 2,662 s of
it in DRC.

.. code-block:: text

   FAIL  crossings    11 of 12 items passed, 132 s
         fail synchroniser/u_core.u_in_port.write_gray: u_core.u_in_port.read_gray[0] to
         u_core.u_in_port.u_read_gray_sync.first_stage[0]: stage 1 of 2 (...) must feed one
         flip-flop of its own clock and nothing else, and feeds scan_lockup_11_0, ...
   FAIL  routing      4 of 5 items passed, 500 s
   PASS  drc          3 of 3 items passed, 2662 s
   PASS  lvs          24 of 24 items passed, 1164 s
   SIGNOFF FAIL mallee_dsf_125 (not signed off): 27 passed; failed: crossings, routing, record

Every timing, electrical, clock, equivalence, frozen, power, drop, DRC and
LVS item passed at the first pass. The gate-level runs passed 24 of 24 on the
grade's synthesized and routed netlists at 8.0 ns, which covers the netlist
part of R19.

.. table:: Figures of the first pass

   ============================= =============================================
   Figure                        Value
   ============================= =============================================
   setup slack, func slow        +0.249 ns
   hold slack, every mode        +0.143 ns (func fast)
   SRAM access, worst bank       +0.319 ns (bank 5)
   track bus, setup and hold     +0.474 ns, +0.422 ns
   reset recovery                +1.970 ns
   bound of one core period      +0.249 ns (in_data[0] into chain 0)
   power at the workload         128.9 mW, 60.5 mW in the pads
   static drop                   4.43 mV, 0.37 %
   cell area, utilization        845,494 um2, 56.2 %
   ============================= =============================================

Three items failed:

- crossings. The stitcher closed a run of registers on one clock branch
  with u_read_gray_sync.first_stage[0], so the lockup latch to the next
  branch hung on a synchronizer's first stage. Sign-off allows a first stage
  to feed only its second stage. Release 1.0's chains had the same hazard and
  missed it by the order of their registers. Fixed in run 016.
- routing top_layer, the item that counts the bond pads' ports as nets on
  TopMetal2 (``tool:`` row of the release levels). The grade's row was added
  to ``signoff/pending`` after this run.
- record: the level had no row in ``runs/signoff.csv`` yet, as the run was
  made without ``--record``.

The project's floorplan check on this layout failed its chain item, with
chains of 470 to 540 flops against a spread of 5%, since a band edge that
fell inside a delayed bank moved to the bank's end. Its scan shift
simulation (16 chains) and four-state reset simulation passed. Both are
mended in run 016.
