.. ===========================================================================
.. 017_release_2_0.rst : make signoff with releases 1.0, 1.1 and 2.0
.. ===========================================================================

============================================================
Run 017: make signoff with releases 1.0, 1.1 and 2.0
============================================================

``make signoff`` was run from a clean clone of commit 7b254e1 with an empty
HOME, from 08:29 to 09:49. It built the three layouts side by side, at 8
threads each, to GDS with seal ring, fill and slits in 10 minutes:

.. table:: Final DEFs of the three levels

   ============================ ============================ ===================
   Level                        Final DEF (sha256)           Against
   ============================ ============================ ===================
   mallee_dsf, release 1.0      28367f4c...                  runs 007 to 011
   mallee_dsf_fault_mask, 1.1   1b0f14ed...                  run 011
   mallee_dsf_125, 2.0          7f2e40fb...                  run 014
   ============================ ============================ ===================

Release 1.0 and release 1.1 rebuilt to their final DEFs, and the grade to
the layout of run 014. That version of ``make signoff`` then ran the three
whole sign-off runs side by side. They did not fit in memory: after about 13
minutes, in the power and drop checks, the kernel killed the sign-off
processes of the ECO and of the grade (9.3 and 9.0 GB resident, with three
DRC sessions of 3.5 to 4.3 GB each beside them). Release 1.0's run went on
and finished, and ``make signoff`` ended after 4,770 s with status 1, since
the merge found no row of the grade. The two DRC sessions left without their
parent were stopped by hand.

The grade's and the ECO's whole runs were then made one after the other
from the same checkout with ``make signoff-level-2.0`` (09:38 to 10:42,
63.5 min with its own checks) and ``make signoff-level-1.1`` (10:39 to 11:41, 60.7 min),
and their records merged into ``runs/signoff.csv`` with
``runs/merge_record.py`` as ``make signoff`` does. ``make signoff`` now
builds the layouts side by side and runs the sign-off runs one at a time
(commit 14c05bb). That version has not been run end to end. By this
run's times it takes about 10 minutes for the layouts and 50 to 64 minutes
for each level, about 3 hours in all.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF OPEN mallee_dsf (not signed off): 28 passed; open: routing;
         not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN mallee_dsf_125 (not signed off): 28 passed; open: routing;
         not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF OPEN mallee_dsf_fault_mask (not signed off): 28 passed; open: routing;
         not applicable: lock, rebuilt, levels, faults, record

The only open item of each level is the routing check's top_layer, which
counts the 45 bond-pad ports on TopMetal2 as nets above Metal5, the
``tool:`` row of each level in ``signoff/pending``. The floorplan check's
routing-layer item passed on each routed layout in its place. The grade's
and the ECO's lock checks are not applicable, since their copies have no
lock to compare; release 1.0's run, from the checkout, compared it and
passed. DRC took 3,416 s on the grade, clean, and LVS passed 24 of 24
items.

2. Figures
==========

.. table:: Sign-off figures by level

   ============================= ================= ================= =================
   Figure                        Release 1.0       Release 1.1       Release 2.0
   ============================= ================= ================= =================
   core period                   10 ns             10 ns             8.0 ns
   setup slack, func slow        +1.357 ns         +1.357 ns         +0.326 ns
   hold slack, all modes         +0.140 ns         +0.140 ns         +0.139 ns
   port skew                     0.166 ns          0.166 ns          0.359 ns
   clock slew at typical         53 ps             53 ps             66 ps
   synthesis cells               25,861            25,903            25,914
   placed cells                  37,833            37,857            37,426
   cell area                     836,614 um2       837,004 um2       839,755 um2
   utilization                   56.1 %            56.1 %            56.1 %
   power at the workload         102.47 mW         102.48 mW         128.56 mW
   static drop, worst rail       3.43 mV, 0.29 %   3.43 mV, 0.29 %   5.25 mV, 0.44 %
   mutants, all and control      27/30, 18/20      27/30, 18/20      27/30, 18/20
   lines and branches covered    99.6 %, 99.5 %    99.6 %, 99.5 %    99.6 %, 99.5 %
   gate-level runs               24 of 24          24 of 24          24 of 24
   ============================= ================= ================= =================

The grade's setup slack is that of bank 6's access leg, and its hold slack
that of a request register into bank 3's A_DIN at the fast corner. By path
group at the slow corner, sign-off reads +1.923 ns of recovery, +0.372 ns
in core_clk, +1.151 ns in in_clk, +0.326 ns under the bounds (in_data[0]
into chain 0's first register), +2.273 ns in ring_clk and +0.446 ns on the
track bus. Shift and capture hold +0.378 ns at slow and +0.139 ns at fast.

3. Own checks
=============

On each routed layout the scan shift simulation shifted all 16 chains with
no error, the four-state reset simulation left no control output unknown,
the grid current check passed on the slit supply feeds, and the floorplan
check passed every item. The read-path table of the grade, with sign-off's
parasitics at 8.0 ns, holds every leg of every bank, the worst +0.358 ns
(bank 6's access), with bank 3 farthest at 1.942 mm. The grade's grid check
found 4.43 mV of static drop on VDD and 5.25 mV on VSS.

``make grade-handoff`` then built the grade's views in
``build/handoff_125`` in 45 s from this run: GDS, LEF, netlists, SPEF and
Liberty at the three corners, the SDC of each mode with the grade variable
set, the pad map and the read-path table. The grade's pad map, written from
its final DEF, was equal to release 1.0's. The timing models read +0.326,
+1.190 and +1.693 ns of setup and +0.378, +0.238 and +0.139 ns of hold at
slow, typical and fast, as sign-off did.

4. Record
=========

Release 1.0's and release 1.1's rows of ``runs/signoff.csv`` came back from
this run. The grade's recorded rows were lost: ``make grade-handoff``
refreshed the grade's copy after its run and wrote the checkout's record
over the copy's before the merge. The level ``mallee_dsf_125`` therefore
has no row yet, and its figures stand in this record. A new recorded run of
the grade was started and did not finish in the session.
