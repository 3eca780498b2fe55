.. ===========================================================================
.. 009_release_signoff.rst : make signoff at the release 1.0 commit
.. ===========================================================================

==================================================
Run 009: make signoff at release 1.0
==================================================

``make signoff`` was run from a clean checkout at commit fe96d36, which is
release 1.0. The layout stages found their inputs unchanged and kept the
final DEF of runs 007 and 008 (sha256 28367f4c...). The GDS stages ran again,
because the slit stage now writes each plate's figures (``slits.rpt``) for
the grid current check, and gave the same 603 slits. The sign-off run took
from 18:24 to 19:58, most of it in DRC (5,797 s), and was recorded with
``--record``; its figures equal those of run 008 in ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, design, bench (17 of 17), coverage, mutants, gatesim (24 of
         24), size, equiv, rtl, structure, crossings, placement, macros,
         grid, antenna, power, ir, drc (3 of 3, 5797 s), lvs (24 of 24),
         corners, parasitics, slack (63 of 63), clocks, electrical, sdc,
         constrained, exceptions, goals
   OPEN  routing      4 of 5 items passed
   N/A   frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN mallee_dsf (not signed off): 28 passed; open: routing;
         not applicable: frozen, rebuilt, levels, faults, record

The bench and gatesim now hold the release run (an access in the first
cycle after each reset), 21.9 s of RTL simulation in all. The mutant and
coverage figures are unchanged: 27 of 30 and 18 of 20, 99.6 % of lines and
99.5 % of branches.

The project's own checks ran in the same ``make signoff`` on this layout and
all passed.

.. code-block:: text

   PASS scan shift: 16 chains, 8082 flops, build/pnr/final.v
   PASS reset X: no control output unknown after rst_n, seed 1
   VDD  TopMetal2  worst 0.1367 mA/um  limit 16.00 at (2646.50, 339.44) on a slit plate
   VSS  TopMetal1  worst 0.0199 mA/um  limit 15.00 at (2670.50, 349.94) on a slit plate
   PASS grid current: VDD VSS against DCCURRENTDENSITY and 3% static drop
   PASS pads: 65 pads on their sides in map order
   PASS routing layers: signals Metal2 to Metal5 (333614 wires, 299668 vias),
        45 pad ring shapes above Metal5, grid on TopMetal1 and TopMetal2
   PASS read path: 8 banks, every leg with positive slack

The grid current check now divides by the width that the slits leave: the
slit plates lose 26 to 38 % of their width for a current along x and 46 to
51 % along y, and their worst densities stay under a hundredth of the
limits. ``make handoff`` then built every hand-off view from this run in 56 s;
``doc/read_path.rst`` was regenerated from it, and ``make pad-map`` gave a
pad map identical to the committed one.

The release bars (``signoff run --release``) were run on the same
checkout from 19:58; run 010 records them. The patience of the configuration
stays at 4. The command does not state the time-out that it multiplies, and
DRC took 90 to 97 minutes in runs 008 and 009, so a smaller value was not
tried at the cost of a whole run.
