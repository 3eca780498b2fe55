.. ===========================================================================
.. 011_fault_mask_eco.rst : make signoff with release 1.0 and release 1.1
.. ===========================================================================

==========================================================
Run 011: make signoff with the fault mask ECO, release 1.1
==========================================================

``make signoff`` was run once from a clean checkout at commit c81f797 with
an empty HOME, from 00:52 to 02:56 (124 minutes). It rebuilt release 1.0 to
GDS with the final DEF of runs 007 to 009 (sha256 28367f4c...), ran its
whole sign-off and its own checks, then made the patched copy, synthesized
it, ran the ECO script on the release's final database, made the ECO's GDS,
ran the ECO's whole sign-off from the copy and its own checks. Both runs
were recorded with ``--record``: release 1.0's rows of ``runs/signoff.csv``
came back unchanged, and the ECO's level ``mallee_dsf_fault_mask`` has rows
of its own. The ECO's final DEF (sha256 1b0f14ed...) was the same as in the
earlier trial builds of this commit's script.

.. code-block:: text

   SIGNOFF OPEN mallee_dsf (not signed off): 28 passed; open: routing;
         not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN mallee_dsf_fault_mask (not signed off): 28 passed; open: routing;
         not applicable: lock, rebuilt, levels, faults, record

In both runs the only open item is the routing check's top_layer, the
``tool:`` row of each level in ``signoff/pending``. DRC took 2,908 s on
release 1.0 and 2,746 s on the ECO, both clean; LVS passed 24 of 24 items in
each. The ECO's lock check is not applicable because the copy has no lock to
compare; release 1.0's run, from the checkout, compared it and passed.

1. The change
=============

The patch adds MASK to the ring slave and the bench runs for it. The
copy's synthesis (the reference netlist, ``files.synth``) has 25,903 cells
by sign-off's count against 25,861 for release 1.0. The ECO script found the
ring slave's registers by name, added the 23 cells of the change and
removed the OR gate u_core.u_ring._536_ that fed the fault register. Repair
added two fanout buffers on register outputs that the change had loaded past
the limit of 8. Setup and hold met the release margins (0 ns and 0.13 ns)
after the change, so no timing repair ran. The two enable registers joined
scan chain 15 ahead of address[3], on its clock leaf.

.. table:: The ECO against its start, as sign-off's frozen check counts it

   ================== ======= =========================================
   Figure             Value   Note
   ================== ======= =========================================
   cells added        25      23 of the change, 2 fanout buffers
   cells removed      1       u_core.u_ring._536_, listed in except
   cells resized      0
   cells moved        0       goal max 0, passed
   nets rerouted      58      50 by the ECO script's own count of nets
                              whose pins changed
   ================== ======= =========================================

2. Figures before and after
===========================

The table gives both runs' figures from ``runs/signoff.csv`` and the
reports.

.. table:: Release 1.0 and release 1.1 in run 011

   =========================== ================= =================
   Figure                      Release 1.0       Release 1.1
   =========================== ================= =================
   setup slack, slow           +1.357 ns         +1.357 ns
   hold slack, fast            +0.140 ns         +0.140 ns
   port skew                   0.166 ns          0.166 ns
   placed cells                37,833            37,857
   cell area                   836,614 um2       837,004 um2
   wire length                 3.3260 m          3.3274 m
   power at the workload       102.47 mW         102.48 mW
   static drop                 3.43 mV (0.29 %)  3.43 mV (0.29 %)
   coverage, lines, branches   99.6 %, 99.5 %    99.6 %, 99.5 %
   mutants, all and control    27/30, 18/20      27/30, 18/20
   gatesim                     24 of 24          24 of 24
   =========================== ================= =================

The ECO script's own extraction reads the same worst slacks before and
after the change, since no worst path passes the ring slave:

.. code-block:: text

   scene      setup WNS  setup TNS  hold WNS   hold TNS
   release layout, extracted
   func_slow      1.411      0.000     0.378      0.000
   func_fast      3.581      0.000     0.141      0.000
   repaired, filled and extracted
   func_slow      1.411      0.000     0.378      0.000
   func_fast      3.581      0.000     0.141      0.000

3. Own checks
=============

The project's own checks ran on both layouts in the same ``make signoff``
and all passed. On the ECO's layout:

.. code-block:: text

   PASS scan shift: 16 chains, 8084 flops, build/pnr/final.v
   PASS reset X: no control output unknown after rst_n, seed 1
   PASS grid current: VDD VSS against DCCURRENTDENSITY and 3% static drop
   PASS scan chains: 16 chains of 505 to 508 flops, in_data[i] to trk_data[i], 140 lockups
   PASS routing layers: signals Metal2 to Metal5 (333871 wires, 299896 vias),
        45 pad ring shapes above Metal5, grid on TopMetal1 and TopMetal2
   PASS read path: 8 banks, every leg with positive slack

The read-path table of the ECO equals release 1.0's, bank for bank. ``make
handoff RUN_NAME=011`` then built the views of both chips in 54 s, those of
release 1.1 in ``build/handoff_fault_mask``.

4. Found on the way
===================

A first trial of the ECO ran the hold repair unconditionally. It found no
hold violation, but padded 130 endpoints of the release's own paths with 68
hold buffers and resized 21 start cells (``tools/README.rst``, section 4),
so the script now repairs only where a margin is missed. A first clean
``make signoff`` at commit b166b14 stopped before the release's
hold ECO, because the ECO's make fragment had reused the name of that
stage's input list; commit c81f797 renamed it.

The test command (``.ci/run``, which calls ``make ci`` and now includes the
ECO's function checks on the patched copy) passed from a clean clone of
commit b937525 with an empty HOME in 8 min 49 s.
