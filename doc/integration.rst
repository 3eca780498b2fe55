.. ===========================================================================
.. integration.rst : views, pads, power, clocks and test for chip integration
.. ===========================================================================

.. The sign-off run that every measured figure below comes from
.. |run| replace:: run 008

=============================
mallee-DSF integration notes
=============================

mallee-DSF is the data set formatter of a 16-track archival tape drive. It is
laid out flat on IHP SG13G2 as one die of 3,700 x 2,520 um with 65 bonded
pads, for a 68-lead QFN. It takes a 16-bit source-synchronous input bus,
drives 16 serial tracks with a forwarded clock, and is started and observed
through a serial register ring. What is seen at the pads is specified in
mallee-DSF interface, to which the sections below refer.

Measured figures come from the whole sign-off run named with each of them
(|run|), made on the layout whose views are described here. Figures that rest
on the SRAM's typical-only power model, or on the abstract of a macro rather
than its layout, are marked as estimates.

1. Hand-off views
=================

``make handoff`` writes the views below into ``build/handoff/``. It reads the
final layout database in ``build/pnr``, which the finish stage writes after
routing and the hold ECO on the routed layout, the GDS in ``build/gds`` and
the sign-off run in ``build/signoff/mallee_dsf``. It builds the first two
when they are missing or out of date. Like the layout stages, each view is
written again only when the content of its inputs changes, and the logs and
content stamps stay in ``build/handoff_work/``. With the layout and the sign-off run in
place, the whole set takes about 50 s.

.. table:: Hand-off views

   ================================ =====================================================
   File                             Contents
   ================================ =====================================================
   ``mallee_dsf.gds``               the whole die with seal ring, metal fill and the
                                    slits of the supply feeds, top cell mallee_dsf, as
                                    checked by sign-off's DRC
   ``mallee_dsf.lef``               abstract of the die (CLASS BLOCK, 3,700 x 2,520 um)
                                    with each pin on its 70 x 70 um bond pads on
                                    TopMetal2
   ``mallee_dsf.v``                 routed netlist without supply connections
   ``mallee_dsf.pg.v``              routed netlist with VDD, VSS, IOVDD and IOVSS as
                                    ports and every supply pin connected
   ``mallee_dsf_<corner>.spef``     parasitics of the routed die at the corner slow, typ
                                    or fast
   ``mallee_dsf_<corner>.lib``      timing model of the die at the corner, library
                                    mallee_dsf_<corner>
   ``mallee_dsf_<mode>.sdc``        constraints of the mode func, shift or capture, as
                                    sign-off reads them
   ``pad_map.rst``                  pad map with package leads, section 2
   ``read_path.rst``                read-path slack by bank, with the farthest bank
                                    named
   ================================ =====================================================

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

1.2 Abstract and netlists
-------------------------

The abstract gives each signal port one pin on its bond pad, and each supply
one pin with a port on every bond pad of that supply, so that 45 signal pins
and four supply pins cover the 65 bond pads. Metal1 to TopMetal1 are
obstructed over the whole die, and TopMetal2 inside the seal ring.

The netlists hold the pad cells but leave out the bond pads, the corner cells
and the fillers, which exist only in the layout. The SRAMs' supply pins VDD!
and VDDARRAY! are both joined to VDD, and VSS! to VSS. The script that writes
the netlists stops when a cell shares its name with a net, because such a
netlist is not legal Verilog.

1.3 Constraints
---------------

There is one SDC file for each mode of ``signoff/mallee_dsf.toml``. Each holds
the mode's files from ``constraints/`` in the configuration's order, with
every sourced file put in place of its source line. A first line sets
clock_tree_built, as sign-off does, so clocks are propagated. Read back and
written out again, each file gives the same constraints as sign-off's own
session of that mode. They assume 10 pF on every output and an input
transition of 0.5 ns on every input.

1.4 Parasitics
--------------

Each corner's SPEF is the sign-off run's parasitics of that corner when the
run in ``build/signoff/mallee_dsf`` read this same layout, which is known by
comparing its DEF with ``build/pnr/final.def``. The run extracts once and
scales the capacitance by corner (C_UNIT of 1.12, 1.00 and 0.88 pF at slow,
typ and fast). Without such a run each corner is extracted with the kit's
rules, which hold a single model, so the three files then carry the same
values, and the make output names the source of each. The 45 nets from a
signal port's bond pad to its pad cell carry no parasitics, since the two
cells abut.

1.5 Timing models
-----------------

Each corner's model is written from that corner's libraries alone and the
corner's SPEF, in two sessions of its own, because with several corners
loaded a model takes the slow delays at the fast corner too and hides hold
misses at the pins. The first session writes the functional model from
``mallee_dsf_func.sdc`` without its set_driving_cell lines. In it the checks
of the scan data pins are switched off, since with scan_en at 0 they capture
nothing and would give the first input of each chain arcs to the clock of its
first register. The second session writes a model from
``mallee_dsf_shift.sdc`` with scan_en and test_mode freed, and the pins that
have no arc in the functional model (scan_en and test_mode) take theirs from
it. A port check then stops the build unless every port has the arcs listed
below.

.. table:: Arcs of each timing model

   ============================ ================== ===========================================
   Ports                        Related pin        Arcs
   ============================ ================== ===========================================
   core_clk, in_clk, ring_clk   none               clock pins, clock tree latency, minimum
                                                   period and pulse width
   in_data[15:0], in_valid      in_clk             setup and hold, rising edge
   ring_in                      ring_clk           setup and hold, rising edge
   rst_n                        core_clk, in_clk,  setup only, from its maximum delay of 10 ns
                                ring_clk           (hold is a false path)
   scan_en, test_mode           core_clk           setup and hold of the test modes
   in_stall                     in_clk             clock to output
   ring_out, fault              ring_clk           clock to output
   trk_data[15:0], trk_strobe   core_clk           clock to output
   trk_clk                      core_clk           clock pin, combinational from core_clk
   ============================ ================== ===========================================

The track outputs and trk_clk are both timed from core_clk, so their skew at
the pins is the difference between the two arcs. The model leaves out path
exceptions given with -to or -through, among them the one-period bound on
in_stall, so it can be tighter than the constraints there. Its voltage map
holds VDD and VSS only.

1.6 Settings
------------

The make variables below choose what the views are made from.

.. table:: Make variables

   =================== ============================== ==================================
   Variable            Default                        Meaning
   =================== ============================== ==================================
   ``HANDOFF_PNR``     ``build/pnr``                  folder of the final database
   ``HANDOFF_GDS``     ``build/gds/mallee_dsf.gds``   GDS handed off
   ``HANDOFF_SIGNOFF`` ``build/signoff/mallee_dsf``   sign-off run whose parasitics
                                                      are used
   ``HANDOFF_CONFIG``  ``signoff/mallee_dsf.toml``    sign-off configuration whose
                                                      modes give the SDC files
   ``HANDOFF_THREADS`` 4                              threads of each layout session
   ``CHECK_SPEF``      sign-off's slow corner SPEF    parasitics of the read-path table
   ``RUN_NAME``        empty                          run named in the read-path table
   =================== ============================== ==================================

``read_path.rst`` needs a sign-off run of the same layout, or
``CHECK_SPEF=extract`` on the command line for the router's own extraction,
which the table then names. Without either, ``make handoff`` stops and
reports that ``read_path.rst`` is missing.

2. Pad map
==========

``make pad-map`` writes the pad map from ``build/pnr/final.def``, and ``make
handoff`` writes it again whenever the pads change. Its rows follow the pad
order of mallee-DSF interface, section 1. The bond pads are 70 x 70 um
(bondpad_70x70), with their centres 105 um inside the edge of the die, which
is the seal-ring offset of 70 um in ``flow/settings.tcl`` plus half a bond
pad.

.. include:: pad_map.rst

3. Supplies and power
=====================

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
with VDD and VSS fed only at their twelve pads, at the point where each pad's
feed leaves the pad (``signoff/mallee_dsf.toml``, power sources). IOVDD and
IOVSS feed no logic cell or macro, so their drop is not analysed.

The power over the sustained workload of the testbench (448 us) is listed
below by supply. It was computed by |run| at the typical corner with the
workload's activity and the typical SPEF. The activity comes from a
simulation without cell delays, so glitch power is not included. The SRAMs
have a typical-only power model, so their figure, and every total that holds
it, is an estimate.

.. table:: Power at the workload, typical corner, |run|

   ====== ============================== ============ ==============
   Supply Part                           Power        Current
   ====== ============================== ============ ==============
   VDD    logic, registers and clock     41.9 mW
   VDD    SRAMs (estimate)               12.0 mW
   VDD    total (estimate)               53.9 mW      44.9 mA
   IOVDD  output pads                    48.5 mW
   IOVDD  input pads                     0.1 mW
   IOVDD  total                          48.6 mW      14.7 mA
   all    chip (estimate)                102.5 mW
   ====== ============================== ============ ==============

The report gives power by instance, not by supply pin. The pad cells are
counted against IOVDD, although their internal power (5.8 mW) is drawn partly
from VDD according to the kit's Liberty. Most of
the pad power (42.7 mW) switches the 10 pF board loads of the 21 outputs.
The clock network takes 7.9 mW of the VDD figure.

The worst static drop in |run| is 3.27 mV (0.27 %) on VDD and 3.43 mV
(0.29 %) on VSS, against the specification's limit of 3 % (36 mV) on each.
It is an estimate, because the SRAMs draw their current at the pins of their
abstract with the typical-only power model.

4. Clocks and port budgets
==========================

4.1 Clocks
----------

Three clocks enter at pads and one leaves with the track bus. They are
listed below with the mean clock latency from the pad to the port registers
in functional use that sign-off reports in |run|.

.. table:: Clocks

   ========== ========= ================== ======================== =================
   Clock      Pad side  Frequency          Relation                 Latency, slow
                                                                    and fast
   ========== ========= ================== ======================== =================
   core_clk   south     100 MHz, 25 MHz    core, SRAMs and track    1.72 and 0.78 ns
                        in the test modes  outputs
   in_clk     west      100 MHz            forwarded with the       1.33 and 0.61 ns
                                           input bus, asynchronous
   ring_clk   north     100 kHz to 25 MHz  register ring,           0.96 and 0.39 ns
                                           asynchronous, timed at
                                           25 MHz
   trk_clk    east      100 MHz            core_clk forwarded       --
                                           through an output pad
   ========== ========= ================== ======================== =================

Every clock is timed with 0.3 ns of setup and 0.05 ns of hold uncertainty and
5 % on-chip variation (specification, section 16.1).

4.2 Budgets at the pins
-----------------------

The budgets below are measured at the pins, and the board must keep to them.
Every output drives a board load of 10 pF. The worst slack at the pins over
the three corners in |run| is given with each, setup at the slow corner and
hold at the corner named.

.. table:: Port budgets in functional use

   =========================== ============== ===================================== ========= ===============
   Ports                       Reference      Budget                                Setup     Hold
   =========================== ============== ===================================== ========= ===============
   in_data[15:0], in_valid     rising in_clk  input delay 1.0 ns minimum and 5.0 ns +3.25 ns  +0.74 ns, fast
                                              maximum (interface, 3.1)
   in_stall                    in_clk         one in_clk period from its register,  +3.24 ns  --
                                              synchronized by the sender
                                              (interface, 3.2)
   trk_data[15:0], trk_strobe  rising trk_clk output delay 0.0 ns minimum and 4.0   +2.14 ns  +0.40 ns, fast
                                              ns maximum (interface, 4.1)
   ring_in                     rising         input delay 2.0 ns minimum and 16.0   +22.02 ns +2.15 ns, fast
                               ring_clk       ns maximum
   ring_out, fault             rising         12 ns clock to output and 2 ns hold   +2.27 ns  +1.22 ns, fast
                               ring_clk       (output delay 28.0 ns maximum and
                                              -2.0 ns minimum)
   rst_n                       none           10 ns to every reset synchronizer,    +6.39 ns  --
                                              section 5
   =========================== ============== ===================================== ========= ===============

Sign-off measures a clock skew of at most 0.13 ns between the port registers
of one clock in functional use in |run|, and 0.17 ns in the test modes, in
which 3,014 registers are timed from or to the pins. Both are at the slow
corner. The setup slack of the whole die is +1.36 ns (slow) and its hold slack
+0.14 ns (fast).

5. Resets and test pins
=======================

rst_n is asserted asynchronously in every clock domain and released through
a two-register synchronizer in each. To start the chip, the board runs
core_clk, in_clk and ring_clk, holds rst_n low for at least eight ring_clk
cycles (320 ns at 25 MHz, longer at a slower ring clock) and then releases
it. The ring slave recognizes a start bit from the third rising edge of
ring_clk after the release, the input port accepts halfwords from the first
rising in_clk edge at which in_stall is 0, and a START is accepted in
any frame after the reset has ended. The soft reset (CTRL.SRST) resets the core and the
input port but not the ring, and lasts at least eight ring_clk cycles, a whole
frame in practice. Both are specified in mallee-DSF interface, section 6.

The minimum reset lengths are listed below.

.. table:: Minimum reset lengths

   ============ ========================= ========================================
   Reset        Minimum                   Condition
   ============ ========================= ========================================
   rst_n        8 ring_clk cycles         all three input clocks running
   CTRL.SRST    8 ring_clk cycles         core_clk and in_clk running; written
                                          by a frame, so 24 cycles or more
   ============ ========================= ========================================

test_mode and scan_en select the test modes. In functional use the board
must hold both at 0, since the functional constraints assume that, and the
timing models give them only the arcs of the test modes. Their use in each
mode is listed below.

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
SRAMs are outside the chains. Their BIST ports are tied off in releases 1.0
to 2.1, and disabled in the test modes in release 2.2 (section 13). In the shift
and capture modes every input is budgeted at 1.0 ns minimum and 10.0 ns
maximum input delay, and every output at 0.0 ns minimum and 10.0 ns maximum
output delay, all to core_clk (specification, section 16.2).

Each layout run writes the chains, element by element from scan in, into
``build/pnr/scan_chains.txt``, and the tester program must take their order
and lengths from the file of the layout handed off. The lengths in the layout
of |run| are listed below.

.. table:: Chain lengths

   ================================ ============== ==============
   Chains                           Scan registers Lockup latches
   ================================ ============== ==============
   0 to 6 and 8 to 14               505            5 to 11
   7 and 15                         506            11 and 8
   ================================ ============== ==============

The lockup latches add no shift cycle, so a load of every chain takes 506
shift cycles at 25 MHz.

7. Package and bonding
======================

The die goes into a 68-lead QFN with all 65 of its bond pads bonded,
supplies included, on the leads of the pad map in section 2. The die outline
of 3,700 x 2,520 um includes the seal ring, which is drawn at the outline.
The signal pads use sg13g2_IOPadIn for inputs and sg13g2_IOPadOut16mA for
outputs (specification, section 13).

8. Sign-off status
==================

The chip is not signed off, because only a whole sign-off run that gives
SIGNOFF PASS signs it off. |run| gave SIGNOFF OPEN with a single open item,
the routing check's top_layer. It counts the 45 signal ports, which are bond
pads on TopMetal2, as signal nets above Metal5, so it cannot pass on a chip
with pads. ``signoff/pending`` lists it as a fault of the command (a
``tool:`` row). On the routed layout the floorplan check's routing-layer item
stands in for it. ``make check-floorplan-final`` joined ``make signoff``
after |run| and passes on that run's final DEF, with every signal wire and
via on Metal2 to Metal5 and only the 45 pad-ring shapes above.

DRC of the GDS handed off, with seal ring, fill and slits, was clean in
|run|. The command does not count the 833 markers of the Pad.fR rules that
lie inside the kit's pad cells, where a bond pad meets its I/O cell. The
views are those of the layout of |run|, the best routed database.

9. Release 1.1
==============

Release 1.1 is release 1.0 with the fault mask register MASK at ring address
4 (mallee-DSF interface, section 5.2), made as an ECO on the routed layout.
Pads, pins, outline, floorplan and every start cell's place are those of
release 1.0, so sections 2 to 7 hold for both releases, except that scan
chain 15 is two registers longer in release 1.1 (the two MASK enables, ahead
of u_core.u_ring.address[3]). At the pins only the
ring changes: a read of address 4 returns MASK instead of passing unchanged,
and fault shows only the sticky bits that MASK enables. A controller that
never writes MASK sees the fault of release 1.0.

``make handoff`` also writes the views of the chip after the ECO into
``build/handoff_fault_mask/``, the same set as in section 1, from the ECO's
database in ``build/eco/fault_mask/tree/build/pnr`` and its sign-off run in
``build/signoff/mallee_dsf_fault_mask``. The ECO adds 25 cells and removes
one, and its figures below come from run 011, a ``make signoff`` that ran
both releases' whole sign-off from one clean checkout.

.. table:: Release 1.1 against release 1.0

   ================================ ===================== =====================
   Figure                           Release 1.0, run 011  Release 1.1, run 011
   ================================ ===================== =====================
   setup slack, slow corner         +1.357 ns             +1.357 ns
   hold slack, fast corner          +0.140 ns             +0.140 ns
   port skew                        0.166 ns              0.166 ns
   placed cells                     37,833                37,857
   cell area                        836,614 um2           837,004 um2
   power at the workload            102.47 mW             102.48 mW
   static drop                      3.43 mV (0.29 %)      3.43 mV (0.29 %)
   read path, worst leg             +1.357 ns, bank 5     +1.357 ns, bank 5
   DRC and LVS                      clean                 clean
   ================================ ===================== =====================

The chip after the ECO is not signed off either, for the same reason as in
section 8: its whole run gave SIGNOFF OPEN with the top_layer item of the
routing check open as a fault of the command, and the floorplan check's
routing-layer item passed on the ECO's routed DEF in its place.

10. The 125 MHz grade
=====================

The 125 MHz grade (release 2.0) is release 1.1's function laid out anew with
core_clk and in_clk at 8.0 ns (mallee-DSF specification, section 19). The
die, the core, the pad ring, every pad's place and the package are release
1.0's, and sign-off's frozen check holds the pins, their order and the
outline against release 1.0's final DEF, so the pad map of section 2 and the
supplies of section 3 hold unchanged. The grade's own pad map, written from
its final DEF, is checked equal to ``doc/pad_map.rst`` when its views are
made. What differs for integration is listed below.

- Clocks. core_clk and in_clk run at up to 125 MHz and trk_clk follows
  core_clk. ring_clk and the test modes stay at 25 MHz at most. The port
  windows keep their values in ns (mallee-DSF interface, section 8), so the
  input bus leaves 3.0 ns of setup before each in_clk edge and in_stall is
  held to 8.0 ns.
- Constraints. The views' SDC files set ``::env(GRADE)`` to 125 before the
  constraints, which then take the grade's periods and bounds. The same
  files without that line give the 100 MHz grade.
- Scan. The 16 chains keep their ports and lengths of 505 or 506 flops, but
  their order is the grade's own, with 155 lockup latches, and each bank's
  read-data registers form one segment clocked later than the bank
  (section 11.5).
- Timing models. The read-data registers of each bank sit on a delayed
  clock branch, and the track outputs and trk_clk on one branch of their
  own, so the grade's timing models and SPEF are its own and replace those
  of release 1.1 in any top-level analysis.

``make handoff`` writes the grade's views into ``build/handoff_125/``, the
same set as in section 1, from the grade's database in
``build/grade_125/tree/build/pnr`` and its sign-off run in
``build/signoff/mallee_dsf_125``.

.. table:: The 125 MHz grade against release 1.1

   ================================ ===================== =====================
   Figure                           Release 1.1, run 017  Release 2.0, run 017
   ================================ ===================== =====================
   core period                      10 ns                 8.0 ns
   setup slack, slow corner         +1.357 ns             +0.326 ns
   hold slack, fast corner          +0.140 ns             +0.139 ns
   port skew                        0.166 ns              0.359 ns
   placed cells                     37,857                37,426
   cell area                        837,004 um2           839,755 um2
   power at the workload            102.48 mW             128.56 mW
   static drop                      3.43 mV (0.29 %)      5.25 mV (0.44 %)
   read path, worst leg             +1.357 ns, bank 5     +0.358 ns, bank 6
   DRC and LVS                      clean                 clean
   ================================ ===================== =====================

The grade is not signed off either, for the same reason as in section 8: its
whole run gave SIGNOFF OPEN with the top_layer item of the routing check open
as a fault of the command, and the floorplan check's routing-layer item
passed on the grade's routed DEF in its place.

11. Known limitations
=====================

The limitations below hold for the releases handed off. Each is given with
the figure and the run that measured it.

11.1 Sign-off
-------------

No release is signed off. In run 024, a ``make signoff`` from a clean clone
at commit fbe6167, each of the five levels of releases 1.0 to 2.2 gave
SIGNOFF OPEN with 28 checks passed and the routing check's top_layer item
open, for the reason of section 8. The release bars gave SIGNOFF FAIL on
that item alone, for release 1.0 in run 010, for release 2.0 in run 019, for
release 2.1 in run 022 and for release 2.2 in run 025. Release 1.1 has had no
run under the release bars. The views of sections 1, 9, 10, 12 and 13 are
those of the layouts that run 024 checked, which are the layouts of run 018
for releases 1.0 to 2.0, run 020 for release 2.1 and run 023 for release
2.2.

11.2 Estimates from the SRAM model
----------------------------------

The SRAMs have a typical-only power model and draw their current at the
pins of their abstract. Every power figure that holds them, and the static
drop, are therefore estimates. They are listed below.

.. table:: Figures resting on the SRAM model

   ======================== ============================ ============================
   Figure                   Releases 1.0 and 1.1         Release 2.0
   ======================== ============================ ============================
   power at the workload    102.5 mW (run 008)           128.6 mW (run 017)
   worst static drop        3.43 mV, 0.29 % (run 008)    5.25 mV, 0.44 % (run 017)
   ======================== ============================ ============================

Runs 018 and 021 gave the same figures. The limit of the static drop is 36
mV on each rail.

Sign-off's power also undercounts the SRAMs' access energy. It charges each
of the macro's when-conditions at the product of the enables' separate
duties, where a write or a read needs only its own enable, and so counts
about a third of the access energy at the workload (mallee-DSF
specification, section 21.7). The macro figures are listed below, for the
eight macros at the workload, from the activity of run 021 (run 023 for
release 2.2) and the Liberty's 110.9 pJ a write and 91.8 pJ a read.

.. table:: SRAM power at the workload, sign-off's and by the energy per access

   ================ ============== ============== ============ ==============
   Release          Sign-off,      By the energy  Not counted  Chip, with it
                    macros         per access                  added
   ================ ============== ============== ============ ==============
   1.0 and 1.1      11.98 mW       28.35 mW       19.06 mW     121.5 mW
   2.0              14.92 mW       35.29 mW       23.77 mW     152.3 mW
   2.1              12.56 mW       35.29 mW       23.77 mW     140.7 mW
   2.2              12.52 mW       35.29 mW       23.77 mW     141.6 mW
   ================ ============== ============== ============ ==============

The released figures and configurations are kept, and a supply or package
budget should use the larger figures. Release 2.1's power goal of 120 mW is
met on sign-off's figure and not on the figure with the access energy
added.

11.3 Nets at coupling risk
--------------------------

Sign-off reads no glitch from coupling. The router buffers reset and SRAM
nets against it, and after the hold ECO of run 007 it still names four nets
whose neighbours it judges able to flip them, among them the 5 um net from
the rst_n pad to its first buffer. No sign-off check judges them.

11.4 Reset chain of releases 1.0 and 1.1
----------------------------------------

In releases 1.0 and 1.1 the core reset leaves u_rst_core through a chain of
buffers that repair built, not through a planned tree. The worst recovery
path, to the crossbar's readout_load[0], passes 42 rebuffer, load_slew and
max_cap buffers and takes 6.94 ns from the synchronizer's bypass mux to the
RESET_B pin at the slow corner, with +1.885 ns of slack, by sign-off's timing
of release 1.0's layout in run 026 (final DEF b74cc5ab). The recovery is
met. Release 2.0 gives each reset net a planned tree instead, whose longest
chain is 39 buffers with +1.571 ns of recovery slack by the router's timing
(run 026, mallee-DSF specification, section 19.7).

11.5 Scan patterns of release 2.0
---------------------------------

The 16 chains of release 2.0 keep release 1.0's ports and lengths of 505 or
506 flops, but not its order, and hold 155 lockup latches against 141 (run
014). Test patterns of release 1.0 or 1.1 therefore do not apply to release
2.0. Its tester program takes the order and lengths from the chain file of
the grade's own layout (section 6).

11.6 Track hold margin of release 2.0
-------------------------------------

The grade's track outputs take delay cells at the tree until their fast hold
reaches 0.20 ns by the placement estimate, which reads about 0.2 ns low
against the routed extraction (run 014). Sign-off then reads +0.391 ns of
hold on the track bus and +0.446 ns of setup (run 017), so some tracks carry
a cell more than fast hold needs, at a cost of about 0.6 ns of setup.

11.7 Memory and duration of make signoff
----------------------------------------

``make signoff`` overlaps the sign-off runs of the levels. The run of each
level starts once the one before has passed LVS and 28 GB are free
(``SIGNOFF_FREE_GB``). The gate was set from one sampled run of the grade and
has been proved in runs 018, 021 and 024, on one machine of 15 cores and 47
GB. In run 024, with five levels, each run peaked at 21.3 to 22.3 GB, the
machine's memory in use at 34.5 GB, and the whole command took 13,559 s,
with a CI run and other sign-off groups beside it for its first hour and a
half.
Its memory peak and duration on another machine are not known. A machine with less memory runs the levels one after the other, and
one much slower in DRC than in the checks before it would overlap more DRC
decks than run 018 did.

The sign-off configuration sets ``patience`` to 4, which multiplies a
time-out that the command does not state. At a patience of 1, DRC alone
passed on the grade in 3,056 s, with its longest deck at 2,761 s (run 019,
section 3), so the setting is margin for a slower machine, not a measured
need.

12. Release 2.1
===============

Release 2.1 is the 125 MHz grade with clock gates on the in_port word store
and on each bank's request and read-data registers, for lower core power
(mallee-DSF specification, section 20). Its function, clocks, port budgets,
die, pad ring, pad places, pins and package are those of release 2.0, and
sign-off's frozen check holds the pins, their order and the outline against
release 1.0's final DEF. Its own pad map is checked equal to
``doc/pad_map.rst`` when its views are made. What differs for integration is
listed below.

- Power. 116.96 mW at the workload against 128.56 mW for release 2.0, both
  with the pads' 60.54 mW, an estimate in the SRAMs' share as in section
  11.2 (run 020).
- Scan. The 16 chains keep their ports and lengths, but their order is
  release 2.1's own, with 232 lockup latches, since each gate is a clock
  branch. Patterns of release 2.0 do not apply. Every gate has its test
  enable on scan_en, so shift clocks every register; in capture the gates
  follow their functional enables.
- Timing models. The gates sit in the clock paths of 1,616 registers, so
  release 2.1's timing models and SPEF replace release 2.0's in any
  top-level analysis.

``make handoff`` writes release 2.1's views into ``build/handoff_125_lp/``,
the same set as in section 1, from the database in
``build/grade_125_lp/tree/build/pnr`` and its sign-off run in
``build/signoff/mallee_dsf_125_lp``.

.. table:: Release 2.1 against release 2.0

   ================================ ===================== =====================
   Figure                           Release 2.0, run 018  Release 2.1, run 021
   ================================ ===================== =====================
   core period                      8.0 ns                8.0 ns
   setup slack, slow corner         +0.326 ns             +0.232 ns
   hold slack, fast corner          +0.139 ns             +0.139 ns
   placed cells                     37,426                37,271
   cell area                        839,755 um2           838,088 um2
   power at the workload            128.56 mW             116.96 mW
   static drop                      5.25 mV (0.44 %)      4.21 mV (0.35 %)
   ================================ ===================== =====================

Release 2.1 is not signed off either, for the reason of section 8: its
whole run in run 021 gave SIGNOFF OPEN with the top_layer item of the
routing check open as a fault of the command, and every other check passed.

13. Release 2.2
===============

Release 2.2 is release 2.1 with a production test of the eight SRAM banks:
a March C- test run at speed in functional mode by a write of the ring
register BIST at address 5, with its result read on the ring (mallee-DSF
specification, section 21). Its function, clocks, port budgets, die, pad
ring, pad places, pins and package are those of release 2.1, and sign-off's
frozen check holds the pins, their order and the outline against release
1.0's final DEF. No new pad or pin is used.

13.1 Running the test
---------------------

The tester runs the test with the chip in functional mode (test_mode and
scan_en at 0), core_clk at 125 MHz and ring_clk between 100 kHz and 25 MHz,
after rst_n and outside a run. It sends two ring frames and then polls:

1. A write frame to address 5 with data 0001h starts the test.
2. Read frames to address 5 return BUSY = 1 while the test runs. The test
   takes 20,493 core cycles, 163.9 us at 8.0 ns, from the core edge that
   takes START to its end-of-test report, and BUSY falls two to three ring
   cycles after the report. A tester that does not poll waits at least
   165 us.
3. The last read returns BUSY = 0 and DONE = 1. FAIL = 0 and BANKFAIL = 00h
   pass the arrays.

A fail flag means that at least one cell, address decoder path or read path
of that bank did not return the value written by the March sequence in
either background: the die fails, since the frame buffer needs all eight
banks. A second test with INVERT (data 0009h) must end with FAIL = 1 and
BANKFAIL = FFh, which shows that every bank's compare and flag can set.
DONE = 0 after BUSY has fallen means that SRST or rst_n stopped the test.
While the test runs, a CTRL START is refused and RUN stays 0, and the test
overwrites both buffer halves, which no later run depends on.

Addresses 6 to 15 still pass unchanged. A controller written for releases
1.1 to 2.1, where address 5 passed unchanged, must not write address 5,
since a write of 0001h there now starts the test (mallee-DSF interface,
section 8).

13.2 Against release 2.1
------------------------

What differs for integration is listed below.

- Scan. The self-test registers are scan registers in the chains, whose
  order is release 2.2's own, with 236 lockup latches. Patterns of release
  2.1 do not apply. The macros' BIST port is disabled while test_mode or
  scan_en is 1, so the test modes see release 2.1's macros.
- Power. At the workload the test logic is idle behind its clock gate, and
  sign-off gives 117.81 mW against release 2.1's 116.96 mW (run 023). In
  the test every macro is accessed every cycle: sign-off gives 143.70 mW
  with the access energy that it leaves out added, 109.81 mW of it in the
  macros, and a static drop of 6.80 mV, 0.57% of the supply (run 023,
  mallee-DSF specification, section 21.7.4).
- Timing models. The macros' A_BIST_CLK is on their A_CLK net and their BIST
  inputs are timed, so release 2.2's timing models and SPEF replace release
  2.1's in any top-level analysis.

``make handoff`` writes release 2.2's views into ``build/handoff_125_bist/``
from the database in ``build/grade_125_bist/tree/build/pnr`` and its
sign-off run in ``build/signoff/mallee_dsf_125_bist``.

