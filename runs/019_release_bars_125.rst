.. ===========================================================================
.. 019_release_bars_125.rst : release bars of release 2.0, hand-off, patience
.. ===========================================================================

======================================================
Run 019: release bars of release 2.0, and hand-off
======================================================

These runs were made in the clone of run 018 at commit 4c3a922, on its
layouts, after ``make signoff`` had ended.

1. Release bars
===============

``make signoff-release`` was run in the grade's copy (``make -C
build/grade_125/tree GRADE=125 GRADE_COPY=1 ECO_COPY=1 signoff-release``)
from 23:46 to 00:29, 2,587 s. Under the release bars nothing may be open, so
the top_layer item of the routing check, open in run 018 as a fault of the
command, fails here. Every other check passed, DRC in 2,581 s without the
kit's extra rules, which a release of over 10,000 cells leaves out, and the
record check passed on the run's 17 figures against ``runs/signoff.csv`` as
run 018 had written it. The verdict as printed:

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 564 s
           fail top_layer: 45 nets above Metal5: core_clk on TopMetal2 at
           1443.000 105.000 um, fault on TopMetal2 at 1893.000 2415.000 um,
           in_clk on TopMetal2 at 105.000 1260.000 um, ...
   PASS  lvs          24 of 24 items passed, 1749 s
   PASS  drc          3 of 3 items passed, 2581 s
           note: the kit's extra rules were not run: this is a release of
           over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL mallee_dsf_125 (not signed off): 29 passed; failed: routing;
         not applicable: lock, rebuilt, levels, faults

The failing item is the pending row ``mallee_dsf_125:routing:top_layer``,
as for release 1.0 in run 010, and no other item failed. Release 2.0 is
therefore handed over as not signed off. The run held at most 16.5 GB.
``make handoff`` ran during its first minutes and wrote the grade's copy
again with equal content, leaving its build folder alone.

2. Hand-off
===========

``make handoff`` built the views of all three releases from the same clone
in 177 s: ``build/handoff`` for release 1.0, ``build/handoff_fault_mask`` for
release 1.1 and ``build/handoff_125`` for release 2.0, 15 files each (GDS,
LEF, netlists with and without supply pins, SPEF and Liberty at slow,
typical and fast, one SDC per mode, pad map and read-path table). Each GDS
is the one that the level's sign-off run of run 018 checked. The grade's
pad map was equal to release 1.0's.

3. Patience
===========

The sign-off configuration sets ``patience = 4``, which multiplies every
tool's time-out, and the command does not state the time-out it multiplies.
DRC with the kit's extra rules is the longest check of every level, 3,163
to 3,332 s in run 018. To see whether it needs the setting, DRC alone was
run on the grade's layout with a scratch copy of the configuration at
``patience = 1`` (``signoff run --only drc``, its own output folder), from
00:28 to 01:19. It passed in 3,056 s, with its longest deck, the extra rules'
first part, at 2,761 s. So on this machine no time-out was met without the
setting, and the base time-out is longer than 2,761 s for one deck. The
setting stays at 4, with this reason in the configuration, since a machine
slower in DRC would come closer to a time-out that is not known.
