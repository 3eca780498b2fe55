.. ===========================================================================
.. 018_make_signoff.rst : make signoff with overlapping sign-off runs
.. ===========================================================================

=====================================================
Run 018: make signoff with overlapping sign-off runs
=====================================================

``make signoff`` was run from a clean clone of commit 4c3a922 with an empty
HOME and the lock beside the checkout, on the 15-core machine with 47 GB,
from 21:31 to 23:46. It ended with status 0 after 8,081 s. The three layouts
were built side by side in 726 s and rebuilt the final DEFs of the releases:

.. table:: Final DEFs of the three levels

   ============================ ============================ ===================
   Level                        Final DEF (sha256)           Equal to
   ============================ ============================ ===================
   mallee_dsf, release 1.0      28367f4c...                  runs 007 to 017
   mallee_dsf_fault_mask, 1.1   1b0f14ed...                  runs 011 and 017
   mallee_dsf_125, 2.0          7f2e40fb...                  runs 014 and 017
   ============================ ============================ ===================

1. Verdicts
===========

.. code-block:: text

   SIGNOFF OPEN mallee_dsf (not signed off): 28 passed; open: routing;
         not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN mallee_dsf_fault_mask (not signed off): 28 passed; open: routing;
         not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF OPEN mallee_dsf_125 (not signed off): 28 passed; open: routing;
         not applicable: lock, rebuilt, levels, faults, record

The only open item of each level is the routing check's top_layer, tried
again with sign-off version 1.6d. It still counts the 45 bond-pad ports on
TopMetal2 as nets above Metal5, as the ``tool:`` row of each level in
``signoff/pending`` says. The floorplan check's routing-layer item passed on
each routed layout in its place, and every other own check passed on all
three (scan shift of 16 chains, reset X, grid current with slits, floorplan,
read-path table). The merge wrote 45 rows into ``runs/signoff.csv``, 15 for
each level, so the grade's rows are recorded for the first time. The figures
equal run 017's: setup +1.357, +1.357 and +0.326 ns, hold +0.140, +0.140 and
+0.139 ns, power 102.47, 102.48 and 128.56 mW.

2. Times and memory
===================

Each level's run started once the one before had passed LVS and 28 GB were
available (``runs/start_gate.py``). ``runs/memory_log.py`` sampled the memory
of each run's process tree every 10 s.

.. table:: Sign-off runs of run 018

   ====================== ======== ======== ======== ======= ======= ======== ===========
   Level                  Start    End      Run (s)  LVS (s) DRC (s) Peak GB  Peak at (s)
   ====================== ======== ======== ======== ======= ======= ======== ===========
   mallee_dsf             21:43:18 22:38:38    3,338   1,434   3,332    21.69       1,344
   mallee_dsf_fault_mask  22:11:22 23:04:02    3,170   1,563   3,163    22.19       1,535
   mallee_dsf_125         22:45:49 23:38:26    3,176   1,304   3,170    21.75       1,253
   ====================== ======== ======== ======== ======= ======= ======== ===========

The gates opened 1,690 s and 2,060 s after the run before had started, when
that run had fallen to 16.8 and 18.4 GB. Each run's peak came while its DRC
decks ran side by side, shortly before its LVS ended, and not in the power
and drop checks, through which a run held 9 to 16 GB, the most once its DRC
decks had started beside the last drop step. For the last 25 minutes of each run
one single-threaded DRC deck of 3.4 to 4.3 GB ran beside the run's own 8.5
GB process. The machine's memory in use peaked at 34.46 GB at 22:37, when
the ECO's decks ran beside release 1.0's own checks, so at least 27 % of the
47.19 GB stayed free at every sample.

Run one after the other, the three runs and their own checks take about
3 x (3,230 + 420) s after the layouts, 11,700 s in all, where the overlap
took 8,081 s. That saves about an hour. DRC stays the longest check of every
level and ends each run.

3. Not checked
==============

The release bars are run 019. The hand-off views are in run 019's section 2.
The time-out that sign-off's ``patience`` setting multiplies is measured in
run 019, section 3.
