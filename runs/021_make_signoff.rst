.. ===========================================================================
.. 021_make_signoff.rst : make signoff of four levels, release 2.1 included
.. ===========================================================================

=====================================================
Run 021: make signoff of four levels with release 2.1
=====================================================

``make signoff`` was run from a clean clone of commit 532e834 with an empty
HOME and the lock beside the checkout, on the 15-core machine with 47 GB,
from 03:48 to 06:32. It ended with status 0 after 9,822 s. The four layouts
were built side by side in 1,260 s and gave the final DEFs below.

.. table:: Final DEFs of the four levels

   ============================ ============================ ===================
   Level                        Final DEF (sha256)           Equal to
   ============================ ============================ ===================
   mallee_dsf, release 1.0      28367f4c...                  runs 007 to 018
   mallee_dsf_fault_mask, 1.1   1b0f14ed...                  runs 011 to 018
   mallee_dsf_125, 2.0          7f2e40fb...                  runs 014 to 018
   mallee_dsf_125_lp, 2.1       caca0d0b...                  run 020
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

The only open item of each level is the routing check's top_layer, tried
again with sign-off version 1.6d, which still counts the 45 bond-pad ports
on TopMetal2 as nets above Metal5. Release 2.1's pending row for it replaced
its first-layout row in commit a0f68b4. On release 2.1 every other check
passed, its power goal of 120 mW among the goals (4 of 4), equivalence of
the final netlist with the gated RTL (equiv 6 of 6, rtl 6 of 6) and the
gate-level bench on both netlists (gatesim 24 of 24). The project's own
checks passed on all four layouts, on release 2.1 with the read-gate check
on the final layout (8 banks, 64 registers each behind their gate). The
merge wrote 60 rows into ``runs/signoff.csv``, 15 a level, release 2.1's for
the first time.

The figures of the three released levels equal run 018's. Release 2.1's are
listed below against release 2.0's.

.. table:: Release 2.1 against release 2.0 in run 021

   ============================ ============= =============
   Figure                       Release 2.0   Release 2.1
   ============================ ============= =============
   power at the workload, mW    128.56        116.96
   sequential, mW               32.38         26.94
   clock tree, mW               10.80         7.78
   macros, mW                   14.92         12.56
   setup slack, ns              +0.326        +0.232
   hold slack, ns               +0.139        +0.139
   port skew, ns                0.359         0.313
   static drop, mV              5.25          4.21
   cells after synthesis        25,914        24,695
   cell area, um2               839,755       838,088
   ============================ ============= =============

2. Times and memory
===================

Each level's run started once the one before had passed LVS and 28 GB were
available (``mk/start_gate.py``). ``mk/memory_log.py`` sampled the memory of
each run's process tree every 10 s.

.. table:: Sign-off runs of run 021

   ====================== ======== ======== ======= ======= ======== ===========
   Level                  Start    Run (s)  LVS (s) DRC (s) Peak GB  Peak at (s)
   ====================== ======== ======== ======= ======= ======== ===========
   mallee_dsf             04:09:43    2,982   1,368   2,977    20.83       1,323
   mallee_dsf_fault_mask  04:35:03    3,048   1,296   3,042    21.62       1,243
   mallee_dsf_125         05:05:53    3,346   1,451   3,340    21.54       1,363
   mallee_dsf_125_lp      05:33:23    3,121   1,398   3,116    21.65       1,374
   ====================== ======== ======== ======= ======= ======== ===========

The gates opened 1,520, 1,850 and 1,650 s after the run before had started.
The machine's memory in use peaked at 33.51 GB of 47.19 at 05:55:59, while
release 2.1's DRC decks ran beside release 2.0's last deck, so at least 29%
stayed free at every sample. The layouts took 534 s more than run 018's
three, since the fourth waited for a job slot. Run one after the other, the
four runs and their checks would take about 4 x (3,124 + 420) s, or 14,200
s, after the layouts, where the overlap took 8,562 s.

The release bars of release 2.1 (run 022) started at 06:28, after release
2.1's sign-off had ended and while its own checks ran, so the memory log's
last minutes also hold that run's first samples (9.65 GB at most). The
project's own checks of release 2.1 ran beside them.

3. Not checked
==============

The release bars of release 2.1 and its hand-off views are run 022.
