.. ===========================================================================
.. 001_first_synthesis.rst : first full-size synthesis and encoder count
.. ===========================================================================

===================================
Run 001: first synthesis
===================================

The first synthesis of the full RTL, at the slow corner with the functional
constraints, decided the number of track encoders. The netlist holds 25,965
cells, of which 65 are pads and 8 are SRAMs. The counts by unit are below,
with buffers, ties and clock gates apart from the logic.

.. table:: Cells by unit (TRACK_ENCODERS = 16)

   ================= ======= ======= ========== ======== ===== ============
   Unit              Cells   Logic   Registers  Buffers  Ties  Clock gates
   ================= ======= ======= ========== ======== ===== ============
   u_xbar             6,733   3,213      1,756     1,764     0            0
   u_outer            5,527   3,461      1,173       890     0            3
   u_in_port          2,599   1,058        618       923     0            0
   g_trk[*] (each)      583     213        265       102     0            3
   u_ring               375     202        102        71     0            0
   u_seq                352     258         54        40     0            0
   u_fill               325     141         91        93     0            0
   u_rd_sched           159     102         36        21     0            0
   u_bank_* (each)       32       0          0        31     0            0
   total             25,965  11,855      8,081     5,903     2           51
   ================= ======= ======= ========== ======== ===== ============

The specification sets TRACK_ENCODERS to the value whose count comes nearest
32,000 cells. At 16 encoders, the largest value allowed, the chip holds 25,892
standard cells, and every smaller value moves it further away, so 16 stands.
No unit is padded. The encoders came out at about 580 cells each against the
plan's 1,000, because their parity registers rotate as a ring and need no
per-row clear.

The slowest path, with 0.55 ns to spare, runs in u_outer from the column
register through the rotation select, whose buffering put 16 inverters of
fanout 8 in a row. The floorplan removes synthesis buffers, and placement
buffers the select again from placed distances. The macros' 208 tied inputs each are fed by 2 tie
cells and 31 buffers per bank rather than by one tie cell for every 8 loads,
which the layout must keep within the fanout limit.

Not checked in this run: timing with wires, scan, and hold.
