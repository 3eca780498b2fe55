.. ===========================================================================
.. 004_frozen_layout.rst : layout of the frozen RTL and outline
.. ===========================================================================

===================================
Run 004: frozen layout
===================================

This run built the frozen RTL on the frozen outline (3,700 x 2,520 um) from a
clean checkout at commit 2bb6b2c, with ``make gds`` at 8 threads, from
synthesis to the filled GDS with its seal ring. It is the layout of the whole
sign-off run 005. A first build at commit 78e3acc reached the same point, but
its netlist named 17 tie cells like their nets, which sign-off's netlist
readers refused, so its sign-off run was stopped and the names were fixed.

.. table:: Figures of the frozen layout

   ================================ ======================================
   Item                             Value
   ================================ ======================================
   synthesized cells                25,889 (11,560 logic, 8,082 registers)
   placed and routed cells          36,134, 822,908 um2
   utilization                      55.8 %
   scan chains                      16 of 505 to 506 flip-flops
   global route overflow            0 edges
   router violations, antennas      0, 0
   ================================ ======================================

The slacks below are the router's extraction after detailed routing. Setup
TNS and hold TNS were 0 in every mode and corner.

.. table:: Routed slack (ns)

   ========== ========= =========
   Scene      Setup     Hold
   ========== ========= =========
   func slow  +1.419    +0.113
   func fast  +3.580    +0.050
   scan slow  +17.450   +0.113
   scan fast  +18.580   +0.050
   ========== ========= =========

Metal fill brought every layer within the kit's density limits by the fill
script's own measurement (lowest window 27.6 % on Metal3 against 25 %). The
placed read path of every bank kept at least 1.18 ns on its tightest leg,
the macro to its read-data register.
