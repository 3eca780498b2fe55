.. ===========================================================================
.. 003_first_route.rst : first routed layout, fill and GDS
.. ===========================================================================

===================================
Run 003: first routed layout
===================================

The placed design of run 002 was taken through the clock trees, timing
repair at the slow and fast corners, global and detailed routing on Metal2 to
Metal5, antenna repair, filler cells, the GDS merge, the seal ring and metal
fill. It ran on the netlist of run 001 and the die of run 002 (3,620 x 2,520
um). Timing below is the router's own extraction, not sign-off's.

.. table:: Slack by stage (ns, worst of each mode and corner)

   ============================ ========= ========= ========= =========
   Stage                        func      func      scan      scan
                                slow      fast      slow      fast
   ============================ ========= ========= ========= =========
   setup after the tree         +1.206    +3.017    +17.354   +18.442
   hold after the tree          +0.217    +0.100    +0.186    +0.100
   setup after detailed route   +1.307    +3.250    +17.345   +18.533
   hold after detailed route    +0.120    +0.048    +0.120    +0.048
   ============================ ========= ========= ========= =========

Global routing left one overflowed edge, a vertical one in the central
column among the crossbar's nets. Detailed routing converged to no violation
and antenna repair left none. The output registers of the track bus reached
0.88 to 1.05 ns of delay to their pads at the fast corner, above the 0.5 ns
that the plan asks for, and their hold at the pads was +0.44 ns or more at
the fast corner.

.. table:: Routed figures

   ========================= ================
   Item                      Value
   ========================= ================
   cells                     36,946
   cell area                 830,280 um2
   utilization               57.5 %
   router violations         0
   antenna violations        0
   ========================= ================

Metal fill brought Activ, GatPoly, TopMetal1 and TopMetal2 within the kit's
density rules. Metal1 to Metal5 stayed below their global minimum of 35% in
parts of the die, with the window minimum under 25% on Metal2. The first
sign-off timing run on this layout could not start, because sign-off did not
load the pad and bond-pad views; the configuration now names them.

This run decided the outline frozen at RTL freeze: its cell area over 56% of
the core gives a core 2,960 um wide, so the die became 3,700 x 2,520 um.
