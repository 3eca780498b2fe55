.. ===========================================================================
.. 008_signoff.rst : whole sign-off run after the hold ECO, recorded
.. ===========================================================================

==================================================
Run 008: whole sign-off run after the hold ECO
==================================================

``make signoff`` was run from a clean checkout at commit 6305097, with the
hold ECO of run 007 and the denser slits of commit 166d056, and with
``--record``. The layout stages were rebuilt from the floorplan and gave a
final DEF identical to the byte with that of run 007 (sha256 28367f4c...), so
the GDS stages were not run again. The sign-off run took 90 minutes, most of
it in DRC (5,392 s, of which the first extra-rule part alone took about 80
minutes on one core).

.. code-block:: text

   PASS  lock, design, size, structure, bench (16 of 16), placement,
         antenna, grid, parasitics, equiv, electrical, crossings, coverage,
         slack (63 of 63), macros, corners, rtl, exceptions, constrained,
         clocks, sdc, gatesim (22 of 22), power, mutants, ir, lvs (24 of
         24), drc (3 of 3, 5392 s), goals (3 of 3)
   OPEN  routing      4 of 5 items passed
   PASS  drc          note: not counted: 833 markers inside black boxes,
                      where a bond pad meets its I/O cell (Pad.fR_M2 ...)
   SIGNOFF OPEN mallee_dsf (not signed off): 28 passed; open: routing;
         not applicable: frozen, rebuilt, levels, faults, record

The only open item is the routing check's top_layer, which counts the 45
bond-pad ports on TopMetal2 as signal nets above Metal5. It stands in
``signoff/pending`` as a fault of the command, and the floorplan check's
routing-layer item covers the signal wires and vias instead.

.. table:: Figures of run 008 against run 006

   ================================ ================ ================
   Figure                           Run 006          Run 008
   ================================ ================ ================
   setup, slow corner               +1.360 ns        +1.357 ns
   hold, fast corner                +0.039 ns        +0.140 ns
   output hold, fast corner         +0.397 ns        +0.397 ns
   port skew                        0.164 ns         0.166 ns
   static IR drop, worst rail       0.28 %           0.29 % (3.43 mV)
   power at the workload            102.2 mW         102.5 mW
   cell area                        822,908 um2      836,614 um2
   DRC markers counted              4 (Slt.i_TM1)    0
   mutants, all and control         27/30, 18/20     27/30, 18/20
   coverage, lines and branches     99.6, 99.5 %     99.6, 99.5 %
   ================================ ================ ================

The project's own checks were run by the same ``make signoff`` on this
layout. The testbench's release run (access in the first cycle after each
reset) was added after commit 6305097, so run 008's bench, gatesim and
mutant figures are without it.
