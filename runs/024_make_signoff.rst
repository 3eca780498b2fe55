.. ===========================================================================
.. 024_make_signoff.rst : make signoff of five levels, release 2.2 included
.. ===========================================================================

=====================================================
Run 024: make signoff of five levels with release 2.2
=====================================================

``make signoff`` was run from a clean clone of commit fbe6167 with an empty
HOME and the lock beside the checkout, on the 15-core machine with 47 GB,
from 09:28 to 13:14. It ended with status 0 after 13,559 s. The five layouts
were built side by side, three at a time, in 1,873 s and gave the final DEFs
below.

.. table:: Final DEFs of the five levels

   ============================ ============================ ===================
   Level                        Final DEF (sha256)           Equal to
   ============================ ============================ ===================
   mallee_dsf, release 1.0      28367f4c...                  runs 007 to 021
   mallee_dsf_fault_mask, 1.1   1b0f14ed...                  runs 011 to 021
   mallee_dsf_125, 2.0          7f2e40fb...                  runs 014 to 021
   mallee_dsf_125_lp, 2.1       caca0d0b...                  runs 020 and 021
   mallee_dsf_125_bist, 2.2     b098572b...                  run 023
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
   SIGNOFF OPEN mallee_dsf_125_lp (not signed off): 28 passed; open: routing;
         not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF OPEN mallee_dsf_125_bist (not signed off): 28 passed; open: routing;
         not applicable: lock, rebuilt, levels, faults, record

The only open item of each level is the routing check's top_layer, which
counts the 45 bond-pad ports on TopMetal2 as nets above Metal5, a
``tool:`` row of each level. Release 2.2's first-layout row had been
narrowed to that row in commit fbe6167. On release 2.2 every other check
passed: DRC in 3,397 s and LVS, equivalence of the final netlist with the
self-test RTL (equiv and rtl), the gate-level bench on both netlists
(gatesim 24 of 24), coverage, the mutant draw (26/30 and 18/20), the
crossings with the test's report and fail flags listed, and the frozen
outline, pins and pin order against release 1.0. The project's own checks
passed on all five layouts, on release 2.2 with the read-gate check on the
final layout and 16 chains of 520 or 521 flops shifted. The merge wrote 77
rows into ``runs/signoff.csv``, release 2.2's 17 for the first time.

The figures of the four released levels equal run 021's. Release 2.2's are
listed below against release 2.1's, and equal run 023's.

.. table:: Release 2.2 against release 2.1 in run 024

   ============================ ============= =============
   Figure                       Release 2.1   Release 2.2
   ============================ ============= =============
   power at the workload, mW    116.96        117.81
   sequential, mW               26.94         27.06
   clock tree, mW               7.78          8.16
   macros, mW                   12.56         12.52
   setup slack, ns              +0.232        +0.363
   hold slack, ns               +0.139        +0.131
   port skew, ns                0.313         0.263
   static drop, mV              4.21          4.23
   cells after synthesis        24,695        25,856
   placed cells                 37,271        38,595
   cell area, um2               838,088       873,331
   ============================ ============= =============

2. Times and memory
===================

Each level's run started once the one before had passed LVS and 28 GB were
available (``mk/start_gate.py``), and ``mk/memory_log.py`` sampled each run's
process tree every 10 s.

.. table:: Sign-off runs of run 024

   ====================== ======== ======== ======= ======= ======== ===========
   Level                  Start    Run (s)  LVS (s) DRC (s) Peak GB  Peak at (s)
   ====================== ======== ======== ======= ======= ======== ===========
   mallee_dsf             09:59:59    3,402   1,547   3,397    21.30       1,435
   mallee_dsf_fault_mask  10:29:25    3,219   1,492   3,213    22.25       1,424
   mallee_dsf_125         11:02:30    3,684   1,541   3,677    21.82       1,434
   mallee_dsf_125_lp      11:33:45    3,625   1,628   3,617    22.15       1,575
   mallee_dsf_125_bist    12:11:32    3,404   1,647   3,397    22.16       1,595
   ====================== ======== ======== ======= ======= ======== ===========

The gates opened 1,770, 1,980, 1,880 and 2,260 s after the run before had
started. The machine's memory in use peaked at 34.47 GB of 47.19 at
11:59:50, with 27% free at the least. The runs took 7 to 18% longer than in
run 021, because a CI run from a clean clone, release 2.2's own DRC and
self-test power runs (run 023) and the layout picture ran beside them for
the first hour and a half. The memory log holds those runs' samples too.
After the layouts, the overlap took 11,686 s for five runs and their checks,
where one after the other would take about 5 x (3,467 + 420) s, or 19,400 s.

The release bars of release 2.2 (run 025) started at 13:09, after release
2.2's sign-off had ended and while its own checks ran, so the memory log's
last minutes also hold that run's first samples (11.10 GB at most).
