.. ===========================================================================
.. 027_fault_mask_frozen.rst : release 1.1 signed off again, frozen table fixed
.. ===========================================================================

=====================================================
Run 027: release 1.1 judged again, frozen table fixed
=====================================================

Run 026 failed release 1.1's frozen check alone: the fault mask ECO removes
the OR of the two sticky bits that fed the fault register, which release
1.0's synthesis on the soft-reset RTL names u_core.u_ring._540_, while the
frozen table still named the earlier netlist's _536_. Commit 58a4da3 names
_540_. This run is ``make signoff-level-1.1`` in run 026's clone, moved on to
commit 4cfe3ca, on run 026's layouts, which were not rebuilt (final DEF
152ae3e1), with ``runs/signoff.csv`` as run 026 left it as the start of its
record, from 23:12 to 00:03, in 3,032 s with its own checks.

.. code-block:: text

   SIGNOFF OPEN mallee_dsf_fault_mask (not signed off): 28 passed; open: routing;
         not applicable: lock, rebuilt, levels, faults, record

The sign-off run took 2,742 s. The frozen check passed all five items, the
placement with the one removed cell that the table allows: no start cell
moved, and the ECO added 25 cells and removed one (its own report). The only
open item is the top_layer ``tool:`` row. Every figure equals run 026's
release 1.1 run: setup +1.174 ns, hold +0.134 ns, power 102.52 mW, static
drop 3.42 mV, mutants 27/30 and 19/20, gatesim 24 of 24, DRC in 2,736 s and
LVS clean. The project's own checks on the ECO's layout passed, the
soft-reset cone check on its RTL included.

The merge wrote release 1.1's rows into ``runs/signoff.csv`` with
``mk/merge_record.py``, in place of run 026's, which they equal; the record holds
77 rows.
