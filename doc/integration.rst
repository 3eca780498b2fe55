.. ===========================================================================
.. integration.rst : views, pads, clocks and test for chip integration
.. ===========================================================================

=============================
mallee-DSF integration notes
=============================

mallee-DSF is the data set formatter of a 16-track archival tape drive. It is
laid out flat on IHP SG13G2 as one die of 3,700 x 2,520 um with 65 bonded
pads, for a 68-lead QFN. It takes a 16-bit source-synchronous input bus,
drives 16 serial tracks with a forwarded clock, and is started and observed
through a serial register ring. What is seen at the pads is specified in
mallee-DSF interface, to which the sections below refer.

1. Hand-off views
=================

``make handoff`` writes the views below into ``build/handoff/``. It reads the
final layout in ``build/pnr`` and the GDS in ``build/gds``, and builds them
first when they are missing or out of date. Like the layout stages, each view
is written again only when the content of its inputs changes, and the logs
and content stamps stay in ``build/handoff_work/``.

.. table:: Hand-off views

   ============================== ===================================================
   File                           Contents
   ============================== ===================================================
   ``mallee_dsf.gds``             the whole die with seal ring and metal fill, top
                                  cell mallee_dsf
   ``mallee_dsf.lef``             abstract of the die with one pin on each bond pad
   ``mallee_dsf.v``               routed netlist without supply connections
   ``mallee_dsf.pg.v``            routed netlist with VDD, VSS, IOVDD and IOVSS as
                                  ports and every supply pin connected
   ``mallee_dsf_<corner>.lib``    timing model of the die at the corner slow, typ or
                                  fast, in the library mallee_dsf_<corner>
   ``mallee_dsf_<corner>.spef``   parasitics of the routed die at the corner
   ``mallee_dsf.sdc``             functional constraints in one file
   ``padmap.rst``                 pad map, section 2
   ``read_path.rst``              read-path slack by bank, with the farthest bank
                                  named
   ============================== ===================================================

1.1 Corners
-----------

The three timing corners are those of the kit's Liberty views named in
``flow/settings.tcl``. They are listed below.

.. table:: Corners

   ====== ========================= ================= ===========================
   Corner Cells and pad logic       Pad ring (IOVDD)  SRAM view
   ====== ========================= ================= ===========================
   slow   1.08 V, 125 C             3.0 V             1.08 V, 125 C
   typ    1.20 V, 25 C              3.3 V             1.20 V, 25 C
   fast   1.32 V, -40 C             3.6 V             1.32 V, -55 C
   ====== ========================= ================= ===========================

The fast SRAM view is the kit's nearest to the cells' fast corner.

1.2 How the views are made
--------------------------

The netlists leave out the bond pads, the corner cells and the fillers, which
exist only in the layout. The script that writes them stops when a cell
shares its name with a net, because such a netlist is not legal Verilog.

In the layout, VDD and VSS have their ports on the core straps, and IOVDD and
IOVSS have none. The abstract instead gives each supply one port on each of
its bond pads, so that its 45 signal pins and four supply pins together cover
the 65 bond pads. Every metal layer is obstructed over the die.

Each corner's SPEF is the sign-off run's parasitics of that corner when the
run in ``build/signoff/mallee_dsf`` read this same layout, which is known by
comparing its DEF with ``build/pnr/final.def``. Otherwise the corner is
extracted with the kit's rules. These hold a single model, so the three
extracted files then carry the same values, and the make output names the
source of each.

Each Liberty model is written in a session of its own, with only that
corner's libraries loaded, from the hand-off constraints without any
set_driving_cell line, with propagated clocks and with the corner's SPEF.
Note that the model leaves out path exceptions given with -to or -through,
among them the one-period bound on in_stall, so it can be tighter than the
constraints there. test_mode and scan_en have no timing arcs, since the
functional constraints hold both at 0. The model's voltage map holds VDD
only.

``mallee_dsf.sdc`` is ``constraints/func.sdc`` with every sourced file put in
place of its source line. A line ahead of it sets clock_tree_built, so that
clocks are propagated as they are in the routed layout. It assumes 10 pF on
every output and an input transition of 0.5 ns on every input.

``read_path.rst`` is the table of ``make read-path-table``. It needs a
sign-off run of the same layout, or ``CHECK_SPEF=extract`` on the command
line for the router's own extraction, which the table then names. Without
either, ``make handoff`` stops and reports that ``read_path.rst`` is missing.

1.3 Settings
------------

The make variables below choose what the views are made from.

.. table:: Make variables

   =================== ============================== ==================================
   Variable            Default                        Meaning
   =================== ============================== ==================================
   ``HANDOFF_PNR``     ``build/pnr``                  folder of the final layout
   ``HANDOFF_GDS``     ``build/gds/mallee_dsf.gds``   GDS handed off
   ``HANDOFF_SIGNOFF`` ``build/signoff/mallee_dsf``   sign-off run whose parasitics
                                                      are used
   ``HANDOFF_THREADS`` 4                              threads of each layout session
   ``CHECK_SPEF``      sign-off's slow corner SPEF    parasitics of the read-path table
   ``RUN_NAME``        empty                          run named in the read-path table
   =================== ============================== ==================================

2. Pad map
==========

``build/handoff/padmap.rst`` is generated from ``build/pnr/final.def`` by
``flow/padmap.py``. It lists every bonded pad with its side, its order along
the side, its instance, cell and signal, and the centres of its cell and of
its bond pad in um from the south-west corner of the die. West and east pads
are counted from the north, north and south pads from the west, as in
mallee-DSF interface, section 1. The sides hold the pads below, in that
order.

.. table:: Pads by side

   ====== ===== ==============================================================
   Side   Pads  Signals in order
   ====== ===== ==============================================================
   west   23    in_data[15:13], IOVDD, IOVSS, in_data[12:8], in_valid,
                in_clk, in_stall, in_data[7:3], IOVDD, IOVSS, in_data[2:0]
   north  10    VDD, VSS, ring_clk, ring_in, VDD, VSS, ring_out, fault, VDD,
                VSS
   east   22    trk_data[15:13], IOVDD, IOVSS, trk_data[12:8], trk_clk,
                trk_strobe, trk_data[7:3], IOVDD, IOVSS, trk_data[2:0]
   south  10    VDD, VSS, core_clk, rst_n, VDD, VSS, test_mode, scan_en, VDD,
                VSS
   ====== ===== ==============================================================

The bond pads are 70 x 70 um (bondpad_70x70). Their centres lie 105 um inside
the edge of the die, which is the seal-ring offset of 70 um in
``flow/settings.tcl`` plus half a bond pad.

3. Supplies
===========

The die has four supplies, each brought in through pads of the ring. They
are listed below with the nominal voltages of the specification, section 15.

.. table:: Supplies

   ====== ======== ===== ========================================== ==================
   Supply Nominal  Pads  Instances                                  Cell
   ====== ======== ===== ========================================== ==================
   VDD    1.2 V    6     u_vdd_n0 to u_vdd_n2, u_vdd_s0 to u_vdd_s2 sg13g2_IOPadVdd
   VSS    0 V      6     u_vss_n0 to u_vss_n2, u_vss_s0 to u_vss_s2 sg13g2_IOPadVss
   IOVDD  3.3 V    4     u_iovdd_w0, u_iovdd_w1, u_iovdd_e0,        sg13g2_IOPadIOVdd
                         u_iovdd_e1
   IOVSS  0 V      4     u_iovss_w0, u_iovss_w1, u_iovss_e0,        sg13g2_IOPadIOVss
                         u_iovss_e1
   ====== ======== ===== ========================================== ==================

VDD and VSS feed the core ring and the grid on TopMetal1 and TopMetal2, and
through them the cells and the SRAMs. IOVDD and IOVSS feed the pad ring.
Every supply pad must be bonded, because the grid and its drop are analysed
with each supply fed at its bond pads alone (``signoff/mallee_dsf.toml``,
power sources). The specification's limit on
static drop is 3% of VDD (36 mV) on each of VDD and VSS. The VDD current of up
to 100 mA is a first estimate of the specification, section 15.

4. Clocks and port budgets
==========================

4.1 Clocks
----------

Three clocks enter at pads and one leaves with the track bus. They are
listed below.

.. table:: Clocks

   ========== ========= ========================= ==========================================
   Clock      Pad side  Frequency                 Relation
   ========== ========= ========================= ==========================================
   core_clk   south     100 MHz, 25 MHz in the    core, SRAMs and track outputs
                        test modes
   in_clk     west      100 MHz                   forwarded with the input bus,
                                                  asynchronous to core_clk
   ring_clk   north     100 kHz to 25 MHz         register ring, asynchronous, timed at
                                                  25 MHz
   trk_clk    east      100 MHz                   core_clk forwarded through an output pad
                                                  of the track pads' cell
   ========== ========= ========================= ==========================================

Every clock is timed with 0.3 ns of setup and 0.05 ns of hold uncertainty
(specification, section 16.1).

4.2 Budgets at the pins
-----------------------

The budgets below are measured at the pins, and the board must keep to them.
Every output drives a board load of 10 pF.

.. table:: Port budgets in functional use

   ========================== =============== ==================================================
   Ports                      Reference       Budget
   ========================== =============== ==================================================
   in_data[15:0], in_valid    rising in_clk   stable from 5.0 ns after the previous edge until
                                              1.0 ns after the sampling edge (interface, 3.1)
   in_stall                   in_clk          within one in_clk period of its register, and
                                              synchronized by the sender (interface, 3.2)
   trk_data[15:0], trk_strobe rising trk_clk  valid from 4.0 ns before the edge until the edge
                                              (interface, 4.1)
   ring_in                    rising ring_clk input delay of 2.0 ns minimum and 16.0 ns maximum
   ring_out, fault            rising ring_clk valid at most 12 ns after the edge that launches
                                              them and unchanged for 2 ns after it (output
                                              delay of 28.0 ns maximum and -2.0 ns minimum)
   rst_n                      none            asynchronous, section 5
   ========================== =============== ==================================================

5. Resets and test pins
=======================

rst_n is asserted asynchronously in every clock domain and released through
a synchronizer in each. It must be held low for at least eight ring_clk
cycles (320 ns) with all three input clocks running. When each port accepts
its first transfer after the release is given in mallee-DSF interface,
section 6, and the soft reset of the register ring is described there too.

test_mode and scan_en select the test modes. In functional use the board
must hold both at 0, since the functional constraints and the timing models
assume that. Their use in each mode is listed below.

.. table:: Test pins

   ========== ========== ========== ==========
   Mode       test_mode  scan_en    core_clk
   ========== ========== ========== ==========
   func       0          0          100 MHz
   shift      1          1          25 MHz
   capture    1          0          25 MHz
   ========== ========== ========== ==========

With test_mode at 1 every register is clocked by core_clk and every reset
follows rst_n directly, so a soft reset has no effect.

6. Scan chains
==============

The die has 16 scan chains. Chain i enters at in_data[i] and leaves at
trk_data[i], whose last register is the output register of track i. The
SRAMs are outside the chains and their BIST ports are tied off. In the shift
and capture modes every input is budgeted at 1.0 ns minimum and 10.0 ns
maximum input delay, and every output at 0.0 ns minimum and 10.0 ns maximum
output delay, all to core_clk (specification, section 16.2).

Each layout run writes the chains, element by element from scan in, into
``build/pnr/scan_chains.txt``, and the tester program must take their order
and lengths from the file of the layout handed off. The lengths in the layout
at the frozen outline, run 004 at commit 2bb6b2c, are listed below.

.. table:: Chain lengths, layout of run 004

   ================================ ============== ==============
   Chains                           Scan registers Lockup latches
   ================================ ============== ==============
   0 to 6 and 8 to 14               505            5 to 11
   7 and 15                         506            11 and 8
   ================================ ============== ==============

The lockup latches add no shift cycle, so a load of every chain takes 506
shift cycles in that layout.

7. Package and bonding
======================

The die goes into a 68-lead QFN with all 65 of its bond pads bonded,
supplies included. The package has three leads more than the die has bond
pads, and which leads stay unbonded is fixed by the package's lead map, not
by the die. The die outline of 3,700 x 2,520 um includes the seal ring,
which is drawn at the outline. The signal pads use sg13g2_IOPadIn for inputs
and sg13g2_IOPadOut16mA for outputs (specification, section 13).

8. Sign-off status
==================

The chip is not signed off. ``signoff/pending``, where present, lists each
open item of the last whole sign-off run with its figure, and the table of
targets in ``README.rst`` shows which targets have not been measured, among
them static drop, DRC and LVS. The views are those of the best routed
database. The timing models and the read-path table rest on sign-off's
parasitics only where the make output and ``read_path.rst`` say so.
