.. ===========================================================================
.. specification.rst : architecture, floorplan and clocking of the chip
.. ===========================================================================

==========================
mallee-DSF specification
==========================

mallee-DSF is the data set formatter of a 16-track archival tape drive. It
sits between the compression chip and the write-channel chip, takes the
compressed stream on a 16-bit source-synchronous bus, stores each sub data set
in eight SRAM banks, adds an RS(48,40) outer code down each byte column, and
sends each row with its RS(240,232) inner code on one of 16 serial tracks at
one bit per core cycle. A serial register ring starts the chip and reports its
state.

The chip is built in IHP SG13G2 with a 100 MHz core clock. It is planned at
25,892 standard cells, the count of the first synthesis with 16 track encoders
(run 001), with eight RM_IHPSG13_1P_1024x64_c2_bm_bist macros inside a ring of
65 bonded pads, and is packaged in a 68-lead QFN. It is laid out and
signed off flat as one level, mallee_dsf, with the supplies VDD, VSS, IOVDD
and IOVSS. A hardened track encoder of about 1,000 cells would add views,
antenna checks and a budget split at its boundary without shortening closure,
so no unit is hardened.

What can be seen at the pads and in the registers is specified in mallee-DSF
interface. The figures marked below as first estimates will be replaced by the
synthesis, placement or sign-off run that measures them. The outline of the
die and the height of the bank channels are fixed at RTL freeze, and join the
specification's limits then. Section 19 describes the 125 MHz grade, a new
layout of release 1.1 with core_clk and in_clk at 8.0 ns.

Each figure below names the run that made it. Run 026 laid out all five
releases again on the RTL of commit aa371ff, which keeps every register that
rst_n alone resets off a soft reset's partly cleared state (section 11.3).
The README's table of targets gives run 026's figures of each release, and a
figure of an earlier run describes a layout that run 026 replaced.

1. Data flow
============

Data crosses the die from west to east. The input port packs halfwords into
64-bit words in the in_clk domain and passes them into the core through an
asynchronous FIFO. The fill controller writes each word into the frame buffer,
and the outer encoder updates the eight parity words of the word's column by a
read-modify-write across all eight banks. Once a sub data set is complete, the
readout scheduler reads its rows word by word, the crossbar returns each word
to the encoder of its track, and the encoder shifts the row out followed by
its inner parity. The sequencer sets the bank access frame, owns the two
halves of the buffer, and decides when each sub data set starts on the tracks.

2. Data format
==============

The sub data set, both codes, the order of the input words and the order of
bytes and bits on the tracks are defined in mallee-DSF interface, section 2.
The reference model computes the track bits from the input halfwords by those
rules, and the implementation adds nothing to them. Inside the core the 64-bit
word is the unit of the buffer, the outer encoder and the readout, and word
(r, c) is the word in row r and column c of a sub data set.

3. Units and pipeline
=====================

The core, dsf_core, holds the units below, one module per file. The instance
names are the ones that the floorplan queries. The cell counts are first
estimates and will be replaced by the counts of the first synthesis.

.. table:: Units of the core

   ============ ================= ================ ======================================== ===========
   Unit         Instance          Clock            Function                                 Cells
   ============ ================= ================ ======================================== ===========
   in_port      u_in_port         in_clk,          pad capture, halfword packing, 8-word          1,500
                                  core_clk         asynchronous FIFO, stall
   fill_ctrl    u_fill            core_clk         row and column counters, bank and                600
                                                   address of each word, fill writes,
                                                   outer-encoder requests
   outer_enc    u_outer           core_clk, gated  RS(48,40) parity read-modify-write           4,500
   bank_xbar    u_xbar            core_clk         per-bank arbiters, request and return        7,000
                                                   crossbar, bank request and read-data
                                                   registers (scopes g_bank[b])
   sram_bank    u_bank_0 to       core_clk         one macro (u_sram) and its tied inputs    30 each,
                u_bank_7                                                                     ties apart
   rd_sched     u_rd_sched        core_clk         readout slot schedule, word address of         800
                                                   each track
   trk_enc      g_trk[e].u_trk    core_clk, gated  word buffer, two interleaved             1,000 each
                                                   RS(240,232) parity registers, bit
                                                   serializer
   seq_ctrl     u_seq             core_clk         access frame, buffer halves, start,            600
                                                   sub data set count, strobe, underrun,
                                                   run end
   ring_slave   u_ring            ring_clk,        frame shift, register file, crossings          800
                                  core_clk         to the core
   wrappers     various           all              sync_2ff, rst_sync, clk_gate, clk_mux          200
   ============ ================= ================ ======================================== ===========

With 16 track encoders the units add up to about 32,200 cells. TRACK_ENCODERS
is the sizing parameter and may be 8 to 16. It is set after the first
synthesis to the value whose count comes nearest the first estimate of 32,000
cells, and no unit is padded or cut to reach it. At 8, encoder e serves the adjacent tracks 2e and
2e+1 in their readout slots 8e and 8e+4, and its parity datapath makes one
codeword update every 4 cycles.

Each macro has 208 inputs tied to a constant: the 143 BIST inputs low, and
A_BM[63:0] and A_DLY high. With at most 8 loads on each tie cell there are
about 26 for each macro, and they are counted apart from the logic when
TRACK_ENCODERS is chosen. The clock gate wrapper instantiates sg13g2_slgcp_1,
because its Liberty marks it dont_use and synthesis would not infer it.

The units are pipelined for 100 MHz at the slow corner, with about 20 gate
levels or fewer between registers. A wire of a millimetre or more, such as the
flight from a bank to the crossbar, is given a whole cycle.

4. Frame buffer
===============

The buffer holds two sub data sets, one in each half s. Word (r, c) of the sub
data set in half s lives in bank (r+c) mod 8 at address {s, r[5:0], c[5:3]}.
The map is a bijection on r < 48 and c < 58, because the bank supplies the
three column bits that the address leaves out. In bank b, address {s, r,
c[5:3]} holds the word whose c[2:0] is (b-r) mod 8, so the bank and the
address give back s, r and c. Each bank spans 768 of its 1,024 addresses and
holds 696 words. Any eight consecutive words of a row, and any eight
consecutive words of a column, fall in eight different banks.

Parity row 40+k of column c lies in bank (k+c) mod 8, since 40 is a multiple
of 8. The eight parity words of a column therefore sit in eight different
banks, and one read-modify-write touches each bank once.

Sub data set n fills half n mod 2 while set n-1 is read out of the other.

5. Bank access and arbitration
==============================

All banks see one repeating frame of four cycles, counted by seq_ctrl. Each
slot has one owner, listed below, and readout and the outer encoder cannot
meet on a bank.

.. table:: Access slots

   ==== ============================ ==========
   Slot Owner                        Banks
   ==== ============================ ==========
   0    readout read                 one
   1    outer-encoder parity read    all eight
   2    fill write                   one
   3    outer-encoder parity write   all eight
   ==== ============================ ==========

The arbiter of each bank grants readout first, then the outer encoder, then
fill. A fill write takes slot 2, or slot 0 when no track reads that bank in
it, and otherwise waits for the next frame. The outcome of each pair of
requests that can meet is listed in mallee-DSF interface, section 7.

The load on one bank for each sub data set is listed below.

.. table:: Accesses of one bank per sub data set

   ======================= ========= ===================================
   Access                  Cycles    Origin
   ======================= ========= ===================================
   fill write                    290 2,320 input words over 8 banks
   parity read                 2,320 one for each input word
   parity write                2,320 one for each input word
   readout read                  348 2,784 words over 8 banks
   total                       5,278 of 11,520 cycles, 46%
   ======================= ========= ===================================

The 2,880 frames of a sub data set give 2,880 parity reads and as many writes
for 2,320 words. Readout has 2,880 slots for 2,784 words. Track t owns slot 0
of one frame in every 16, at cycle 4t of each 64-cycle round, which gives it
180 slots for its 174 words.

6. Read pipeline
================

A read is requested from a register at edge 0 and its data are back in the
requester's register at edge 5, for any bank and any requester. This is the
specification's bound of five cycles with no spare cycle, and the floorplan
must meet it in time. The registers on the way are listed below.

.. table:: Read pipeline

   ===== ============================================ =======================================
   Edge  Register                                     Place
   ===== ============================================ =======================================
   0     request                                      requester
   1     bank request (address, controls,             channel, at the macro's input pins
         write data)
   2     request latched in the macro                 macro
   3     bank read data                               channel, at the macro's A_DOUT pins
   4     crossbar return (rotation, readout select)   central column
   5     requester capture                            requester (track column for readout)
   ===== ============================================ =======================================

A write uses edges 0 to 2 of the same pipeline.

7. Outer encoder
================

A slot is the cycle in which the macros latch a request, edge 2 of the read
pipeline. For input word (r, c) the outer encoder reads the eight parity words
of column c in slot 1 of frame f, rotates them by c mod 8 into row order,
steps the eight byte-lane LFSRs once with the word's eight bytes, rotates the
result back, and writes all eight words in slot 3 of frame f+1. For r = 0 the
old parity is taken as zero, and the parity of the previous sub data set in
that half needs no clearing.

The read data reach the encoder three cycles after slot 1, the update is
registered one cycle later, and that register is edge 0 of the write. At most
two words are in flight. No bypass is needed, because a column comes back only
58 words later. A sub data set is complete when the parity write of its word
(39, 57) has been performed. The encoder's registers are gated while no word
is in flight.

8. Readout and track encoders
=============================

What the tracks show at the pins in each case below is specified in mallee-DSF
interface, sections 4.2 and 4.3.

8.1 Normal operation
--------------------

The 16 tracks run in lock step. Each track holds a current word, which shifts,
and a next word, which its readout slot loads. A row lasts 60 rounds of 64
cycles, 58 for its words and 2 for its 16 inner parity bytes. During the
parity cycles of each row the track fetches the first two words of its next
row, within a sub data set and from one sub data set to the next. The
sequencer drives trk_strobe in the first bit cycle of each sub data set. Words
are fetched only from a complete sub data set.

The sequencer decides at the start of the parity cycles of the last rows of
set n, 128 cycles before the set ends. If set n+1 is complete, its first words
are fetched in those cycles and it follows set n directly.

Set n+1 fills the half that held set n-1, and its fill starts only after the
last read of set n-1. Until then the FIFO fills, and in_stall holds the
sender. To follow directly, set n+1 must be complete within 11,392 cycles of
the end of set n-1, which needs 9,280 transfers in 11,392 cycles, 81.5% of the
in_clk cycles at 100 MHz. This rate is a floor and not a sufficient one,
because a sender at that rate leaves no margin for the completion delay. The
sustained workload sends whenever in_stall is low, and the FIFO keeps the
margin that the lead-in of set 0 creates.

8.2 Start and lead-in
---------------------

After START, set 0 has no previous row in whose parity cycles its first words
could be fetched. Its readout begins with a lead-in of 128 cycles, with the
track clocks running, in which each track fetches its first two words. The
lead-in begins with the first 64-cycle round that starts at or after the
completion of set 0, so that each track fetches in its assigned slots. No
underrun is counted before the first strobe of a run.

8.3 Underrun
------------

If set n+1 is not complete at the decision point, the sequencer records an
underrun. The tracks finish set n, including its last parity bits, and then
hold 0, and no strobe is given. The lead-in of set n+1 begins at the later of
two times, the completion of set n+1 and the end of the last bit of set n,
with the same alignment to the 64-cycle round as in section 8.2. A set that
completes during the last 128 cycles of set n therefore waits for the end of
set n, and the tracks keep the word and byte phase of set n until its last
bit.

8.4 End of a run
----------------

The run length is copied from SETS at START. When the set numbered SETS-1 has
been sent, the sequencer makes no decision for a next set, readout stops, and
run_active falls. No underrun is recorded at that point. With SETS at 0 the
run has no end, and the sequencer decides for each set.

8.5 Track encoders
------------------

A track encoder is clock-gated while it has no row. The 16 track output
registers are on the free-running core clock, outside the gated encoders, and
hold 0 while their track has no row. Each output register is placed beside its
pad in the track column, with the hold delay of section 16.3 between them.

9. Input port
=============

in_port captures in_data and in_valid in pad registers on in_clk, packs four
halfwords into a word, and writes the word into an asynchronous FIFO of eight
words with Gray-coded pointers. The core reads the head word as fifo_data,
taken straight from the storage and qualified by the synchronized write
pointer. fill_ctrl takes a word with fifo_pop.

in_stall is an in_clk register. Its skid allowance is the smallest free space,
in words, that holds the transfer made at the edge at which in_stall rises and
the 8 transfers that mallee-DSF interface, section 3.2, allows after it, with
the word being packed counted as used. Free space is counted from the
synchronized read pointer, so it can only be understated.

When a word completes into a full FIFO, the word is dropped and an overflow is
reported to the ring. The report is a toggle of ovf_req, acknowledged by a
toggle of ovf_ack. An overflow while a report is still unacknowledged merges
into that report, and the sticky bit is set in either case.

10. Register ring
=================

ring_slave shifts each frame through with a fixed delay and holds the
registers CTRL, STATUS, COUNT, SETS and MASK of mallee-DSF interface, section
5. The sticky bits, COUNT, the two MASK enables and fault are ring_clk
registers, and fault is registered from the sticky bits gated by their
enables. MASK came in release 1.1 as an ECO on the routed layout of release
1.0 (section 18). Release 1.0 holds the first four registers only, and its
fault is the registered OR of the two sticky bits. A clear or a write acts
where the bit is held and needs no path back to the clock of the event. The
outcome when a clear or a write meets an event is given in mallee-DSF
interface, section 7.

START is a toggle in the ring domain. Its synchronized edge in the core domain
captures SETS into a core register, and start_pulse follows one cycle later.
The core and the in_clk side report each event to the ring through the
crossings of section 11.4. The registers that hold those reports are reset by
rst_n alone, and none of them takes a partly cleared state of the soft
reset's domain (section 11.3), so a soft reset creates no event and loses
none that it has not cut short.

11. Clocks, resets and modes
============================

11.1 Clocks
-----------

The clocks below are named as in the specification's limits.

.. table:: Clocks

   ========== ============================== ======================= =================================
   Clock      Source                         Period                  Registers
   ========== ============================== ======================= =================================
   core_clk   pad core_clk                   10 ns, 40 ns in shift   core, macros, track outputs
                                             and capture
   in_clk     pad in_clk                     10 ns, asynchronous     in_port write side
   ring_clk   pad ring_clk                   40 ns, asynchronous     ring_slave
   trk_clk    generated at output port       10 ns                   none, reference of the track bus
              trk_clk from core_clk,
              divide by 1
   ========== ============================== ======================= =================================

trk_clk is core_clk forwarded through an output pad of the same cell as the
track pads. The in_clk and ring_clk domains are clocked through clock
multiplexers (u_in_clk_mux, u_ring_clk_mux), which select core_clk in the test
modes.

11.2 Modes
----------

The three modes below are set at the pads test_mode and scan_en.

.. table:: Modes

   ========= =========== ========= ==============================================
   Mode      test_mode   scan_en   Clocking
   ========= =========== ========= ==============================================
   func      0           0         all three input clocks, each on its domain
   shift     1           1         core_clk at 25 MHz clocks every register
   capture   1           0         as shift, stuck-at capture at 25 MHz
   ========= =========== ========= ==============================================

11.3 Resets
-----------

rst_n is asserted asynchronously in every domain and released by a rst_sync of
two registers in each. A rst_sync whose input also carries the soft reset is
cleared by the AND of rst_n and the inverse of CTRL.SRST, which is a ring
domain register. u_rst_in_data, a rst_follow, is cleared by rst_n and
otherwise follows u_rst_in through two registers of its own, so that a soft
reset asserts it on an in_clk edge. The six reset synchronizers are listed
below.

.. table:: Reset synchronizers

   ================= ============== ================= ===============================================
   Instance          Clock          Cleared by        Resets
   ================= ============== ================= ===============================================
   u_rst_core_hard   core_clk       rst_n             event sources (sent_toggle, underrun_toggle)
                                                      and the core-side receivers of ring crossings
   u_rst_core        core_clk       rst_n or SRST     the rest of the core, with the FIFO's read
                                                      side and the track output registers
   u_rst_in_hard     in_clk mux     rst_n             in_stall, overflow report (ovf_req) and its
                                                      acknowledge synchronizer
   u_rst_in          in_clk mux     rst_n or SRST     the two reset-release registers, which raise
                                                      in_stall and stop the capture
   u_rst_in_data     in_clk mux     rst_n, or         pad capture, packer, FIFO write side, read
                                    u_rst_in two      pointer synchronizer
                                    edges later
   u_rst_ring        ring_clk mux   rst_n             ring_slave
   ================= ============== ================= ===============================================

A soft reset therefore leaves the ring and the event sources untouched. In the
test modes each rst_sync and rst_follow passes rst_n straight to its output
through a kit multiplexer, so the soft reset has no effect and all resets
follow rst_n.

A soft reset's clear leaves u_rst_core and u_rst_in asynchronously to
core_clk and in_clk and reaches their loads one after another, in the order
of the reset tree. While it travels, the registers behind it hold a state
that the design never holds otherwise. No register that rst_n alone resets
takes such a state. Each takes at most one register of the soft reset's
asynchronous domain, which the clear can only take to its reset value, or
is held at a constant while SRST is 1:

- sent_toggle and underrun_toggle take sent_event and underrun_event, which
  seq_ctrl registers at the step edge of a set's last bit cycle. The toggles
  therefore change at the next edge, when the last bit cycle ends, and a set
  whose last bit cycle the clear cuts is neither counted nor followed by an
  underrun. A register that takes a partly cleared state at an edge is itself
  cleared before the next edge, since the recovery and removal checks keep
  every load of a reset tree within one period of the others.
- run_active_core in the ring takes run_active, and fifo_filled_core takes
  fifo_filled, which dsf_core registers from the FIFO's pointers.
- in_stall takes reset_release[0] and the FIFO's write side, and
  overflow_pulse takes the write side alone. The write side is cleared by
  u_rst_in_data at the second or third in_clk edge after the clear reaches
  u_rst_in, when reset_release[0] has already held in_stall at 1 and
  reset_release[1] has stopped the capture, so that no word is complete. A
  transfer made before the soft reset still completes and reports its word.
- In release 2.2, done_toggle takes finish_event, which mbist_seq registers
  one cycle ahead and which equals finish (assertion finish_event_equal in
  the RTL); each bit of BANKFAIL in the ring takes one engine's flag, and
  FAIL, which takes all eight, is held at 0 while SRST is 1.

``make check-soft-reset`` (``checks/soft_reset_cone.py``) reads a tree's RTL
into single-bit gates and checks this rule for every register that rst_n
alone resets; it runs in each release's own checks and in CI, and
``checks/test_soft_reset_cone.py`` shows it failing on copies that take an
event, STATUS.EMPTY or the write side's clear from the partly cleared state.
The unit test ``tests/unit_seq_clear_tb.sv`` (``make unit-tests``) lets the
clear reach some of seq_ctrl's registers 0.5 ns before a core_clk edge and
the rest 0.5 ns after it, and checks that no sent or underrun event is
raised; a copy that toggles on the sequencer's state fails it. What
each reset does at the pins, its minimum length, and when each port accepts
its first transfer are specified in mallee-DSF interface, section 6.

11.4 Crossings
--------------

The signals that pass between the three asynchronous clocks are listed below
with its scheme.

.. table:: Clock domain crossings

   ============================ =========== =========== ===============================================
   Crossing                     From        To          Scheme
   ============================ =========== =========== ===============================================
   FIFO write pointer, Gray     in_clk      core_clk    sync_2ff on each bit
   FIFO read pointer, Gray      core_clk    in_clk      sync_2ff on each bit
   FIFO words                   in_clk      core_clk    qualified by the synchronized write pointer
   START                        ring_clk    core_clk    toggle, sync_2ff and edge detector
   SETS                         ring_clk    core_clk    captured on the synchronized START edge
   soft reset (CTRL.SRST)       ring_clk    core_clk,   reset scheme through u_rst_core and
                                            in_clk      u_rst_in, asynchronous assertion and
                                                        synchronized release; u_rst_in_data
                                                        follows u_rst_in through two registers
   rst_n                        pad         every       reset scheme, one rst_sync per reset
                                            domain
   sub data set sent            core_clk    ring_clk    toggle (sent_toggle) on sent_event, sync_2ff
   underrun                     core_clk    ring_clk    toggle (underrun_toggle) on underrun_event,
                                                        sync_2ff
   overflow                     in_clk      ring_clk    toggle (ovf_req), sync_2ff, with an
                                                        acknowledge
   overflow acknowledge         ring_clk    in_clk      toggle (ovf_ack), sync_2ff in in_port
   run active                   core_clk    ring_clk    level (run_active), sync_2ff
   FIFO empty                   core_clk    ring_clk    level (fifo_filled), sync_2ff
   ============================ =========== =========== ===============================================

The sent and underrun toggles change at most once in a sub data set (115.2
us), and need no acknowledge while the ring clock period is well below that.
A ring clock slower than about 9 kHz could miss one of these events, so the
interface sets the lowest ring clock at 100 kHz. Overflows
can follow each other faster than the ring samples, so that report has an
acknowledge and merges the overflows that arrive while it is outstanding.
Apart from the reset synchronizers, all synchronizers are sync_2ff wrappers.

Each path between the asynchronous clocks is held under a maximum delay of one
core_clk period and left out of the hold check. For the FIFO words this bound
keeps the data settled before the write pointer that qualifies them has passed
its synchronizer. Every multicycle or false path within one clock has a proof
or a testbench assertion. In the test modes all domains run on core_clk, and
these paths are timed as ordinary paths of that clock.

12. Scan
========

All registers are scan registers. Scan is inserted in the layout flow, where
the flip-flops are swapped to sg13g2_sdfrbp_1 after the floorplan and stitched
by location after a first global placement. There are 16 chains of about 550
registers. Chain i enters at pad in_data[i] and ends in the output register of
track i, whose Q drives pad trk_data[i] in all modes. A lockup latch
(sg13g2_dllrq_1) is placed where a chain passes between clock branches, and no
chain ends on the first stage of a synchronizer.

The clock gates are sg13g2_slgcp_1 with their test enable on scan_en, which
lets the gated registers shift. The macros are outside the chains. Their
BIST ports are tied off in releases 1.0 to 2.1. In release 2.2 they are
driven by the bank self-test and disabled in shift and capture (section
21.3).

13. Pads
========

The order of the pads along each side is given in mallee-DSF interface,
section 1. The pad cells are listed below.

.. table:: Pad cells

   ===================== ======= ===================================================
   Cell                  Count   Pads
   ===================== ======= ===================================================
   sg13g2_IOPadIn        24      in_data[15:0], in_valid, in_clk, ring_clk, ring_in,
                                 core_clk, rst_n, test_mode, scan_en
   sg13g2_IOPadOut16mA   21      in_stall, trk_data[15:0], trk_clk, trk_strobe,
                                 ring_out, fault
   sg13g2_IOPadIOVdd     4       two on the west side, two on the east side
   sg13g2_IOPadIOVss     4       two on the west side, two on the east side
   sg13g2_IOPadVdd       6       three on the north side, three on the south side
   sg13g2_IOPadVss       6       three on the north side, three on the south side
   sg13g2_Corner         4       corners
   ===================== ======= ===================================================

The signal pads are instantiated in mallee_dsf as u_pad_<port>, or as
g_in_data[i].u_pad and g_trk_data[i].u_pad for the buses. The supply pads
carry fixed instance names and are kept through synthesis. Their supply pins
are left open in the netlist and joined in the layout.

Every output drives the board load of mallee-DSF interface, section 1. No
output pad of the kit has a Liberty max_capacitance that large (2.1 to 9.7 pF
over the corners), but the delay tables of sg13g2_IOPadOut16mA reach 15 pF.
The outputs therefore use that cell, and the sign-off configuration holds the
outside pad pins to the range of its delay tables instead of the
max_capacitance attribute. At the board load it takes about 4.2 ns at the slow
corner, against about 4.0 ns for sg13g2_IOPadOut30mA. The track budget is
measured against trk_clk, which leaves through the same cell, so the 30 mA
cell would gain almost nothing and would add switching noise on the IO supply.
Inputs use sg13g2_IOPadIn and are constrained by an input transition, not a
driving cell.

14. Floorplan
=============

The routed layout of release 1.0 is shown below. The eight banks stand in
two columns, banks 0 to 3 west and 4 to 7 east of the central column, with
the input strip at the west pads and the track column at the east pads.

.. figure:: layout.png
   :width: 480
   :alt: routed chip of release 1.0, banks 0 to 3 west and 4 to 7 east of the central column

   Release 1.0, the routed layout after the hold ECO of run 007 (final DEF
   28367f4c), whose whole sign-off run is run 008, drawn by ``make
   doc-picture``.

14.1 Outline
------------

The height of the die follows from the bank stack, which is the same in both
bank columns. The core starts 370 um inside each edge of the die (140 um of
bond pad and seal-ring offset, 180 um of pad and 50 um of core ring). The
stack is listed below from south to north.

.. table:: Die height

   ========================================= ============
   Item                                      Height (um)
   ========================================= ============
   offset, pad and core ring at the south          370.00
   halo                                             10.00
   macro, MX                                       336.46
   channel                                         190.00
   macro, R0                                       336.46
   two halos between the backs of two macros        20.00
   macro, MX                                       336.46
   channel                                         190.00
   macro, R0                                       336.46
   halo                                             10.00
   offset, pad and core ring at the north          370.00
   total                                         2,505.84
   ========================================= ============

A die 2.52 mm high is planned, which leaves 14.16 um. The 23 pads of the west
side need only 2.48 mm (23 x 80 um of pads, two 180 um corners and 140 um of
offset at each end), so the bank stack and not the pad ring sets the height.
The core is 1.78 mm high.

The width is chosen for 56% utilization, counted as cells, taps and macros
over the core. The plan's first estimate of 0.95 mm2 of cells gave a core
about 3.07 mm wide and a die of about 3.8 x 2.52 mm. The first routed layout
(run 003) measured 830,280 um2 of cells with the clock trees, scan, repair and
hold buffers in, beside 2,111,569 um2 of macros. At 56% these need 5.25 mm2 of
core, which at 1.777 mm of core height is 2.96 mm wide.

14.1.1 Outline at RTL freeze
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The RTL was frozen after run 003, and the outline with it. The die is 3,700 x
2,520 um (9.32 mm2), with the core from (370.08, 370.44) um, 2,959.68 um wide
and 1,776.60 um high, and the bank channels 190 um high. After the freeze an
RTL change needs a reason from a report, a review or a failing test.

14.2 Columns
------------

The core holds five columns from west to east, in the order of the data flow.
Their widths are listed below.

.. table:: Core columns

   ==================== =============== ======================================================
   Column               Width           Contents
   ==================== =============== ======================================================
   input strip          about 150 um    in_port, beside the west pads
   west bank column     805 um          banks 0 to 3, 784.48 um of macro and two 10 um halos
   central column       about 500 um    bank_xbar, outer_enc, fill_ctrl, rd_sched, seq_ctrl,
                                        and ring_slave at the north end
   east bank column     805 um          banks 4 to 7
   track column         about 650 um    trk_enc units stacked in the order of the east pads
   ==================== =============== ======================================================

The columns of the plan add up to 2,910 um. The floorplan script scales the
three logic columns to fill the core width. The first placements held about
13,500 cells in the central units and about 9,300 in the 16 encoders, so the
shares were set to 150, 650 and 500 for the input strip, the central column
and the track column. Units are held to their columns by placement regions
found by hierarchy query.

14.3 Bank columns and channels
------------------------------

In orientation R0 all pins of a macro are on its south edge. From south to
north each bank column holds its macros in the orientations MX, R0, MX and R0,
so the first two face one channel with their pin edges, the last two face the
other, and the middle two stand back to back. Each macro has a halo of 10 um.

Because the macros block Metal1 to Metal4, about 1,100 bank address, data and
control wires reach the central column through the channels and over the
macros on Metal5. The channels hold only each bank's request and read-data
registers (u_xbar scopes g_bank[b]), placed along the macro's pins, and the
wires that pass through. The readout bus of 64 bits and its load strobes
crosses the east bank column in its channels to the track column, and the FIFO
words cross the west bank column in its channels.

14.4 Wire lengths
-----------------

The longest bank path runs about 1.5 mm from the farthest pin, A_DOUT[0] of a
west bank, to the crossbar. The readout path runs about 2.3 mm from the
crossbar to the farthest track. Each has a full cycle in the read pipeline
(edges 3 to 4 and 4 to 5). Both lengths are first estimates from the column
widths, and the per-bank table of read-path slack names the farthest bank once
the design is placed.

15. Power
=========

VDD is 1.2 V and IOVDD 3.3 V. The core ring and the straps of the grid are on
TopMetal1 (vertical) and TopMetal2 (horizontal), fed from the six VDD and six
VSS pads of the north and south sides. The standard-cell rails are on Metal1.
Metal5 straps cross each macro's Metal4 pins VDD!, VDDARRAY! and VSS! and rise
to TopMetal1. Signals use Metal1 to Metal5 and share Metal5 with these straps.

The figures below are first estimates. They will be replaced by the figures of
the sign-off run, with the activity of the sustained workload.

.. table:: Power, first estimates

   ========================= ================= ==============================================
   Item                      Estimate          Basis
   ========================= ================= ==============================================
   macros                    about 40 mW       118 pJ an access at the typical corner of the
                                               macro datasheet, each bank busy 46% of cycles
   logic and clock           40 to 80 mW       about 32,000 cells and their clock tree
                                               at 100 MHz
   VDD current               up to 100 mA      at 1.2 V
   ========================= ================= ==============================================

The macro figure rests on a typical-only power model and is an estimate. The
static drop limit is 3% of VDD, 36 mV, on each of VDD and VSS. Because the
chip is signed off flat, the whole limit belongs to its one grid. The grid
keeps within the DC current limits of the technology LEF.

16. Timing budgets
==================

16.1 Corners and margins
------------------------

Timing is signed off at the slow corner (1.08 V, 125 C) for setup and hold,
and at the fast corner for hold, with 5% OCV. Each clock carries 0.3 ns of
setup and 0.05 ns of hold uncertainty.

16.2 Port budgets
-----------------

The port budgets below are measured at the pins. Windows given in mallee-DSF
interface are referred to there.

.. table:: Port budgets

   ========================= ================ ============ ==================================================
   Ports                     Modes            Reference    Budget
   ========================= ================ ============ ==================================================
   in_data[*], in_valid      func             in_clk       window of mallee-DSF interface, section 3.1
   in_stall                  func             none         maximum delay of one in_clk period from its
                                                           register, since the sender synchronizes it
   trk_data[*], trk_strobe   func             trk_clk pin  window of mallee-DSF interface, section 4.1
   ring_in                   func             ring_clk     input delay 2.0 ns min, 16.0 ns max
   ring_out, fault           func             ring_clk     output delay 28.0 ns max (12 ns clock to out),
                                                           -2.0 ns min (2 ns hold of the next device)
   all inputs                shift, capture   core_clk     input delay 1.0 ns min, 10.0 ns max
   all outputs               shift, capture   core_clk     output delay 0.0 ns min, 10.0 ns max
   ========================= ================ ============ ==================================================

16.3 Hold at the pads
---------------------

Hold at the output pads binds before any repair. Data and trk_clk each pass an
output pad at the board load, each with a separate 5% derate, and the ring
outputs must hold 2 ns past their clock. The first estimates, taken from the
pad Liberty before placement, are listed below.

.. table:: Output hold before repair, first estimates

   ============================== ========= ==============
   Path                           Corner    Hold slack
   ============================== ========= ==============
   track bus against trk_clk      slow      about -0.30 ns
   track bus against trk_clk      fast      about -0.44 ns
   ring_out against its minimum   fast      about -0.17 ns
   ============================== ========= ==============

At least 0.5 ns of delay at the fast corner is therefore planned between each
track and ring output register and its pad. The setup slack of these paths is
about 4.5 ns, which the delay does not threaten.

16.4 SRAM read path
-------------------

The clock-to-A_DOUT delay of the macro is 7.27 ns at the slow corner. The
edge-3 register is placed within about 50 um of each A_DOUT pin, and its clock
must not arrive early against A_CLK. This leaves about 1.6 ns of slack, an
estimate from the macro's Liberty model and abstract before placement. The
macro's A_DIN and A_ADDR need about 1.05 and 0.85 ns of hold at the slow
corner, so hold buffers are expected on the macro inputs. The other setup
paths to watch are the flight from a bank to the crossbar and from the
crossbar to a track (section 14.4).

17. Figures and checks
======================

The figures below are first estimates, each replaced by the run named with it.

.. table:: First estimates

   ============================================ ===========================================
   Figure                                       Replaced by
   ============================================ ===========================================
   cell counts by unit, cell area               first synthesis cell count
   core width, column widths                    first placements, fixed at RTL freeze
   wire lengths of the read path                per-bank table of read-path slack
   read-path slack, output hold slack           placed timing, then sign-off timing
   power, current and static drop               sign-off run with the workload activity
   ============================================ ===========================================

The sustained workload run prints FIGURE subset_cycles, the longest interval
between trk_strobe pulses over three sub data sets, and FIGURE underruns. The
specification's limits hold them to the period of mallee-DSF interface,
section 2, and to zero. The project's own scripts measure what the sign-off
command does not: utilization, pad sides and order, macro orientation and
halos, routing layers, the scan chains by a shift simulation, four-state
outputs after reset, grid current density, and the table of read-path slack
per bank with the farthest bank named. The chip is laid out and signed off
as one level, so the check of flat timing across a hierarchy has nothing to
join and is not run.

17.1 Surviving mutants of sign-off's draw
-----------------------------------------

Sign-off's draw on the RTL of commit aa371ff, which registers the soft
reset's events and the FIFO's state for STATUS.EMPTY (section 11.3), leaves
mutants 7, 21 and 23 of all mutants and 102 of the control mutants alive on
releases 1.0 and 1.1, so their figures are 27/30 and 19/20 (run 026). Each
is proved to change no output, by a harness that drives the release's unit
and the mutant's copy side by side. Mutants 21, 23 and 102 make the changes
that mutants 20, 22 and 100 of the draw on the RTL before made, and their
proofs are those of that draw. Sign-off's mutant figures take the chip's
bench only, so it still counts all four as survivors. They are listed
below.

.. table:: Survivors of sign-off's draw

   ====== ============================================ ================================
   Mutant Change                                       Covered by
   ====== ============================================ ================================
   7      dsf_core's fifo_filled never reset           ``tests/proof_fifo_filled.sv``
   21     the outer encoder's stage enable stuck at 1  ``tests/proof_stage_enable.sv``
   23     the second register of u_rst_core_hard       ``tests/proof_second_stage.sv``
          never reset
   102    bit 3 of the FIFO read pointer inverted      ``tests/proof_read_pointer.sv``
          wherever it is read
   ====== ============================================ ================================

The harness of mutant 7 takes fifo_filled's block out of dsf_core twice, as
the release has it and without its reset, each feeding a ring slave's
STATUS.EMPTY report, with the core's reset synchronizers as in the core. The
copy keeps its value from the start of a soft reset to the next core_clk
edge, where it takes the FIFO's state, empty in reset, so the report
register in the ring differs for one core cycle after that edge. A soft
reset starts at a ring_clk edge, and the ring samples the report at its
next edge, which comes at least three core_clk edges later at ring_clk's
highest 25 MHz against core_clk's 100 or 125 MHz. Under that assumption,
with rst_n spanning two core_clk edges and the FIFO empty while the core is
in reset, ABC's dprove shows that the ring's outputs and the synchronized
report never differ. Without the clock assumption the proof fails, so the
mutant is equivalent only within the interface.

The harness of mutant 21 holds outer_enc with its own crossbar on each side,
fed by fill_ctrl on seq_ctrl's slot counter, with the FIFO, the fill
permission, the readout requests, the bank words, clock and reset free.
ABC's dprove shows that the bank requests, the readout words and loads, the
fill grant and the set completion never differ. A stage of the copy also
loads at a frame edge with no word in flight, which leaves its valid flag
clear, so it differs only while it is not read. With the enable stuck at 0
instead, a bounded search finds the bank addresses differing.

The harness of mutant 23 holds both hard reset synchronizers, each with the
ring slave and seq_ctrl that it resets and its own core reset synchronizer,
with ring_in, the signals of the FIFO and the outer encoder, and both clocks
free. rst_n must span two core_clk edges there, where mallee-DSF interface,
section 6.1, asks for 32. The copy's hard reset then falls at the first
core_clk edge of rst_n, and until then every register that reads it is held
by the ring or core reset. A shorter rst_n makes ring_out differ, so the
mutant is equivalent only within the interface.

The harness of mutant 102 holds in_port and its copy, popped by one
fill_ctrl on seq_ctrl's slot counter, with both clocks, the three resets and
every other input free. The pointer holds its value through a multiplexer
that reads its own output, so the stored bit flips at every core_clk edge
without a pop and always equals the true bit exclusive-or bit 0 of the slot
counter. Pops come only in phase 3, where the counter is odd, so every pop
reads the true pointer.

The draw on the RTL before left two more survivors, 30 (the first entry of
track encoder 2's parity ring never reset) and control mutant 110 (the
core's own refusal of START during a run removed), which the draw of aa371ff
does not hold. ``tests/proof_ring.sv`` still proves that mutant 30 changes
no output, and the readout unit test still catches 110 with a START pulse in
mid-run.

``make proofs`` runs the proofs of sections 17.1 and 17.2, and each proof
again on a copy changed to alter the behaviour, where it must fail at an
output. It takes about 7 minutes, 5.5 of them for mutant 106 of section
17.2.

17.2 Surviving mutants of further draws
---------------------------------------

Two more draws were run on the patched copy of release 1.1 (``--seed 2`` and
``--seed 3``, not sign-off's draw) and answered in run 012. Their survivors
are listed below. The numbers are those of each draw.

.. table:: Survivors of the further draws

   ==== ====== ======================================= ======================================
   Draw Mutant Change                                  Covered by
   ==== ====== ======================================= ======================================
   2    12     u_rst_in's first synchronizer stage     the rst_n run, which counts the in_clk
               never reset                             edges out of each reset (mallee-DSF
                                                       interface, section 6.3)
   2    105    rd_sched's byte_start never reset       ``tests/proof_byte_start.sv``
   3    1      seq_ctrl's fill_done stuck at 0         the runlength run, which sends the
                                                       next run's data right behind a run's
                                                       last set
   3    30     a crossbar readout hit on a wrong bank  ``tests/unit_bank_xbar_tb.sv``
   3    106    outer_enc's read_valid never reset      ``tests/proof_read_valid.sv``
   3    107    rd_sched fetching in every period of a  ``tests/unit_readout_tb.sv``
               row
   ==== ====== ======================================= ======================================

Mutants 30 and 107 of the third draw only change which slots fill may use,
which no pin shows within the freedom of the interface, so the bench still
misses them and the unit tests catch them. Mutants 105 and 106
change no output. ``tests/run_proofs.py`` writes each mutant's copy of its
module and proves with SymbiYosys, by k-induction on an invariant written in
the harness, that the unit's outputs never differ from the release's, from a
start of zeros with clock, reset and inputs free. The harness of 105 is
rd_sched with a track encoder. That of 106 is outer_enc with the crossbar,
where seq_ctrl's slot counter, a fill_valid register on the same reset and
words only in the pop phase stand for the surroundings, and a bank read may
return any word. Each proof fails at an output with the register stuck at 0
instead. Sign-off still counts both as survivors, since its own proof did
not decide them in its time. The proofs and unit tests do not count in
sign-off's mutant figures.

The testbench's reference model covers the data path only, so the fault
mask of release 1.1 needs nothing there, and the bench's own model of the
ring follows MASK.

On release 2.1's gated copy the draw on the RTL of aa371ff catches 27 of 30
mutants and 19 of 20 control mutants (run 026). Its survivors 7, 22, 24 and
103 are the changes of release 1.1's survivors 7, 21, 23 and 102, in logic
that the gating patch does not touch, so the proofs above cover them. No
mutant of the gating logic survived. A gate held open would change no
output, only the power, so the bench cannot see it. Sign-off's equivalence
of the netlist with the gated RTL and its power of the layout stand for it.

18. Release 1.1: the fault mask ECO
===================================

Release 1.1 adds the register MASK of mallee-DSF interface, section 5.2, to
release 1.0 without a new layout. The RTL and bench change is the patch
``eco/fault_mask/fault_mask.patch``, which make applies to a copy of the
checkout, and the copy's synthesis is the reference netlist of the change.
The release's RTL, scripts and routed database stay as they are.

The ECO script ``eco/fault_mask/eco.tcl`` edits the release's final routed
database. It finds the ring slave's registers by their RTL names and adds
the gates of the change beside them, as listed below, and removes the OR
gate that fed the fault register. Every start cell keeps its place, since
start cells are locked while the new cells are legalized into free sites.
Only the nets whose pins changed are routed again. Timing repair runs only
where a release margin (setup 0 ns, hold 0.13 ns) is missed. Fill, slits,
seal ring and GDS are then made again from the ECO's DEF.

.. table:: Logic of the change

   ==================================== ===========================================
   Function                             Cells
   ==================================== ===========================================
   address 4 decode                     nor3, and2
   write of MASK at bit 23              and4, nor2b, and4
   two enable registers                 scan flip-flop, mux2 and inverter each
   fault from the enabled sticky bits   a22oi, inverter (in place of an or2)
   MASK into the data field at bit 6    nor3, and4, and2, two mux2, nor2b
   substitution on ring_out             or2, nor2b, and3, mux2
   ==================================== ===========================================

The enable registers store the complement of each enable, so that the reset
of rst_n sets the enables to 1 with the chip's usual reset flip-flop. They
hang on the clock leaf, reset and scan enable nets of the nearest ring
registers that can take two more loads within the fanout limit of 8, and
join the scan chain that passes their clock neighbour, just ahead of it and
on the same leaf, so no lockup is added. The sign-off configuration
``signoff/mallee_dsf_fault_mask.toml`` holds the same limits, a frozen table
against the release's final DEF and the ECO's own targets (no start cell
moved, at most 100 cells added).

The ECO's sign-off runs from the patched copy, where there is no lock to
compare, so its lock check is not applicable (runs 011 and 018). The copy's
limits file is the checkout's, which release 1.0's run compares with the
lock and passes. The frozen table names the one removed start cell,
u_core.u_ring._540_, by the name that synthesis of release 1.0 gives it on
the RTL of commit aa371ff. The ECO script stops unless the cell that drives
the fault register is the OR of the two sticky bits, and sign-off's frozen
check fails when the name in the table matches no removed cell, so a
rebuild that renames the cell fails there and does not pass silently.

19. The 125 MHz grade
=====================

The 125 MHz grade is the same chip for a faster drive. core_clk and in_clk
run at 8.0 ns, so each track sends 125 Mbit/s, while ring_clk and scan shift
stay at 40 ns. The grade carries the function of release 1.1 and is a new
layout of that RTL in the same die of 3,700 x 2,520 um, with the same pad
ring, pad positions and package, so it fits the board and the 68-lead QFN of
release 1.0. It is released as 2.0. The figures of this section are measured
on the grade's layout and name their run: run 013 for the first placement
with release 1.0's layout steps, run 014 for the grade's own structure and
run 017 for the release sign-off. The estimates made before the layout are
kept beside them in section 19.11.

19.1 Clocks and function
------------------------

The clocks of the grade are listed below. Their uncertainties and the corners
are those of section 16.1.

.. table:: Clocks of the 125 MHz grade

   ========== ================================ ===================
   Clock      Period                           Release 1.0
   ========== ================================ ===================
   core_clk   8.0 ns, 40 ns in shift and       10 ns, 40 ns
              capture
   in_clk     8.0 ns, asynchronous             10 ns
   ring_clk   40 ns, asynchronous              40 ns
   trk_clk    8.0 ns, generated from core_clk  10 ns
              at output port trk_clk, divide
              by 1
   ========== ================================ ===================

The function is that of release 1.1, which is release 1.0's RTL with the
fault mask change of section 18. The register map is therefore that of
mallee-DSF interface, section 5.2, with MASK at ring address 4. Function and
throughput are counted in core cycles and do not change. A sub data set takes
11,520 core cycles, which is 92.16 us at 8.0 ns, with all 16 tracks busy and
no underrun in the sustained workload. in_clk scales with the core, so the
input bus still carries 2 bytes a cycle against the 1.61 that a sub data set
needs, and the FIFO, the skid allowance and the lead-in keep their depths in
cycles. The testbench runs the grade at a core period of 8.0 ns. Its ring
clock must then keep its own period of 40 ns and not follow the core period
(R21 of mallee-DSF design review).

19.2 Build and outline
----------------------

The grade is signed off as the level mallee_dsf_125, with the limits of
``signoff/mallee_dsf_125.limits.toml``. Its frozen table keeps the pins, the
pin order and the outline of release 1.0's final DEF, so the die, the core of
section 14.1.1 and the pad positions are checked against the release. The
grade is built in a patched copy of its own (``build/grade_125/tree``), made
as release 1.1's is, with the grade variable ``GRADE=125``. The variable
selects the period in ``constraints/func.sdc`` and turns on the grade's steps
in the layout scripts. Its default is release 1.0's, and releases 1.0 and 1.1
rebuild to their final DEFs (run 017).

The grade keeps release 1.0's floorplan, macro places and orientations, pad
ring and grid. Its layout adds the structures of sections 19.4, 19.5, 19.7
and 19.9, and one change to placement. The timing pass of placement keeps
none of its own buffering, since its repair ran while cells still moved and
left buffer trees for scan_en and the resets that spanned the die, which
overflowed the first global route fourfold (run 013). Repair after
placement buffers those nets from the final places.

No RTL stage was added. Every path that missed at the first placement was a
clock, reset or wire structure that the layout could mend (run 013). The
grade's netlist has 25,914 cells by sign-off's count. Utilization in the
fixed outline is measured, not targeted, and came to 56.1% (run 014, 839,755
um2 of cells), as in release 1.0.

.. figure:: layout_125.png
   :width: 480
   :alt: routed chip of release 2.0, banks 0 to 3 west and 4 to 7 east of the central column

   Release 2.0, the routed layout of runs 017 and 018 (final DEF 7f2e40fb),
   drawn by ``make grade-doc-picture``.

The grade has no spare cells. Every register is a scan register in one of
the 16 chains, and every cell serves the function. Spare scan flip-flops
outside the chains would fail the chain item of the floorplan check and the
scan shift check, and spare gates would add cells with no function. A late
change on the grade is made as a functional ECO, as release 1.1 was.

19.3 Port budgets
-----------------

The port budgets keep their values in ns. The sender's clock-to-out on the
input bus and the receiver's setup and hold on the track bus belong to the
chips on either side of mallee-DSF and do not scale with its clock. The
budgets of the grade are listed below, all measured at the pins.

.. table:: Port budgets of the 125 MHz grade

   ========================= ================ ============ ==================================================
   Ports                     Modes            Reference    Budget
   ========================= ================ ============ ==================================================
   in_data[*], in_valid      func             in_clk       input delay 1.0 ns min, 5.0 ns max, which leaves
                                                           3.0 ns of the 8.0 ns period before the edge
   in_stall                  func             none         maximum delay of 8.0 ns, one in_clk period, from
                                                           its register
   trk_data[*], trk_strobe   func             trk_clk pin  output delay 0.0 ns min, 4.0 ns max
   ring_in                   func             ring_clk     input delay 2.0 ns min, 16.0 ns max
   ring_out, fault           func             ring_clk     output delay 28.0 ns max, -2.0 ns min
   all inputs                shift, capture   core_clk     input delay 1.0 ns min, 10.0 ns max
   all outputs               shift, capture   core_clk     output delay 0.0 ns min, 10.0 ns max
   ========================= ================ ============ ==================================================

The windows that these budgets give at the pins are listed for both grades in
mallee-DSF interface, section 8.

19.4 SRAM read path
-------------------

The access leg, from A_CLK to the read-data register at edge 3, does not fit
in 8.0 ns. The slow Liberty of the macro (slow_1p08V_125C) gives 7.27 to 7.58
ns from A_CLK to A_DOUT over its whole cell_rise table, 7.64 to 7.96 ns with
the 5% late derate, and the read-data register, sg13g2_sdfrbp_1, needs 0.32
to 0.35 ns of setup with 0.3 ns of clock uncertainty on top. With release
1.0's layout steps the access leg missed by 0.68 ns (run 013).

Each bank's 64 read-data registers are therefore clocked later than the
macro's A_CLK. Once the tree is built, a script takes them off the leaves
that the tree gave them and hangs them on a branch of their own: delay
cells, an sg13g2_buf_8, and eight sg13g2_buf_8 leaves of eight registers in
order along the A_DOUT pins. The buffers after the delay keep the clock-pin
slew within limits. The branch is fed from the net that feeds the leaf of
the bank's A_CLK, or from the nearest net above it with room under the
fanout limit of 8. Each bank's delay is chosen from its own legs. It is the
shortest of the steps dlygate4sd1, sd2, sd3, sd3 with sd1 and sd3 with sd2
that brings the access leg to +0.15 ns at the tree, unless the return leg
would fall below +0.5 ns. The steps and legs of each bank are listed below
(run 014).

.. table:: Delayed read-data branch of each bank

   ==== ============== ============== ============== ========= ==========
   Bank Delay cells    Clock later    Clock later    Access    Return
                       at slow (ns)   at fast (ns)   at tree   at tree
                                                     (ns)      (ns)
   ==== ============== ============== ============== ========= ==========
   0    sd3 + sd2      1.130          0.466          +0.151    +2.320
   1    sd3 + sd2      1.126          0.493          +0.147    +2.331
   2    sd3 + sd2      0.879          0.378          +0.158    +2.658
   3    sd3 + sd1      0.889          0.414          +0.233    +2.682
   4    sd3 + sd2      1.012          0.416          +0.162    +2.597
   5    sd3 + sd2      0.921          0.449          +0.149    +2.494
   6    sd3 + sd2      0.808          0.386          +0.174    +2.759
   7    sd3 + sd2      0.816          0.360          +0.172    +2.871
   ==== ============== ============== ============== ========= ==========

The delay of about 0.8 ns that was planned held for banks 2, 3, 6 and 7.
Banks 0, 1, 4 and 5 needed up to 1.13 ns, since the tree reaches their A_CLK
pins 0.25 ns later at the slow corner than those of the other banks and
their access legs start 0.2 to 0.3 ns worse. At the fast corner a delay
takes 0.41 to 0.49 of its slow value, so hold into the read-data registers
keeps +2.07 ns. Sign-off's timing of each leg by bank is the read-path table
of the hand-off, and its figures for run 017 are listed below, with the
farthest bank named.

.. table:: Read path by bank at 8.0 ns, sign-off parasitics (run 017)

   ==== ========= ========= ========= ==============
   Bank Request   Access    Return    Distance (mm)
        (ns)      (ns)      (ns)
   ==== ========= ========= ========= ==============
   0    +5.979    +0.409    +3.315    1.874
   1    +5.978    +0.452    +3.199    1.684
   2    +6.029    +0.403    +3.181    1.786
   3    +6.123    +0.540    +3.430    1.942
   4    +6.109    +0.409    +3.267    1.512
   5    +6.100    +0.385    +2.980    1.899
   6    +6.048    +0.358    +2.855    1.483
   7    +6.133    +0.488    +3.414    1.442
   ==== ========= ========= ========= ==============

The farthest bank is bank 3, 1.942 mm from its return register. The read
pipeline's five cycles of section 6 take 40.0 ns at 8.0 ns and keep their
edges.

19.5 Track bus
--------------

At 8.0 ns the track data must reach their pins within 3.7 ns of trk_clk
reaching its own pin (8.0 ns less 4.0 ns of output delay and 0.3 ns of
uncertainty), and at least 0.05 ns after it for hold, a window of 3.65 ns.

The 17 track output registers and the trk_clk pad's c2p pin, which forwards
the clock, are hung by script on one branch of the tree: an sg13g2_buf_8 fed
two levels above the sinks, as the tree fed trk_strobe's leaf, or from the
nearest net above with room, and three sg13g2_buf_8 leaves of six sinks each
by height. Every sink sits behind the same two cells, so the clock at the
registers and at the forwarding cell track each other over the corners. Each
track then takes dlygate4sd3 cells only while its fast hold at the tree is
under 0.20 ns, and its last cell is trimmed to the smallest that still
holds. The margin allows for the placement estimate, which reads fast hold
about 0.2 ns lower than the routed extraction. Twelve tracks took two sd3
cells, and trk_data[6] to [9] and trk_strobe two sd3 and an sd1, against
four sd3 on every track in release 1.0 (run 014).

.. table:: Lag of the track data behind trk_clk at the pins (run 014)

   ============================ ========== ========== ======== ========
   Tracks                       Lag, slow  Lag, fast  Setup    Hold
                                (ns)       (ns)       (ns)     (ns)
   ============================ ========== ========== ======== ========
   trk_data[0] to [5], [10]     3.006 to   0.425 to   +0.668   +0.375
   to [15]                      3.032      0.433
   trk_data[6] to [9]           3.216 to   0.521 to   +0.476   +0.471
                                3.224      0.524
   trk_strobe                   3.279      0.539      +0.421   +0.489
   ============================ ========== ========== ======== ========

The lag is late data against an early clock at slow and early data against
a late clock at fast, common clock path credited. It spans 0.43 to 3.28 ns
in the window of 0.05 to 3.70 ns.

19.6 Input bus
--------------

The sender's 1.0 and 5.0 ns leave the input data stable at the pins from 3.0
ns before each rising edge of in_clk to 1.0 ns after it. The capture
registers take the data with +1.093 ns of setup at slow and +0.854 ns of hold
at fast (run 014), against estimates of +1.2 and +0.74 ns.

19.7 Reset recovery
-------------------

With release 1.0's layout steps at 8.0 ns, repair strung the core reset net
from u_rst_core's mux to the parity ring of track encoder 0 as a chain of 45
buffers, and recovery missed by 0.043 ns (run 013). The grade builds a
buffer tree on each reset net by script after placement and before repair.
The loads are clustered by halving along the longer side into groups of at
most eight, a buffer goes at each group's centre (sg13g2_buf_4 at the loads,
buf_8 above, buf_16 higher), and the buffers are clustered in turn until the
synchronizer's bypass mux drives eight or fewer. Repair then sizes the
buffers and adds repeaters on the longer wires.

.. table:: Reset trees of release 2.0 (run 026, the router's report)

   ====================== ====== ============ ================
   Net from               Loads  Buffers at   Longest chain
                                 the end
   ====================== ====== ============ ================
   u_rst_core.u_mux       2,312  585          39
   u_rst_in_data.u_mux    595    110          14
   u_rst_ring.u_mux       82     22           8
   u_rst_core_hard.u_mux  24     4            2
   u_rst_in.u_mux         3      12           11
   u_rst_in_hard.u_mux    6      6            6
   ====================== ====== ============ ================

u_rst_in drives only the two reset-release registers of the input port and
the first stage of u_rst_in_data, which takes the write side's 595 loads
(section 11.3). The longest chain is 39 buffers, against 42 on the worst
recovery path of release 1.0, whose reset net repair strings without a
planned tree (mallee-DSF integration notes, section 11.4). The worst recovery
slack is +1.571 ns at slow, to the parity ring of track encoder 9, and the
worst removal slack +0.360 ns at fast, by the router's timing of run 026's
layout. The bound on rst_n of one core period is 8.0 ns.

The trees depend on the repeaters that repair adds on their long wires. On
trial layouts of the grade that differed only in scan order or in the trees'
buffer sizes (runs 014 and 016), the longest reset chain ranged from 22 to 47
buffers and the recovery slack from +0.72 to +2.10 ns, and run 026's trees of
releases 2.0 to 2.2 have longest chains of 39 to 41 buffers with +1.018 to
+1.571 ns. Each met.

19.8 Crossings
--------------

Each bound of one core period in section 11.4 is 8.0 ns, and in_stall's
maximum delay of one in_clk period is 8.0 ns with it. The tightest paths
under the crossing bounds are the scan inputs in_data[i] into the first
register of their chains, which functional timing counts behind the 5.0 ns
input delay. The worst, in_data[0] into chain 0's first register 2.7 mm from
its pad, holds +0.348 ns. in_stall holds +0.926 ns. The in_clk tree reaches
its register 1.9 ns after the pad edge at the slow corner and the pad rises
in 4.9 ns into the board's 10 pF, which the bound counts in full (run 013,
014). The sent and underrun reports come at most once in 92.16 us, so a ring
clock would have to fall below about 11 kHz to miss one, and the lowest ring
clock of 100 kHz still holds.

19.9 Scan
---------

Shift and capture stay at 40 ns. Each bank's read-data registers are one
segment of one chain. A bank joins the band of its mean height, which takes
64 fewer other registers, so the 16 chains keep 505 or 506 flops. The
segment goes in whole, in either direction, where it lengthens its chain
least, never at a chain's start or end and never right after a
synchronizer's first stage. Stitching runs before the delayed branches are
built, so the stitcher is given each bank as a clock branch of its own, and
a lockup latch enters and leaves every segment. A synchronizer's first stage
that would end its branch's run moves to the head of the run, so that no
first stage feeds a lockup, which the crossings check forbids. The chains
hold 155 lockups, against 141 in release 1.0.

The hops into the read-data registers hold +0.537 ns at slow and +0.189 ns at
fast in shift, the worst of them now inside a segment, and every shift and
capture path +0.383 and +0.147 ns (run 014). The hop from an undelayed
register that was estimated to miss by 0.4 ns does not arise.

19.10 Power
-----------

Sign-off's power at 8.0 ns, from the activity of the workload run at that
period, is 128.56 mW for the grade, of which 60.54 mW is in the pads,
against 102.48 mW at 10 ns for release 1.1 and an estimate of about 128 mW
(run 017). The static drop, with the supplies fed at the pads' feed points,
is 4.43 mV on VDD and 5.25 mV on VSS, 0.44% of the supply at the worst,
against an estimate of about 4.3 mV and the limit of 3% (36 mV). Both rest
on the SRAM's typical-only power model and are estimates in that part. The
grid, its slits and the project's check of grid current density are those
of release 1.0, and the check passes on the grade's layout, with the worst
segment at 0.44 mA/um against 1.00 on Metal1 (run 017).

19.11 Paths against release 1.0
-------------------------------

The paths of the grade are listed below with release 1.0's slack at 10 ns,
the estimate made before the layout, the slack with release 1.0's layout
steps at 8.0 ns (run 013, after the tree) and the grade's slack at the end
of its flow (run 014, the router's extraction). Setup and recovery are at the
slow corner, hold at the fast corner.

.. table:: Paths of the 125 MHz grade

   ================================ ================ =========== ========== ==========
   Path                             Release 1.0 at   Estimate    Release    Grade
                                    10 ns (run 011)  at 8.0 ns   steps,     (run 014)
                                                                 run 013
   ================================ ================ =========== ========== ==========
   SRAM access                      +1.357           +0.1 with   -0.684     +0.378
                                                     the skew
   read return to the crossbar      +5.694           +2.85       +3.894     +3.170
   bank request to the macro pins   +7.641           +5.6        +5.947     +5.972
   read-data register hold          +2.463           +2.1        +2.454     +2.068
   track bus against trk_clk        +2.144           +0.14       +0.308     +0.421
   track bus hold                   +0.397           +0.40       +0.436     +0.375
   input bus setup                  +3.196           +1.2        +1.632     +1.093
   input bus hold                   +0.737           +0.74       +0.621     +0.854
   core reset recovery              +2.98            +1.0        -0.043     +2.045
   bounds of one core period        +2.34            +0.34       -0.396     +0.348
   in_stall, one in_clk period      +3.243           +1.24       +0.178     +0.926
   worst other core path            +2.682           +0.7        +0.450     +1.375
   scan hop into read register      +0.16            -0.2        +0.116     +0.189
   ================================ ================ =========== ========== ==========

Three estimates were wrong. Reset recovery missed by 1.04 ns, because repair
at 8.0 ns built a chain of 45 buffers rather than release 1.0's 27. The
bounds of one core period missed by 0.74 ns, because the scan input's wire
to its chain's first register took 2.0 ns rather than 1.3. in_stall came
1.06 ns low, because the in_clk tree was deeper than release 1.0's. The
first two are mended by the grade's reset trees and repair, and the third
holds without a change. Sign-off's slack of the grade is +0.326 ns of setup
and +0.139 ns of hold over all modes and corners (run 017).

The grade's column is made by ``make grade-path-table
PATH_TABLE_DB=build/pnr/final.odb PATH_TABLE_EXTRACT=1``. Sign-off's reports
give only the worst path of each path group. Where both name the same path
they agree within 0.13 ns (runs 014 and 017), but they do not cover every
class of the table.

20. Release 2.1: register clock gating
======================================

Release 2.1 is the 125 MHz grade with its core power lowered by clock gates
on register groups that are clocked every cycle but load new values only now
and then. It keeps release 1.1's function, the grade's clocks, port budgets
and limits, and release 1.0's die, pad ring, pad places, pins and package
leads. Its sign-off level is ``mallee_dsf_125_lp``. The gates are a second
patch, ``gating/clock_gating.patch``, applied after the fault mask patch to a
copy of its own (``make lp-TARGET``, which is ``make grade-TARGET
GATING=registers``). With the gating variable empty, every release before it
builds as released. The figures of this section name their run: run 020 for
the measurement before building and the gated layout, run 021 for the whole
sign-off.

20.1 Gates and enables
----------------------

The gates are listed below. Each is an instance of the clock gate wrapper,
with its test enable on ``scan_en`` so that shift clocks every register. The
duty is the share of the workload's activity window in which the enable is
true, read from the activity of sign-off's power on release 2.0 (run 020).

.. table:: Register clock gates of release 2.1

   ============================ ===== ========= ============================================ ============
   Gate                         Count Registers Enable                                       Duty
   ============================ ===== ========= ============================================ ============
   ``g_word[w].u_word_gate``    8     64 each   write_word with the write pointer at word w  0.019 a word
   ``g_bank[b].u_request_gate`` 8     10 each   the bank's access enable before its register 0.348
   ``g_bank[b].u_data_gate``    8     64 each   the bank's write enable before its register  0.174
   ``g_bank[b].u_read_gate``    8     64 each   ``read_load_enable``, the read enable one    0.174
                                                cycle after the request register
   ============================ ===== ========= ============================================ ============

The word store's gates sit in the in_clk tree, and replace its hold
multiplexers. The in_clk port registers stay ungated, so the input bus
budgets and port skew are those of section 19.6. The request registers feed
only the macro, which ignores its address while A_MEN is low and its data
while A_WEN is low, so holding them between accesses changes nothing that the
macro takes.

The read-data register loads A_DOUT two edges after its request. A read is
held in the request register from edge n, the macro takes it at edge n+1,
and A_DOUT is loaded at edge n+2. ``read_load_enable`` is the request
register's read enable registered once more, at edge n+1, on the ungated and
undelayed clock and reset by the core reset, so the gate is open for edge
n+2. The request register's own read enable would open the gate one edge
early, and every parity and readout word would be read stale. Between reads
the register keeps its last word where it used to reload the same A_DOUT,
and its consumers select it only in the cycle after a read, so no output
changes. The name ``read_load_enable`` lies outside the delayed-leaf pattern
of section 19.4, so that the layout step leaves it on the undelayed clock.

20.2 Layout
-----------

Release 2.1 is laid out by the grade's steps with the gates in place. The
delayed read-data leaf of section 19.4 is built below each bank's read gate:
the step finds the gate by name, moves its clock input to the tap beside the
bank's A_CLK, and hangs the delay cells from its gated output. The gate's
delay becomes part of the leaf's, and the step chooses the delay from the
measured access and return legs as before. A scan lockup latch that closes
the bank's chain segment stays on the gate's output. The step then stops
unless every read-data register has its bank's gate at the head of its clock
path, and ``checks/check_read_gate.py`` checks the same on the layout after
the tree and on the final layout. On a layout built from the gated netlist
with the released step, the check fails on all eight banks, with every
read-data register clocked from the ungated tree (run 020).

The stitcher treats every gate as a clock branch of its own, so the chains
cross 78 branches and take 232 lockup latches, against 54 and 155 in release
2.0 (run 020). The chains keep 505 or 506 registers each.

Clock gating setup and hold of every gate at its enable pin is reported by
the finish step (``build/pnr/reports/final_grade.rpt`` of the copy) and
checked by sign-off's timing of the routed layout.

.. figure:: layout_125_lp.png
   :width: 360
   :alt: routed chip of release 2.1

   Release 2.1, the routed layout of runs 020 and 021 (final DEF caca0d0b),
   drawn by ``make lp-doc-picture``.

20.3 Power before building
--------------------------

The power of each group in release 2.0 is listed below, from sign-off's
power of release 2.0's routed layout with the workload activity (run 018,
final DEF 7f2e40fb). ``make grade-power-groups`` (``checks/power_groups.py``)
computes it from the per-instance power, the activity, the final netlist and
the Liberty files.
Flop power is the flops' internal, switching and leakage power. The clock
leaves are the tree cells that feed the group, a shared leaf counted by its
share of loads. The macro pins are the SRAM's A_DIN and A_ADDR pin power that
the group's toggles cause, from the macro's Liberty.

.. table:: Power of the gating candidates in release 2.0, mW (run 018)

   ============================ ===== ====== ======= ====== ==============
   Group                        Flops Flops  Clock   Macro  Recovery
                                             leaves  pins   (estimate)
   ============================ ===== ====== ======= ====== ==============
   in_port word store           512   1.952  0.729   0      2.09 to 2.55
   bank_xbar read data          512   3.040  1.361   0      2.78
   bank_xbar request address    80    0.584  0.145   0.022  0.37 to 0.53
   bank_xbar request data       512   4.624  0.974   3.258  4.66 to 7.65
   all groups                   1,616 10.200 3.208   3.280  9.91 to 13.52
   ============================ ===== ====== ======= ====== ==============

The estimate takes each flop's clock part of internal power, about 3.8 uW a
flop, and the leaf power below each gate, scaled by the enable's duty. The
request registers' output toggles and the macro pins they drive fall in
proportion too, since the registers then hold between accesses. The gates
and enable registers cost 0.12 to 0.18 mW. The chip-level estimate was 9.7
to 13.4 mW, or 115.2 to 118.8 mW for release 2.1. The duties over the whole
activity window are 0.77 times those over the sub data sets alone (1 in 40
a word, 22.7% reads, 45.3% accesses), because the window holds 44,996 core
cycles and the sub data sets 34,560.

20.4 Power of release 2.1
-------------------------

The saving is measured, not summed from the groups: sign-off's power of the
gated layout with the workload activity, against release 2.0 at the same
activity. The figures are listed below.

.. table:: Sign-off's power at the workload, mW

   ============== ============= ============= ========
   Part           Release 2.0   Release 2.1   Change
                  (run 018)     (run 020)
   ============== ============= ============= ========
   total          128.56        116.96        -11.60
   sequential     32.38         26.94         -5.43
   clock tree     10.80         7.78          -3.02
   macros         14.92         12.56         -2.36
   combinational  9.94          9.14          -0.80
   pads           60.54         60.54         0.00
   ============== ============= ============= ========

The 11.60 mW recovered lies inside the estimate of section 20.3, and the
macros' share confirms that the request data registers' toggles at A_DIN are
charged whether or not A_MEN is high. The project's power goal for release
2.1 is 120.0 mW at the workload, which keeps about 3 mW of margin over the
measurement for the typical-only SRAM model and for layout changes. It
stands as a goal of the release's sign-off configuration. The static drop of
the gated layout is 4.21 mV, 0.35% of the supply (run 020).

20.5 Sign-off
-------------

Release 2.1's whole sign-off run, in ``make signoff`` from a clean clone
(run 021), gave SIGNOFF OPEN with 28 checks passed and only the routing
check's top_layer item open, which counts the bond pads on TopMetal2 as nets
above Metal5 (mallee-DSF integration notes, section 8). Its power of
116.96 mW met the goal, the final netlist was proved equal to the gated RTL
with the gates as enables, the gate-level bench passed on both netlists, and
setup and hold came to +0.232 ns and +0.139 ns over every mode and corner.
Synthesis gives 24,695 cells against release 2.0's 25,914, since the word
store's hold multiplexers are gone, and the placed cell area is 838,088 um2
at 56.1% utilization. The release bars are run 022.

21. Release 2.2: bank self-test
===============================

Scan reaches every register but no SRAM cell, so release 2.1 leaves the
512 Kbit of its eight banks untested in production. Release 2.2 is release
2.1 with a March C- test of every bank, run at speed in functional mode by a
ring command, with its result read on the ring. It keeps release 2.1's
function, the grade's clocks, port budgets and limits, and release 1.0's die,
pad ring, pad places, pins and package leads. Its sign-off level is
``mallee_dsf_125_bist``. The test logic is a third patch,
``bist/mbist.patch``, applied after the gating patch to a copy of its own
(``make bist-TARGET``, which is ``make grade-TARGET GATING=registers
BIST=march``), and its testbench changes are the patch
``bist/bench.patch`` on the same copy. With the self-test variable empty,
every release before it builds as released. The register, its frames and
the production test sequence are given in the mallee-DSF interface, section
5.4.

21.1 Register
-------------

BIST is at ring address 5, in ring_clk, and is reset by rst_n. Its bits are
listed below.

.. table:: BIST register

   ====== ============ =========== ================================================
   Bits   Name         Access      Function
   ====== ============ =========== ================================================
   0      START / BUSY write, read write 1: start the test, if RUN, SRST and BUSY
                                   are 0 when the write takes effect; read: 1
                                   from the accepted START to the end of the test
   1      DONE         read        1 from the end of a completed test until the
                                   next accepted START, SRST or rst_n
   2      FAIL         read        OR of BANKFAIL; cleared as DONE is
   3      INVERT       read, write taken by each write while BUSY is 0; the
                                   compare expects the complement of every word
   15:8   BANKFAIL     read        bit 8 + b: bank b failed in the completed test
                                   that DONE shows; cleared as DONE is
   ====== ============ =========== ================================================

BUSY is the ring's own state. It is set by the accepted START and cleared by
the core's end-of-test report or by SRST. The report is a toggle of the
sequencer, reset by rst_n alone as every event source is (section 10), and
it crosses in two to three ring cycles. The ring takes it only while BUSY is
1 and SRST is 0, so a report that is still crossing when SRST clears BUSY
sets nothing. While SRST is 1, BUSY, DONE, FAIL and BANKFAIL are held at 0,
and the core reset stops the test at once. The bank fail flags are held from
the last compare, five core cycles before the report leaves the sequencer,
and are taken into BANKFAIL on the synchronized report. INVERT is taken into
core_clk on the synchronized START, as SETS is. A write while BUSY is 1 has
no effect, INVERT included, and a CTRL START is refused while BUSY is 1.

Releases 1.1 to 2.1 publish that a frame to an address above 4 passes
unchanged and a write to it has no effect. In release 2.2 address 5 answers,
and a write of 0001h there starts a 164 us test that overwrites both buffer
halves and refuses the next CTRL START until it ends (mallee-DSF interface,
sections 5.1 and 8). Addresses 6 to 15 still pass unchanged. The function
does not depend on the banks' contents at START, since the outer encoder
takes the old parity of a column's first word as zero, so a run after the
test gives the same track bits as a run after rst_n.

21.2 Test sequence
------------------

The test is March C- over all 1,024 words of every bank in parallel, not
only the 696 words a bank uses. Its six elements are up (w0), up (r0, w1),
up (r1, w0), down (r0, w1), down (r1, w0) and up (r0), ten operations a
word. The sequence runs twice. Pass 0 has a solid background, in which a
value of 0 is a word of zeros. Pass 1 has a checkerboard background, in which
the odd bits take the complement of the even bits. The background is the
sequencer's pass bit itself, so a fault that holds it also changes the
number of operations.

The cycles of a test are listed below, counted in core cycles from the edge
that takes the synchronized START (edge 0). One operation is issued a cycle.

.. table:: Test timing in core cycles

   ===================================== ========== =========================
   Phase                                 Cycles     Edges
   ===================================== ========== =========================
   lead-in, A_BIST_EN raised, no access  4          0 to 4
   operations, 2 passes x 10,240         20,480     5 to 20,484 (sequencer)
   last operation at the macro's pins    --         20,485 to 20,486
   last compare into the fail flag       --         20,488
   A_BIST_EN dropped at the engines      --         20,490
   end-of-test report                    --         20,493
   ===================================== ========== =========================

The test takes 20,493 core cycles from START to its report, 163.9 us at
8.0 ns. START reaches the core in two to three core cycles and the report
reaches the ring in two to three ring cycles, so BUSY lasts about 164 us.
The unit tests of section 21.5 count the cycles and the operations.

21.3 Structure
--------------

The test logic is listed below, with the cells of the first synthesis
against the estimate of the plan.

.. table:: Test logic

   ==================== ================================ ====================================== ======== ==========
   Unit                 Instance                         Function                               Estimate Synthesis
   ==================== ================================ ====================================== ======== ==========
   mbist_seq            ``u_mbist_seq``                  element, operation, address and pass   300      see below
                                                         counters, broadcast registers
   mbist_bank           ``g_mbist[b].u_engine``          broadcast register at the macro's      130 each 109 each
                                                         BIST pins, compare and fail flag
   ring_slave additions ``u_ring.bist_*``                BIST register, START and report        100      see below
                                                         crossings
   clk_gate             ``u_mbist_gate``                 one gate on every test register in     1        1
                                                         core_clk
   ==================== ================================ ====================================== ======== ==========

The first synthesis (run 023) gives 25,884 cells against release 2.1's
24,723 in the same report, 1,161 more against an estimate of about 1,500. The
floorplan places 109 cells with each bank, 21 of them registers, and the
sequencer, the ring additions and the gate take the other 289. Synthesis
merges the compare's exclusive-ORs with the first level of its OR tree.

The sequencer sits in the central column beside the crossbar. It broadcasts
20 signals to every bank: A_BIST_EN, a clear of the fail flags, MEN, WEN,
REN, the 10-bit address, the write value of the even and of the odd bits,
and, two cycles after each read, the compare enable and the expected value
of the even and of the odd bits. Each engine registers the broadcast once,
so each long wire has a whole cycle, and its registers drive the macro's
BIST pins. A_BIST_DIN takes the two pattern nets, bit 2k from the even net
and bit 2k+1 from the odd net. A_BIST_BM is tied high, as A_BM is, because
the macro writes only the bits whose mask is 1. A_BIST_CLK is on the
macro's A_CLK net: the Liberty gives A_DOUT an arc from A_CLK alone and gives
A_BIST_EN no timing check, so with one clock the read is timed by the
functional arc, and the macro's internal clock switch sees one waveform on
both inputs.

A read returns through the bank's read-data register on its delayed leaf
(section 19.4). The engine's registered read enable joins the request
register's read enable ahead of ``read_load_enable`` (section 20.1), so the
read-data gate opens at the edge after the macro takes a BIST read, on the
same one-cycle register path as a functional read. The compare, 64
exclusive-ORs and an OR tree into one sticky fail flag, runs from those
registers beside the macro and sends one wire a bank back to the ring.

Every test register in core_clk is clocked through ``u_mbist_gate``, whose
enable is START or the sequencer's running flag, so the test costs no clock
power outside a test. The gate's test enable is on scan_en. The running flag,
the report toggle and the START synchronizer stay on the free clock, since
they open the gate. A_BIST_EN is the engine's register ANDed with the
inverses of scan_en and test_mode, so it is 0 in shift and capture, and the
test modes see release 2.1's macros. The test registers are scan registers
in the chains.

21.4 Requests that meet
-----------------------

The outcomes where a test request meets another request are those of the
mallee-DSF interface, section 7. A BIST START and a CTRL START cannot meet,
because each is one frame and the first one accepted refuses the other. SRST
that meets the end of a test always wins: a report that arrives after SRST,
or at the edge where SRST acts, leaves DONE, FAIL and BANKFAIL at 0 (finding
R19 of the design review). rst_n in mid-test returns every BIST bit to 0,
INVERT included.

21.5 Verification
-----------------

The testbench is held in the lock, so the test's cases are the patch
``bist/bench.patch`` on release 2.2's copy, and they join the existing runs,
since sign-off's bench already has its twelve. They are listed below. Every
reset in them is followed by a read of BIST in the first frame after it. The
bench passes at 8.0 ns on the patched RTL in both simulators, and on both
netlists in sign-off's gate-level simulation (run 023). Its twelve runs take
about 19 s together in Verilator, against 16 s before.

.. table:: Self-test cases of the bench

   ========= ==================================================================
   Run       Cases
   ========= ==================================================================
   softreset a BIST START right behind a CTRL START, refused; SRST in mid-test
             and a START during SRST, refused; SRST in the frame behind START;
             the passing test, timed, with a second START, an INVERT write and
             a CTRL START while BUSY, all refused, then a sub data set compared
             bit-exact with the model; INVERT failing every bank (FF0Eh); SRST
             at each of the four ring edges around the end-of-test report, and
             rst_n there, after ring_clk is held low across the report's
             departure (R25)
   rst_n     rst_n swept across the START crossing in 22 steps of 4.7 ns, and
             rst_n in mid-test
   ring      BIST written without START and read back; a BIST START refused in
             the frames that start a run and during the run; addresses 6 to 15
             pass unchanged (R29)
   resets,   BIST reads 0000h after rst_n, from random starts as well
   capture
   ========= ==================================================================

The passing test's BUSY lasts 20,502.6 to 20,623.5 core cycles after the
START write acts, measured to one frame, inside the window of 20,493 test
cycles plus both crossings. The softreset run prints FIGURE lines
bist_start_ns and bist_end_ns around the passing test, which the self-test's
power takes as its window (section 21.7.4). A sweep over the end of the test
would need a full test for each of the 24 ring cycles of a frame, so the
bench pauses ring_clk, which the interface allows down to 100 kHz, across
the cycles in which the report leaves the core, and then meets it with SRST
or rst_n at a chosen ring edge. SRST cannot meet the START crossing, since
SRST and START are separate frames, so only rst_n is swept there. The bench
does not run the self-test in a test mode.

The sign-off bench may not reach inside the design, and its kit SRAM model
has no faults, so a fault in an array is tested by the project's unit test
of the engine and sequencer, ``tests/unit_mbist_tb.sv`` with
``tests/sram_fault_model.sv`` (``make bist-unit-tests``). It runs the copy's
sequencer, clock gate and eight engines against eight behavioural macros,
with each bank's read-data register loaded through its own gate from the
engine's read enable, as in the crossbar's bank channel. One fault at a time
is injected into one bank. The cases are listed below, each in words a bank
uses and in words it does not. A bank uses 696 of its 1,024 words, at
addresses of the form {half, row, column[5:3]} in 0 to 383 and 512 to 895,
and the test takes the used or unused class of each case from that map.

.. table:: Fault cases of the unit test

   ==================================== ======================================================
   Fault                                Cases
   ==================================== ======================================================
   none                                 fault-free array; INVERT; INVERT, then a clean test
   stuck-at 0, stuck-at 1               one bit of one word, used and unused
   transition                           a bit that cannot rise, a bit that cannot fall
   coupling on any write                aggressor below and above the victim
   inversion coupling                   aggressor rising and falling, below and above
   idempotent coupling                  aggressor rising or falling forcing 0 or 1, below and
                                        above, and within one word
   address decoder                      an address that reaches another word (used to unused,
                                        used to used, unused to used), two addresses that
                                        reach one word
   compare bits                         a stuck-at in all eight banks at once, in case j = 0
                                        to 63 at bit 8 (j mod 8) + (b + j div 8) mod 8 of
                                        bank b, so every compare bit of every bank is set once
   ==================================== ======================================================

Each of the 96 cases sets only the faulty bank's flag, a fault-free array
passes every bank, INVERT fails every bank, and the next START clears the
flags, in Verilator from zero, in Verilator from random registers and in the
project's simulator (288 runs). The harness also checks 20,480 operations a
bank (10,240 writes and 10,240 reads), the address order of each element, the
background of each pass, that every fail flag rises two edges after a read,
and the cycle count of section 21.2. The runner builds eight broken copies of
the engine or sequencer, and each is caught by the fail flags of the cases
listed below.

.. table:: Broken copies and the cases that catch them

   ================================== =============================================
   Broken copy                        Caught by
   ================================== =============================================
   compare bit 21 held at 0           stuck-at 0 in a used word, compare bits 2,
                                      10, 18, 26, 34, 42, 50 and 58
   compare bit 44 held at 0           idempotent coupling, falling, forcing 0 from
                                      below, and compare bits 5, 13, 21, 29, 37,
                                      45, 53 and 61
   compare bit 44 held at 0 in bank   compare bits 61
   5's engine alone
   even and odd expected bits swapped 31 cases, the fault-free array among them
   fail flag not sticky               every case with a fault or INVERT
   element 3 held up                  idempotent coupling, rising, forcing 0 from
                                      below and forcing 1 from above
   element 4 held up                  idempotent coupling, falling, forcing 0 from
                                      above and forcing 1 from below
   background held solid              the two coupling cases within one word
   ================================== =============================================

The three sequence faults are caught by no other case's flags, and a
fault-free bench cannot see them, which is why the unit test holds faulty
arrays (finding R26). The harness's own order and background checks catch
each of them in every case. A compare bit held in one engine alone is seen
only by a case whose fault in that bank is on that bit alone, so the
compare-bit cases set each of the 512 compare bits once. The copy for bank 5
alone takes a parameter that only bank 5's engine in the harness sets.

``make bist-unit-tests`` runs the unit test above and the unit test of the
gated crossbar, ``tests/unit_bist_xbar_tb.sv``. That test is the crossbar's
unit test of section 17.2 with release 2.2's ports, self-test reads at
random, and a check that each bank's read-data register loads the macro's
word at the second edge after a read and holds it otherwise. The runner
builds one broken copy of the crossbar, which the test must catch in every
run.

21.5.1 Surviving mutants of sign-off's draw
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off's draw on the patched copy of commit aa371ff catches 25 of 30
mutants and 19 of 20 control mutants (run 026), under the bar of 85% for
all mutants and over that of 70% for the control mutants. Its six survivors
are answered as listed below. Mutants 9, 24, 28 and 106 are the changes of
release 1.1's survivors 7, 21, 23 and 102 (section 17.1) on units whose ports
release 2.2 changes. Their harnesses read the copy's ports with SELF_TEST
defined, which ``tests/run_proofs.py --root`` does for a tree that holds the
self-test. Sign-off's figures take the chip's bench only, so it still counts
all six as survivors, and the item stands as a ``tool:`` row of
``signoff/pending``: five of the six change no output within the interface,
and mutant 14 shows only with a faulty array, which sign-off's bench may not
make. A bench case with a cell of bank 5 held at 0 by a module bound into
the array model catches mutant 14 in both simulators, which gives 26 of 30,
but sign-off's design check fails a bench that reaches inside the design
(bench/inside), so it stands outside the build as ``bist/bank_fault.patch``.

.. table:: Survivors of sign-off's draw on release 2.2

   ====== ============================================ ===================================
   Mutant Change                                       Covered by
   ====== ============================================ ===================================
   9      dsf_core's fifo_filled never reset           ``tests/proof_fifo_filled.sv``
   14     compare bit 44 of bank 5's engine held at 0  ``tests/unit_mbist_tb.sv``, compare
                                                       bits 61; ``bist/bank_fault.patch``
   17     the first stage of the end-of-test report's  ``tests/proof_done_sync.sv``
          synchronizer read inverted
   24     the outer encoder's stage enable stuck at 1  ``tests/proof_stage_enable.sv``
   28     the second register of u_rst_core_hard       ``tests/proof_second_stage.sv``
          never reset
   106    bit 3 of the FIFO read pointer inverted      ``tests/proof_read_pointer.sv``
          wherever it is read
   ====== ============================================ ===================================

The inverted first stage of mutant 17 makes the copy's synchronized report
1 at the first ring_clk edge after the ring reset, while its previous value
is still 0, so the copy sees one report event that the release does not.
The ring takes a report only while BUSY is 1, and BUSY rises only at the end
of a whole write frame to BIST, at least 24 ring cycles after the reset, so
the event sets nothing. From the second edge on, the copy's synchronized
report and its previous value are the complements of the release's, and the
events agree. The harness holds release 2.2's ring slave and the copy, with
the ring reset and the hard core reset from their synchronizers on one free
rst_n, and ring_in, the report, the bank fail flags, the core's levels and
events and both clocks free. The proof therefore needs no condition on the
length of rst_n or on the frames. k-induction at depth 2 shows that
ring_out, fault and every output into the core never differ.

Release 2.2's hard reset also clears the sequencer's report, so the harness
of mutant 28 holds a sequencer and its clock gate on each side, with the
bank fail flags free. The copy's START into core_clk may then reach the
gate's latch before the copy's hard reset falls, and the latch agrees again
at the next low phase of core_clk, before the second edge in rst_n. The
harness of mutant 24 frees the crossbar's self-test reads, which load both
sides' read-data registers alike, that of mutant 106 holds the port's word
gates, and that of mutant 9 holds release 2.2's ring slave with the test's
report and fail flags free.

The draw on the RTL before left control mutant 109 alive, bank 0's request
read enable stuck at 1, which the draw of aa371ff does not hold; the
crossbar's unit test still catches it.

``make bist-proofs`` runs the five proofs on the copy and each again on a
copy changed to alter the behaviour: the stage enable, the second register
or fifo_filled stuck at 0, the read pointer holding its stored value, and
the report taken without BUSY as well as inverted. Each of these fails at an output, the
last with BANKFAIL read after the spurious report. ``make bist-proofs``
takes about 5.5 minutes, 3.6 of them for the search on the outer encoder's
bad copy, and ``make bist-unit-tests`` about 1.5 minutes. Both run in
release 2.2's share of CI. The proofs and the unit tests do not count in
sign-off's mutant figures.

21.6 Layout
-----------

Release 2.2 is laid out by release 2.1's steps with the test logic in place.
The floorplan puts each bank engine's registers in its bank's channel strip,
and those that meet a macro pin are fixed at the pins they drive, found by
query as the request registers are. Only the registers carry the engine's
name in the netlist, so its compare and the gate ahead of A_BIST_EN join the
bank by connection. The sequencer and the test clock gate sit in the central
column. Each channel holds 254 cells against 145 in release 2.1.

The paths of the test at the first placement are listed below against the
estimates of the plan, at the slow corner with ideal clocks (run 023).

.. table:: Test paths at the first placement, slow corner (run 023)

   ====================================== ========== ========== ========
   Path                                   Estimate   Placement  Slack
   ====================================== ========== ========== ========
   sequencer to the engine registers      about 2 ns 1.88 to    +3.79 ns
                                                     3.36 ns
   engine registers to the BIST pins      local      0.56 to    +6.54 ns
                                                     1.82 ns
   read-data registers to the fail flag   about 1.5  2.98 ns    +4.33 ns
                                          ns
   engine read enable to                  --         1.75 ns    +5.47 ns
   ``read_load_enable``
   ====================================== ========== ========== ========

The two longer paths have a plain cause with room to spare. The broadcast to
the far banks is carried by pairs of small inverters that placement repair
leaves unsized at its slack, and the compare gathers 64 bits spread along
the 780 um edge of the macro. Neither was changed. All the test paths are in
func mode and are closed with the rest.

The check after the tree still finds every read-data register behind its
bank's gate, with three or four buffer and delay cells below it. The chains
take the test registers: 16 chains of 520 or 521 registers, with 236 lockup
latches over 79 clock branches, against 232 and 78 in release 2.1, since the
test gate is a clock branch of its own. The final layout holds 38,595 cells
and 873,331 um2 of cell area at 56.8% utilization, inside the floorplan
check's band of 56 +/- 3%. Global routing ends with two overflow edges and
detailed routing with no violation. Sign-off times setup at +0.363 ns and
hold at +0.131 ns over every mode and corner (run 023). The test gate's
enable keeps +5.623 ns of setup at slow and +0.620 ns of hold at fast, by
the finish step's gate report.

21.7 Power
----------

21.7.1 At the workload
^^^^^^^^^^^^^^^^^^^^^^

With the test logic idle behind its gate, sign-off's power of release 2.2 at
the workload is listed below against release 2.1's at the same activity.

.. table:: Sign-off's power at the workload, mW

   ============== ============= ============= ========
   Part           Release 2.1   Release 2.2   Change
                  (run 021)     (run 023)
   ============== ============= ============= ========
   total          116.96        117.81        +0.85
   sequential     26.94         27.06         +0.12
   clock tree     7.78          8.16          +0.38
   macros         12.56         12.52         -0.04
   combinational  9.14          9.52          +0.38
   pads           60.54         60.54         0.00
   ============== ============= ============= ========

The test registers hold their reset values outside a test, so they add only
their leakage and the clock up to their gate. The clock tree grows by the
gate's branch and the eight A_BIST_CLK pins on the A_CLK nets. The static
drop at the workload is 4.23 mV, 0.35% of the supply (run 023).

21.7.2 Macro access power
^^^^^^^^^^^^^^^^^^^^^^^^^

The macro's Liberty charges each access to the rising edge of its clock pin,
with an energy chosen by when-conditions on A_MEN, A_WEN and A_REN.
A_BIST_CLK carries the same table under the same conditions on A_BIST_MEN,
A_BIST_WEN and A_BIST_REN, and no condition holds A_BIST_EN. The energies at
the typical corner (1.2 V, 25 C), the only corner of the macro's power model,
are listed below.

.. table:: Clock-pin energy of the macro, typical corner

   ===== ===== ===== =========== ==========================
   MEN   WEN   REN   Energy, pJ  Operation
   ===== ===== ===== =========== ==========================
   1     1     0     110.92      write
   1     0     1     91.83       read
   1     1     1     118.11      not issued by the design
   1     0     0     0           selected, no operation
   0     1     0     0.50        not issued by the design
   0     0     1     0.44        not issued by the design
   0     1     1     2.11        not issued by the design
   0     0     0     0           idle
   ===== ===== ===== =========== ==========================

The falling edge carries no energy, and the leakage is 0.79 uW a macro. The
address, data and mask pins have an energy of their own for each toggle,
whether A_MEN is high or not.

The bank request register raises A_WEN or A_REN only together with A_MEN,
and never both in one cycle (section 5, and section 21.3 for the BIST port). A bank therefore writes in P(WEN)
of the cycles and reads in P(REN), and P(MEN) = P(WEN) + P(REN). Sign-off's
power takes each pin's duty over the activity window and multiplies the
duties in each condition as if the pins were independent. A write is then
charged in P(MEN) P(WEN) (1 - P(REN)) of the cycles and a read in
P(MEN) (1 - P(WEN)) P(REN), and the energies that the design never issues
are added at the products of their conditions. At release 2.1's duties of
0.348, 0.174 and 0.174, a write is charged in 5.00% of the cycles where the
bank writes in 17.40%. Each macro is charged 11.52 pJ a cycle (5.55 pJ for
writes, 1.25 pJ for a write and read together, 4.59 pJ for reads and
0.13 pJ unselected), where the Liberty gives 35.28 pJ (19.30 pJ for writes
and 15.98 pJ for reads). Recomputed in this way from the activity of
run 021, the internal power of each of the 32 macro instances of the four
levels agrees with sign-off's within 1 nW.

The macro figures of each release are listed below. Sign-off's figures are
those of run 021 for releases 1.0 to 2.1 and of run 023 for release 2.2,
whose workload run lasts 448.1 us at 10 ns and 360.0 us at
8.0 ns (44,810 and 44,996 core cycles). The access-based figure is the
energy per write and per read times the writes and reads a second at the
same duties, with the leakage. The energy not counted is the access-based
clock-pin energy less sign-off's. All figures are for the eight macros.

.. table:: Macro power at the workload, eight macros, typical corner (runs 021 and 023)

   ======= ======= =================== ========= ========= ============ =========
   Release Core    Duty of MEN, WEN,   Sign-off, Sign-off, Access-based Not
           period  REN                 macros    clock pin              counted
   ======= ======= =================== ========= ========= ============ =========
   1.0     10 ns   0.349, 0.175, 0.175 11.98 mW  9.29 mW   28.35 mW     19.06 mW
   1.1     10 ns   0.349, 0.175, 0.175 11.98 mW  9.29 mW   28.35 mW     19.06 mW
   2.0     8.0 ns  0.348, 0.174, 0.174 14.92 mW  11.52 mW  35.29 mW     23.77 mW
   2.1     8.0 ns  0.348, 0.174, 0.174 12.56 mW  11.52 mW  35.29 mW     23.77 mW
   2.2     8.0 ns  0.348, 0.174, 0.174 12.52 mW  11.52 mW  35.29 mW     23.77 mW
   ======= ======= =================== ========= ========= ============ =========

Sign-off's clock-pin figure is 0.33 of the access energy in every release.
Its macro figure also holds the toggle power of the address, data and mask
pins, which the Liberty charges apart from the access and which sign-off
takes from the toggles of each pin: 2.68 mW in releases 1.0 and 1.1,
3.33 mW in release 2.0 and 0.98 mW in release 2.1, whose request data
registers hold between accesses, and 0.98 mW in release 2.2, whose BIST
pins hold their reset values at the workload. The macro figure is therefore
0.42 of the access-based one in releases 1.0 to 2.0, 0.36 in release 2.1 and
0.35 in release 2.2. ``make macro-power`` (``checks/macro_power.py``)
computes every figure of this section from the sign-off runs' per-instance
power and activity and the Liberty, and stops if its recomputation of a
macro's internal power differs from sign-off's by more than 1 nW.

With the energy not counted added to sign-off's figure, the chip draws the
power below at the workload.

.. table:: Chip power at the workload, typical corner (runs 021 and 023)

   ======= ============ ========================
   Release Sign-off     With the energy not
                        counted
   ======= ============ ========================
   1.0     102.47 mW    121.53 mW
   1.1     102.48 mW    121.53 mW
   2.0     128.56 mW    152.33 mW
   2.1     116.96 mW    140.73 mW
   2.2     117.81 mW    141.57 mW
   ======= ============ ========================

The released figures and sign-off configurations are not changed, and every
other power figure of a release in this specification is sign-off's.
Release 2.1's goal of 120.0 mW (section 20.4) is met on sign-off's figure,
not on the one with the energy not counted. The static drop has not been
recomputed with the added energy for any release. All these figures rest on
the SRAM's typical-only power model and are estimates.

21.7.3 Addition for the test
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In the test every bank makes one access each core cycle through its BIST
port, 10,240 writes and 10,240 reads in 20,480 operation cycles at 8.0 ns.
A_BIST_MEN is low in the lead-in and tail cycles, and the test takes
20,493 cycles from the core edge that takes START to the end-of-test report
(mallee-DSF interface, section 5.4). A_BIST_CLK is on the A_CLK net, so
both clock pins toggle every cycle. A_MEN, A_WEN and A_REN stay low, since a
START is refused while RUN reads 1, and A_CLK meets its idle condition
at 0 pJ. The access energy therefore lies on A_BIST_CLK alone. Note that the
Liberty has no condition on A_BIST_EN, and would charge both clock pins in a
cycle in which both ports were enabled.

Over the operation cycles the duties of A_BIST_MEN, A_BIST_WEN and
A_BIST_REN are 1, 0.5 and 0.5. The Liberty's energy a cycle and sign-off's
charge at those duties are as follows.

::

   Liberty      (10,240 x 110.92 + 10,240 x 91.83) / 20,480   = 101.37 pJ
   sign-off     1 x 0.5 x 0.5 x (110.92 + 118.11 + 91.83)      =  80.21 pJ
   difference                                                  =  21.16 pJ

At 125 MHz a macro draws 12.67 mW by the Liberty (101.4 mW for the eight
banks), and sign-off counts 10.03 mW (80.2 mW), so 2.645 mW a macro is not
counted. With A_BIST_MEN always high the product keeps the enable, and the
only error left is that writes and reads, each in half of the cycles and
never together, are taken as independent. A quarter of the cycles is then
charged as writes, a quarter as reads and a quarter at the write-and-read
energy of 118.11 pJ. Sign-off thus counts 79% of the test's access energy,
against 33% at the workload.

The test's configuration adds 2.65 mW to each macro instance through its
macro power setting (macro_mw), 21.2 mW for the chip. Lead-in and tail
cycles inside the power window lower the access energy and sign-off's charge
alike, so the difference hardly moves. It is 2.645 mW over the operation
cycles alone, 2.648 mW over the 20,493 cycles from START to the report and
2.649 mW over 20,500 cycles, so 2.65 mW is within 0.005 mW of it for any
window that holds every operation cycle and at most 20 other cycles.

The test's run checks the setting. For a window of N core cycles at the
frequency f, in which each bank makes N_w writes and N_r reads, and with the
duties m, w and r of A_BIST_MEN, A_BIST_WEN and A_BIST_REN and m', w' and r'
of A_MEN, A_WEN and A_REN over that window, the setting is given below.

::

   macro_mw   = f x ((N_w x E_w + N_r x E_r) / N - S(m, w, r) - S(m', w', r'))

   S(m, w, r) = E_w m w (1 - r) + E_wr m w r + E_r m (1 - w) r
              + E_uw (1 - m) w (1 - r) + E_ur (1 - m) (1 - w) r
              + E_ub (1 - m) w r

The energies are those of the table above (E_w 110.92, E_r 91.83, E_wr
118.11, E_uw 0.50, E_ur 0.44 and E_ub 2.11 pJ), and f is in GHz for a
result in mW. The term f (S(m, w, r) + S(m', w', r')) is sign-off's
clock-pin power of one macro. It must equal that macro's internal power in
the test's run without the setting, less the power of its address, data and
mask pins (each pin's toggles a second times the mean of its rise and fall
energy, weighted by the duty of its condition).

21.7.4 Power and drop in the test
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff/mallee_dsf_125_bist_test.toml`` is release 2.2's configuration with
the softreset run as the power workload and its passing test as the window,
from the edge where START acts (1,750,316 ns) to the last edge at which BUSY
still reads 1 (1,914,336 ns), 164,020 ns or about 20,503 core cycles, with 2.65 mW
added to each macro (``make bist-test-power``). Its power and drop on the
layout of run 023 are listed below.

.. table:: Power and static drop in the test, typical corner (run 023)

   =================== ============= ==============
   Figure              Workload      Test
   =================== ============= ==============
   total               117.81 mW     143.70 mW
   macros              12.52 mW      109.81 mW
   sequential          27.06 mW      9.30 mW
   clock tree          8.16 mW       6.69 mW
   combinational       9.52 mW       1.98 mW
   pads                60.54 mW      15.91 mW
   static drop         4.23 mV,      6.80 mV,
                       0.35%         0.57%
   =================== ============= ==============

Each macro is charged 11.08 mW by sign-off in the test, 10.01 mW of it at
A_BIST_CLK as section 21.7.3 predicts and the rest at the toggling BIST
data pins, and 13.73 mW with the addition. The drop stays within the limit
of 3% with a wide margin, and the current gathers at the macros as the plan
expected. The pads draw less than at the workload, since no track toggles
in the test and only trk_clk drives its 10 pF.

21.8 Sign-off
-------------

Release 2.2's whole sign-off run, in ``make signoff`` from a clean clone of
commit fbe6167 (run 024), gave SIGNOFF OPEN with 28 checks passed and only
the routing check's top_layer item open, which counts the bond pads on
TopMetal2 as nets above Metal5 (mallee-DSF integration notes, section 8). The
same run rebuilt the final DEFs of releases 1.0 to 2.1 unchanged, and each
gave SIGNOFF OPEN on the same item alone. On release 2.2 the final netlist
was proved equal to the self-test RTL, the gate-level bench passed on both
netlists, DRC and LVS passed, and setup and hold came to +0.363 ns and
+0.131 ns over every mode and corner. Synthesis gives 25,856 cells, and the
placed cell area is 873,331 um2 at 56.8% utilization. Under the release bars
(run 025) the same item fails and the other 29 checks pass, and ``make
handoff`` writes release 2.2's views with a pad map equal to release 1.0's.
