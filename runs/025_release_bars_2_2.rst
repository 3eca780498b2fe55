.. ===========================================================================
.. 025_release_bars_2_2.rst : release bars and hand-off of release 2.2
.. ===========================================================================

=================================================
Run 025: release bars and hand-off of release 2.2
=================================================

These runs were made in the clone of run 024 at commit fbe6167, on its
layouts.

1. Release bars
===============

``make signoff-release`` was run in release 2.2's copy (``make -C
build/grade_125_bist/tree GRADE=125 GATING=registers BIST=march GRADE_COPY=1
ECO_COPY=1 signoff-release``) from 13:09 to 13:50. It started once release
2.2's sign-off in run 024 had ended, while that run's own checks were still
running. Under the release bars nothing may be open, so the top_layer item
of the routing check fails here. Every other check passed, DRC in 2,091 s,
the goals, and the record check on the run's 19 figures against
``runs/signoff.csv`` as run 024 had written it. The verdict as printed:

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 402 s
           fail top_layer: 45 nets above Metal5: core_clk on TopMetal2 at
           1443.000 105.000 um, fault on TopMetal2 at 1893.000 2415.000 um, ...
   PASS  crossings    15 of 15 items passed, 133 s
   PASS  gatesim      24 of 24 items passed, 544 s
   PASS  lvs          24 of 24 items passed, 1387 s
   PASS  drc          3 of 3 items passed, 2091 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL mallee_dsf_125_bist (not signed off): 29 passed; failed: routing;
         not applicable: lock, rebuilt, levels, faults

The failing item is the pending row ``mallee_dsf_125_bist:routing:top_layer``,
as for releases 1.0, 2.0 and 2.1 in runs 010, 019 and 022, and no other item
failed. Release 2.2 is therefore handed over as not signed off. Run 024's
memory log sampled this run only up to 13:14, when ``make signoff`` ended,
and read at most 11.10 GB by then. Its peak through DRC was not sampled.

2. Hand-off
===========

``make handoff`` built the views of all five releases from the same clone in
120 s, after runs 024 and the release bars had ended:
``build/handoff_125_bist`` holds release 2.2's 15 files (GDS, LEF, netlists
with and without supply pins, SPEF and Liberty at slow, typical and fast, one
SDC per mode, pad map and read-path table). Its GDS is the one that release
2.2's sign-off checked in run 024 (sha256 c7964516...). The pad maps of
releases 2.0, 2.1 and 2.2 were equal to release 1.0's.
