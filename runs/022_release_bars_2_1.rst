.. ===========================================================================
.. 022_release_bars_2_1.rst : release bars and hand-off of release 2.1
.. ===========================================================================

=================================================
Run 022: release bars and hand-off of release 2.1
=================================================

These runs were made in the clone of run 021 at commit 532e834, on its
layouts.

1. Release bars
===============

``make signoff-release`` was run in release 2.1's copy (``make -C
build/grade_125_lp/tree GRADE=125 GATING=registers GRADE_COPY=1 ECO_COPY=1
signoff-release``) from 06:28 to 07:02, 2,070 s. It started once release
2.1's sign-off in run 021 had ended, while that run's own checks were still
running. Under the release bars nothing may be open, so the top_layer item
of the routing check fails here. Every other check passed, DRC in 2,064 s
without the kit's extra rules, the power goal among the goals, and the
record check on the run's 17 figures against ``runs/signoff.csv`` as run 021
had written it. The verdict as printed:

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 449 s
           fail top_layer: 45 nets above Metal5: core_clk on TopMetal2 at
           1443.000 105.000 um, fault on TopMetal2 at 1893.000 2415.000 um, ...
   PASS  lvs          24 of 24 items passed, 1320 s
   PASS  drc          3 of 3 items passed, 2064 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL mallee_dsf_125_lp (not signed off): 29 passed; failed: routing;
         not applicable: lock, rebuilt, levels, faults

The failing item is the pending row ``mallee_dsf_125_lp:routing:top_layer``,
as for releases 1.0 and 2.0 in runs 010 and 019, and no other item failed.
Release 2.1 is therefore handed over as not signed off. The run held at
most 17.3 GB, sampled by ``mk/memory_log.py``. CI ran beside it from a
clean clone, and the machine held at most 20.1 GB.

2. Hand-off
===========

``make handoff`` built the views of all four releases from the same clone in
87 s, after run 021 had ended: ``build/handoff_125_lp`` holds release 2.1's
15 files (GDS, LEF, netlists with and without supply pins, SPEF and Liberty
at slow, typical and fast, one SDC per mode, pad map and read-path table).
Its GDS is the one that release 2.1's sign-off checked in run 021
(sha256 6910ed1c...). The pad maps of releases 2.0 and 2.1 were equal to
release 1.0's.
