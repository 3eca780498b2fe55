.. ===========================================================================
.. 006_signoff.rst : whole sign-off run with fill spacing and slits, recorded
.. ===========================================================================

==================================================
Run 006: whole sign-off run, recorded
==================================================

The layout of run 004 (unchanged netlist, placement and routing) was streamed
again with the two GDS fixes of commit 1ea98e1: the fill stage takes out
fill boxes closer than the kit's xFil.b spaces to another (224 on Metal2, 22
on Metal3, 20 on Metal4; Metal2 density still 39.0 %), and a new slit stage
puts slits into the twelve supply-feed plates wider than 30 um (158 on
TopMetal1, 300 on TopMetal2). The whole sign-off run was then made from a
clean checkout at commit 1ea98e1, in every mode (func, shift, capture) at the
slow, typical and fast corners, with ``--record``; it wrote
``runs/signoff.csv``. It took 83 minutes, most of it in DRC (4,985 s).

.. code-block:: text

   PASS  lock, design, size, structure, bench, placement, antenna, coverage,
         equiv, grid, parasitics, electrical, crossings, macros, slack,
         corners, clocks, constrained, exceptions, sdc, rtl, gatesim (22 of
         22), power, mutants, ir, lvs (24 of 24), goals
   OPEN  routing      4 of 5 items passed
           fail top_layer: 45 nets above Metal5: core_clk on TopMetal2 at
           1443.000 105.000 um ... [open]
   OPEN  drc          3 of 4 items passed, 4985 s
           fail rule/Slt.i_TM1: 4 of 'Min. topmetal1:slit density for any
           Metal plate bigger than 35um x 35um [%] is 6.00.' at (904.00,
           329.22) ... [open]
           note: not counted: 833 markers inside black boxes, where a bond
           pad meets its I/O cell (Pad.fR_*)
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row
           mallee_dsf:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mallee_dsf (not signed off): 27 passed; failed: record;
           open: routing, drc

The only failure was the pending row for the record itself, which this run
made true; the row is removed. Of the 160 DRC markers found so far by run
005, none is left: the fill spacing and the wide-metal rule Slt.c are clean.
A rule of the density part that run 005 had not reached, Slt.i, found the
slits too sparse in the four TopMetal1 plates of the VSS feeds (5.3 % of the
plate, 6 % wanted). The slit stage now draws 4 x 4 um slits at an 8 um pitch
and checks each plate itself (commit 166d056: at least 12.0 % on TopMetal1,
16.2 % on TopMetal2). The kit's DRC has not yet been run on that GDS, so the
item stays open.

.. table:: Figures of run 006

   ============================ ====================================
   Figure                       Value
   ============================ ====================================
   setup slack, func slow       +1.360 ns (bank 6 read data)
   setup slack, shift slow      +17.361 ns
   hold slack, worst (fast)     +0.039 ns
   port skew                    0.164 ns
   clock slew at typical        53 ps
   power at the workload        102.2 mW, 48.6 mW of it in the pads
   static drop                  3.41 mV (0.28 %) on VSS
   utilization                  55.8 %
   coverage, lines / branches   99.6 % / 99.5 %
   mutants, all / control       90 % / 90 %
   ============================ ====================================

The project's own checks ran on the same layout: the scan shift simulation
of the final netlist (16 chains, 8,082 flip-flops, no error), the four-state
reset run (no control output unknown after rst_n), the grid current against
the technology LEF's DC limits (worst TopVia2 0.89 of 10 mA a cut, TopMetal1
0.65 of 15 mA/um; drop 3.41 mV) and the read-path table (``doc/read_path.rst``:
every leg positive, farthest bank 3 at 1.95 mm with 1.489 ns). The grid
current check reads the database, which has no slits; the slits take up to a
sixth of a feed plate, against a margin of over 20 times on TopMetal1.

Mutants that survive (all: 20, 22, 30; control: 100, 110) have no better
test yet. For 110 the bench now writes START during a run (commit a1cfdb2),
and the mutant still survives, since the ring slave refuses such a START
before it reaches the core.
