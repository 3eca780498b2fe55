.. ===========================================================================
.. 010_release_bars.rst : the release bars at release 1.0
.. ===========================================================================

==================================================
Run 010: release bars at release 1.0
==================================================

``signoff run signoff/mallee_dsf.toml --release`` (``make signoff-release``)
was run on the checkout of run 009 at commit fe96d36, on the same layout and
GDS, from 19:58 to 21:06. Under the release bars nothing may be open, so the
top_layer item of the routing check, open in run 009 as a fault of the
command, fails here. Every other check passed, DRC in 4,091 s, and the
record check found the run's 17 main figures within 2 % of
``runs/signoff.csv``. The verdict as printed:

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 649 s
           fail top_layer: 45 nets above Metal5: core_clk on TopMetal2 at
           1443.000 105.000 um, fault on TopMetal2 at 1893.000 2415.000 um,
           in_clk on TopMetal2 at 105.000 1260.000 um, ...
   PASS  drc          3 of 3 items passed, 4091 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL mallee_dsf (not signed off): 29 passed; failed: routing;
         not applicable: frozen, rebuilt, levels, faults

The failing item is the pending row ``mallee_dsf:routing:top_layer``: the 45
signal ports are the bond pads on TopMetal2, which the command counts as
signal nets above Metal5, so the release bars cannot pass on this padded
chip. The floorplan check's routing-layer item, which passed in run 009,
stands in for it. Release 1.0 is therefore handed over as not signed off.
