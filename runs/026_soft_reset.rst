.. ===========================================================================
.. 026_soft_reset.rst : the soft-reset scheme, and make signoff of five levels
.. ===========================================================================

==============================================================
Run 026: soft-reset scheme, laid out and signed off again
==============================================================

A soft reset's clear leaves u_rst_core and u_rst_in asynchronously to the
clocks and reaches its loads one after another, and the registers that
rst_n alone resets took their next state from logic that was clearing. This
run changed the RTL of every release (commit aa371ff), checked it, and ran
``make signoff`` from a clean clone, which laid out all five releases again
and judged them.

1. The change and its checks
============================

.. table:: What each part of the change does

   ============================ ===============================================
   Register reset by rst_n      Takes, after the change
   ============================ ===============================================
   sent_toggle, underrun_toggle sent_event, underrun_event, registered in the
                                soft reset's domain at the step edge of a
                                set's last bit cycle; the toggles move one
                                edge later, to the end of that cycle
   fifo_filled_core (ring)      fifo_filled, registered from the FIFO in
                                dsf_core
   in_stall, overflow_pulse     reset_release[0] and the write side, which
                                u_rst_in_data clears two in_clk edges after
                                u_rst_in, on a clock edge
   done_toggle (release 2.2)    finish_event, registered one cycle ahead and
                                asserted equal to finish
   ============================ ===============================================

The checks, run on the working tree of commits aa371ff to 4ee9635:

- Top-level bench at 10 ns and 8.0 ns on releases 1.0 to 2.2, 31 runs each in
  both simulators: all pass. A first version that moved overflow_pulse into
  the soft reset's domain failed the resets run ("overflow before the soft
  reset was lost", 8 of 31 runs), since a word dropped two in_clk cycles
  before the soft reset lost its report; the write side's clear on an edge
  replaced it.
- ``checks/soft_reset_cone.py`` on the RTL before the change (64fad5f): FAIL
  at sent_toggle (16 soft-reset registers), underrun_toggle (33),
  overflow_pulse (11), in_stall (11) and fifo_filled_core (8), and on
  release 2.2's copy at done_toggle (7) as well. On aa371ff's five trees:
  PASS.
- ``tests/unit_seq_clear_tb.sv`` on the RTL before the change: the sent and
  underrun cases fail in both simulators (one event each for a set cut by
  the soft reset), the plain case passes, as the fault needs the arrival
  order. On aa371ff: all four cases pass, and both broken copies are
  caught.
- Proofs: the second-stage induction needed the new registers in its
  invariant and the read-pointer harness the new reset port (4ee9635); then
  ``make proofs`` and ``make bist-proofs`` pass, each bad copy fails.
- Function runs of sign-off (lock, design, bench, coverage, mutants) on the
  working tree: releases 1.0, 1.1 and 2.1 catch 27/30 and 19/20, release
  2.2 25/30 and 19/20 against the bar of 26/30 (section 3).

2. make signoff
===============

``make signoff`` ran from a clean clone of commit 4ee9635 with an empty HOME
and the lock beside the checkout, on the 15-core machine with 47 GB, from
19:47 to 23:12. The clone was moved on to commit 2f16492 at 20:05, during
the layouts, for release 2.2's pending row and tests; no layout input
changed with it, and every level's sign-off ran at 2f16492. A CI run
(``.ci/run`` from a clean clone of 2f16492, 806 s, passed) and the project's
function runs shared the machine during the layouts. ``make signoff``
ended with status 1 after 12,265 s, the layouts taking 1,659 s.

.. table:: Final DEFs of the five levels

   ============================ ============================
   Level                        Final DEF (sha256)
   ============================ ============================
   mallee_dsf, release 1.0      b74cc5ab...
   mallee_dsf_fault_mask, 1.1   152ae3e1...
   mallee_dsf_125, 2.0          3985a1d2...
   mallee_dsf_125_lp, 2.1       165c41b4...
   mallee_dsf_125_bist, 2.2     b1819de2...
   ============================ ============================

The grade layouts of releases 2.0 to 2.2 equal those that the working tree
built from the same inputs at the start of the run.

.. code-block:: text

   SIGNOFF OPEN mallee_dsf (not signed off): 28 passed; open: routing;
         not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL mallee_dsf_fault_mask (not signed off): 27 passed; failed: frozen;
         open: routing; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF OPEN mallee_dsf_125 (not signed off): 28 passed; open: routing;
         not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF OPEN mallee_dsf_125_lp (not signed off): 28 passed; open: routing;
         not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF OPEN mallee_dsf_125_bist (not signed off): 27 passed; open: mutants, routing;
         not applicable: lock, rebuilt, levels, faults, record

Release 1.1 failed its frozen check alone:

.. code-block:: text

   FAIL  frozen       3 of 5 items passed, 281 s
         fail placement: 1 changes: u_core.u_ring._540_ (removed)
         fail listed: 1 frozen.except names that match no change: u_core.u_ring._536_

The ECO removed the OR of the two sticky bits by its function, and release
1.0's synthesis on the new RTL names that gate _540_, where the frozen
table still named the earlier netlist's _536_. Commit 58a4da3 names _540_,
and run 027 judged release 1.1 again. Every other check of release 1.1
passed.

Release 2.2's open items are the top_layer ``tool:`` row of every level and
its mutant item, 25 of 30 against 26, now a ``tool:`` row as well (section
3). The project's own checks passed on all five layouts, the soft-reset cone
check included.

.. table:: Figures of run 026 (release 1.1: its run, with the failed frozen check)

   =========================== =========== =========== =========== =========== ===========
   Figure                      1.0         1.1         2.0         2.1         2.2
   =========================== =========== =========== =========== =========== ===========
   cells after synthesis       25,875      25,947      25,873      24,641      25,846
   placed cells                38,252      38,276      38,503      37,297      37,945
   setup slack, ns             +1.174      +1.174      +0.244      +0.297      +0.138
   hold slack, ns              +0.134      +0.134      +0.141      +0.134      +0.114
   port skew, ns               0.243       0.243       0.242       0.265       0.415
   power at the workload, mW   102.52      102.52      129.08      117.45      118.23
   static drop, mV             3.42        3.42        4.69        4.07        5.28
   mutants, all                27/30       27/30       27/30       27/30       25/30
   mutants, control            19/20       19/20       19/20       19/20       19/20
   DRC, s                      3,265       3,222       3,234       3,356       2,882
   global-route overflow edges 1           --          1           2           1
   =========================== =========== =========== =========== =========== ===========

Against run 024 the setup slack moved from +1.357 to +1.174 ns on release
1.0, from +0.326 to +0.244 ns on 2.0, from +0.232 to +0.297 ns on 2.1 and
from +0.363 to +0.138 ns on 2.2, and the power at the workload rose by 0.5
mW at most (release 2.1: 116.96 to 117.45 mW, under its goal of 120 mW).
Every target holds.

.. table:: Sign-off runs of run 026

   ====================== ======== ======== ======== ================
   Level                  Start    Run (s)  Peak GB  Gate opened (s)
   ====================== ======== ======== ======== ================
   mallee_dsf             20:15       3,273    21.74 --
   mallee_dsf_fault_mask  20:42       3,229    22.04 1,630
   mallee_dsf_125         21:16       3,242    21.77 2,030
   mallee_dsf_125_lp      21:44       3,363    22.60 1,710
   mallee_dsf_125_bist    22:18       2,889    22.81 2,030
   ====================== ======== ======== ======== ================

The machine's memory in use peaked at 35.56 GB of 47.19 at 22:08:57, with
24.6% free at the least.

After ``make signoff``, ``make bist-test-power`` on release 2.2's layout in
the clone (at 4cfe3ca, 23:13 to 23:24) gave 143.96 mW in the self-test,
109.81 mW of it in the macros, and a static drop of 7.21 mV (0.60%), against
143.70 mW and 6.80 mV on run 023's layout.

3. Release 2.2's mutants
========================

Sign-off's draw on release 2.2's copy leaves mutants 9, 14, 17, 24 and 28 of
all mutants and 106 of the control mutants alive (25/30, 19/20). Mutant 9
leaves the new fifo_filled without its reset; it changes no output while
ring_clk's edges lie at least three core_clk edges apart, which ABC's dprove
shows, and the proof fails without that assumption. Mutant 14 holds bit 44
of bank 5's compare at 0, which shows only with a faulty array. A bench
case that holds a cell of bank 5 at 0, by a module bound into the array
model, caught mutant 14 in both simulators and gave 26/30, but sign-off's
design check failed it (bench/inside: the bench reaches inside the design),
so it stands outside the build as ``bist/bank_fault.patch``. The mutant item
is a ``tool:`` row of ``signoff/pending`` under the locked
``mallee_dsf_125_bist:*`` row, and ``signoff lock`` passes.
