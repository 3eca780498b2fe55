.. ===========================================================================
.. interface.rst : ports, registers and behaviour seen from outside
.. ===========================================================================

==========================
mallee-DSF interface
==========================

mallee-DSF takes a compressed data stream on a 16-bit source-synchronous
input bus, formats it into sub data sets protected by an RS(48,40) outer code
and an RS(240,232) inner code, and sends the result on 16 serial tracks at one
bit per core cycle. A serial register ring starts and observes it. This
document states everything that can be seen at the pads and in the registers,
fully enough to verify the chip from.

1. Pads
=======

The chip has 65 bonded pads. The signal pads are listed below, with the
clock that times each one.

.. table:: Signal pads

   ================ ===== ========== =============================================
   Port             Dir   Clock      Function
   ================ ===== ========== =============================================
   in_data[15:0]    in    in_clk     input halfword
   in_valid         in    in_clk     halfword transfer
   in_clk           in    --         forwarded input clock, 100 MHz
   in_stall         out   in_clk     hold request to the sender
   trk_data[15:0]   out   trk_clk    track bits, one per core cycle
   trk_clk          out   --         forwarded core clock, 100 MHz
   trk_strobe       out   trk_clk    first bit of a sub data set
   ring_clk         in    --         register ring clock, 100 kHz to 25 MHz
   ring_in          in    ring_clk   ring frames in
   ring_out         out   ring_clk   ring frames out
   fault            out   ring_clk   OR of the sticky status bits that MASK enables
   core_clk         in    --         core clock, 100 MHz (25 MHz in test modes)
   rst_n            in    async      chip reset, active low
   test_mode        in    static     1 selects the scan modes
   scan_en          in    static     1 shifts the scan chains
   ================ ===== ========== =============================================

The clock frequencies in the table are those of releases 1.0 and 1.1. The
125 MHz grade runs core_clk, in_clk and trk_clk at 125 MHz, with the same pads
(section 8).

The supply pads are two IOVDD and two IOVSS pads on each of the west and east
sides, and three VDD and three VSS pads on each of the north and south sides.
Every output pad drives a 10 pF board load. The order of the pads along each
side is given below, west and east from north to south, north and south from
west to east.

.. table:: Pad map

   ====== ===================================================================
   Side   Pads in order
   ====== ===================================================================
   west   in_data[15] in_data[14] in_data[13] IOVDD IOVSS in_data[12]
          in_data[11] in_data[10] in_data[9] in_data[8] in_valid in_clk
          in_stall in_data[7] in_data[6] in_data[5] in_data[4] in_data[3]
          IOVDD IOVSS in_data[2] in_data[1] in_data[0]
   east   trk_data[15] trk_data[14] trk_data[13] IOVDD IOVSS trk_data[12]
          trk_data[11] trk_data[10] trk_data[9] trk_data[8] trk_clk
          trk_strobe trk_data[7] trk_data[6] trk_data[5] trk_data[4]
          trk_data[3] IOVDD IOVSS trk_data[2] trk_data[1] trk_data[0]
   north  VDD VSS ring_clk ring_in VDD VSS ring_out fault VDD VSS
   south  VDD VSS core_clk rst_n VDD VSS test_mode scan_en VDD VSS
   ====== ===================================================================

2. Data format
==============

A sub data set is 48 rows of 58 words of 64 bits. Rows 0 to 39 carry data and
rows 40 to 47 carry the outer parity. The figures below fix the format.

.. table:: Format

   =========================== ==================================================
   Item                        Value
   =========================== ==================================================
   bytes in, out per set       18,560 in (40 x 58 x 8), 23,040 out (48 x 480)
   input word order            row-major, (0,0), (0,1) ... (0,57), (1,0) ... (39,57)
   halfword order              first halfword of a word is bits 63:48
   byte order in a word        byte 0 is bits 63:56
   field                       GF(256), p(x) = x^8+x^4+x^3+x^2+1, alpha = 0x02
   generator (both codes)      g(x) = (x+alpha^0)(x+alpha^1)...(x+alpha^7)
   outer code                  RS(48,40) on byte lane k of column c, rows 0 to 39
                               in order (row 0 highest degree); row 40+i holds
                               remainder coefficient p(7-i)
   inner code                  row byte j (0 to 463) is byte j mod 8 of word j/8;
                               codeword A takes even j and B odd j, in
                               increasing j, the first byte highest degree;
                               RS(240,232) each
   row on a track              464 row bytes in order, then A.p7, B.p7, A.p6,
                               B.p6 ... A.p0, B.p0: 480 bytes, 3,840 bits; A.pi
                               and B.pi are the coefficients of x^i of the two
                               remainders
   bit order                   most significant bit of each byte first
   track of a row              row r of sub data set n goes to track (r+n) mod 16;
                               n counts from 0 at each START
   rows per track and set      three, in increasing row order
   period                      11,520 core cycles per sub data set
   =========================== ==================================================

The reference model in the repository computes the track bits from the input
halfwords with exactly these rules.

3. Input port
=============

3.1 Transfers
-------------

A transfer is a rising edge of in_clk at which in_valid is 1. in_data and
in_valid are sampled on that edge and must be stable from 5.0 ns after the
previous rising edge to 1.0 ns after this one, measured at the pins. The
window keeps these values in ns at both speed grades (section 8). Four
transfers make one word, first halfword in bits 63:48. The word is written
into an eight-word asynchronous FIFO, from which the core takes the words of
a run in order.

3.2 Stall and skid
------------------

in_stall changes only on rising edges of in_clk, with one exception: rst_n
sets it to 1 at once. A soft reset raises it at the first rising edge of
in_clk after the soft reset begins, and it stays 1 until the in_clk side has
left reset. Transfers made while the in_clk side is in reset are ignored
whatever in_stall shows. Out of reset it is 1 while the FIFO's free space,
counted from the read pointer as seen in the in_clk domain and including a
word of which one to three halfwords have arrived, is at or below the skid
allowance of two words. The sender synchronizes in_stall in its own time and
may make at most 8 transfers after the rising edge at which in_stall rises,
until it has seen in_stall fall again. Outside a reset, a sender that keeps
to this rule loses no data.

3.3 Overflow
------------

When a word is complete and the FIFO is full, the word is dropped, the next
transfer starts a new word, and STATUS.OVERFLOW is set. STATUS.OVERFLOW is
set within two in_clk and four ring_clk cycles of the transfer that completes
the dropped word, or five and eight while the report of an earlier drop is
unacknowledged. Transfers made while the in_clk side is in reset are ignored
and set no flag.

3.4 Words outside a run
-----------------------

Outside a run the core takes no words. Words sent before START wait in the
FIFO, and in_stall rises once it fills, so data can be sent ahead of START.
Words sent after the last sub data set of a run stay in the FIFO and begin
the next run.

4. Track outputs
================

4.1 Timing
----------

trk_clk is the core clock forwarded through an output pad of the same kind as
the track pads. trk_data and trk_strobe change after a rising edge of trk_clk
and are valid at the pins from 4.0 ns before the next rising edge until that
edge, at both speed grades (section 8). The receiver samples them on the
rising edge of trk_clk. The one exception is the start of a reset, rst_n or
soft reset, which clears both at once; the set in progress is lost then in
any case.

4.2 Sub data sets
-----------------

All 16 tracks run in lock step. trk_strobe is 1 in the first bit cycle of each
sub data set and 0 otherwise. In that cycle every track sends the first bit of
its first row, and each track then sends its three rows back to back, 11,520
bits in all. A track holds 0 on trk_data while it has no row to send.

Readout of sub data set 0 begins once set 0 is complete, that is, when the
parity of its last input word has been written. A set is complete at most 32
core cycles after the in_clk edge of its last transfer, where the core is
already waiting for that word. A lead-in of 128 cycles, in
which the first words are fetched, comes before the first bit, and the first
bit follows the completion of the set by 128 to 192 core cycles. Seen at the
pins, that is 128 to 224 core cycles after the last transfer of the set. The
first bits of all sub data sets since the core's reset ended lie a whole
number of 64-cycle rounds apart.

Set n+1 follows set n directly, 11,520 cycles after the strobe of set n, if it
is complete when the last 128 cycles of set n begin. Otherwise there is an
underrun: the tracks hold 0 after the last bit of set n, no strobe is given,
the underrun event is raised at the end of the last bit cycle of set n
(section 4.4), and readout of
set n+1 starts with the lead-in at the later of two times, the completion of
set n+1 and the end of the last bit of set n. The first bit then follows that
time by 128 to 192 core cycles.

4.3 End of a run
----------------

SETS holds the length of a run in sub data sets, with 0 for a run without
end. When the set numbered SETS-1 has been sent, the tracks hold 0, CTRL.RUN
falls, and no underrun is counted for the set that does not follow. A run of
unlimited length ends only by a soft reset or rst_n, and the missing next set
at the end of the data then counts as an underrun.

4.4 Events
----------

The core raises the sent event of each sub data set, and the underrun event
that follows a set, at the rising edge of trk_clk that ends the set's last bit
cycle, the edge at which the receiver takes the last bit. COUNT is increased
by one for each sent event. COUNT and STATUS.UNDERRUN take each
event up to four ring_clk cycles after the core raises it, through the
crossing into the ring clock.

5. Register ring
================

5.1 Frames
----------

ring_in is sampled and ring_out changes on rising edges of ring_clk. The line
is 0 when idle. A frame is 24 bits, sent in the order below.

.. table:: Ring frame

   ======== ====== =========================================================
   Bits     Field  Meaning
   ======== ====== =========================================================
   0        start  1
   1        write  1 for a write, 0 for a read
   2 to 5   addr   register address, most significant bit first
   6 to 7   --     0
   8 to 23  data   16 bits, most significant bit first
   ======== ====== =========================================================

The slave recognizes a frame when it samples a 1 while no frame is in
progress, and takes the next 23 bits as the rest of it. The bit after bit 23
may be the start of the next frame. ring_out repeats ring_in two ring_clk
cycles later, bit for bit, with one change: in a read of an implemented
register the data field is replaced by the register's value as it was when
bit 7 was sampled. A frame to any other address passes unchanged, and a write
to it has no effect. A write takes effect one ring_clk cycle after bit 23 is
sampled. Release 1.0 implements addresses 0 to 3. Release 1.1, release 2.0
and release 2.1 implement addresses 0 to 4, and release 2.2 implements
addresses 0 to 5, where address 5 is the memory self-test of section 5.4.

5.2 Registers
-------------

The registers are listed below. Bits that are not listed read 0 and ignore
writes. BIST exists in release 2.2 alone.

.. table:: Registers

   ===== ======== ====== ======================================================
   Addr  Name     Bits   Function
   ===== ======== ====== ======================================================
   0     CTRL     0      write 1: START a run, if RUN and SRST are 0 when the
                         write takes effect; read: RUN, 1 while a run is
                         active
   0     CTRL     1      SRST, soft reset, read and write
   1     STATUS   0      OVERFLOW, sticky, write 1 to clear
   1     STATUS   1      EMPTY, the FIFO is empty, read only
   1     STATUS   2      UNDERRUN, sticky, write 1 to clear
   2     COUNT    15:0   sub data sets sent since rst_n, wraps; a write loads it
   3     SETS     15:0   run length in sub data sets, 0 for no end; read at START
   4     MASK     0      OVERFLOW enable onto fault, read and write, 1 after
                         rst_n
   4     MASK     2      UNDERRUN enable onto fault, read and write, 1 after
                         rst_n
   5     BIST     0      write 1: START the memory self-test, if RUN, SRST and
                         BUSY are 0 when the write takes effect; read: BUSY,
                         1 while the test runs
   5     BIST     1      DONE, read only, 1 from the end of a completed test
                         until the next START, SRST or rst_n
   5     BIST     2      FAIL, read only, 1 if a bank failed in the completed
                         test that DONE shows; cleared as DONE is
   5     BIST     3      INVERT, read and write: the test expects the
                         complement of every word, so every working bank fails
   5     BIST     15:8   BANKFAIL, read only, bit 8 + b set if bank b failed
                         in the completed test that DONE shows; cleared as
                         DONE is
   ===== ======== ====== ======================================================

fault is 1 one ring_clk cycle after a sticky bit is 1 while its MASK enable is
1, and 0 one cycle after no sticky bit with its enable at 1 is left. The
sticky bits are set by their events whatever MASK holds, and a STATUS read
shows them all. A MASK write changes the enables one ring_clk cycle after bit
23, and fault follows the new enables one cycle after that. Because MASK is
set to 1 by rst_n and is not touched by a soft reset, a controller that never
writes it sees the fault of release 1.0, where MASK does not exist and fault
is 1 one cycle after either sticky bit is set. The core reports a sent set and an underrun at most once
in 11,520 core cycles, and the ring takes each report within the four
ring_clk cycles of section 4.4, so ring_clk must not be slower than 100 kHz
for every report to count. STATUS.EMPTY and CTRL.RUN reach the ring through
synchronizers and lag the core by up to four ring_clk cycles.

5.3 Starting a run
------------------

A write of CTRL with bit 0 set starts a run: the sub data set count n returns
to 0, set 0 is filled into buffer half 0, and the core begins to take words
from the FIFO. RUN reads 1 from the next frame on. A START while RUN reads 1,
while SRST is 1 (the write that clears it included), or in the same write
that sets SRST, is ignored.

5.4 Memory self-test
--------------------

Release 2.2 tests the eight frame buffer banks with a March C- test, run at
speed in core_clk by a write of BIST. The test covers all 1,024 words of
every bank, in parallel, with a solid background and then a checkerboard
background whose odd bits are the complement of its even bits. It makes 10
operations a word, 20,480 in all, one a core cycle, and takes 20,493 core
cycles from the core edge that takes START to the report of its end
(163.9 us at 8.0 ns). START reaches the core in two to three core cycles and
the report reaches the ring in two to three ring_clk cycles.

A production test runs it as follows:

1. After rst_n, write BIST with 0001h (START). A read of BIST in any later
   frame shows BUSY = 1.
2. Read BIST until BUSY is 0, which takes about 164.1 us at 8.0 ns with
   ring_clk at 25 MHz, longer at a slower ring clock by the report's
   crossing.
3. DONE = 1 and FAIL = 0 pass every bank. FAIL = 1 with BANKFAIL bit 8 + b
   set marks bank b as failed: at least one cell, address or read path of
   that bank did not hold the written value.
4. Optionally write BIST with 0009h (START and INVERT), and check that the
   test ends with FAIL = 1 and BANKFAIL = FFh, which shows that each bank's
   compare and fail flag can set. Write 0000h to clear INVERT.

A START is refused while RUN reads 1, while SRST is 1, and while the test
runs. A refused START changes nothing but INVERT. A write of BIST while
the test runs has no effect, INVERT included, and a CTRL START is refused
while BUSY is 1, so RUN stays 0. The test overwrites both buffer halves, but
a run does not depend on the banks' contents, so a run after the test gives
the same track bits as a run after rst_n. SRST stops the test at once: BUSY,
DONE, FAIL and BANKFAIL read 0 while SRST is 1, and the banks' contents are
undefined. INVERT keeps its value through SRST and is cleared by rst_n, as
MASK is set by rst_n alone. The test is a functional-mode operation: in the
test modes of section 9 the macros' BIST port is disabled.

6. Resets
=========

6.1 rst_n
---------

rst_n is asserted asynchronously in every clock domain and released by a two-
stage synchronizer in each. It must be held low for at least eight ring_clk
cycles (320 ns) with all three input clocks running, which covers every
synchronizer, pipeline and handshake in the chip. It returns every register to
its reset value: the registers to 0 and the MASK enables to 1, the FIFO to
empty, so STATUS.EMPTY reads 1, the tracks and trk_strobe to 0, ring_out and fault to 0, and in_stall
to 1.

6.2 Soft reset
--------------

While CTRL.SRST is 1 the core and the in_clk side of the FIFO are held in
reset: buffered data is discarded, a run in progress ends at once with the
tracks at 0, and in_stall is 1. The sender then starts again with the first
halfword of a sub data set. The ring and its registers are not reset.
COUNT, MASK and the sticky bits keep their values, and neither a soft reset nor its
end creates an event. A set whose last bit cycle has ended before the soft
reset acts is counted, with its underrun if no set follows, and a set that it
cuts is not. A word dropped for a transfer made before the soft reset acts
sets STATUS.OVERFLOW. core_clk and in_clk must run while SRST is 1: the
in_clk side stops taking transfers at once and clears the word being packed
and its side of the FIFO at the second or third rising edge of in_clk after
the soft reset acts. A soft reset acts one ring_clk cycle after the end of
the frame that writes it, and is held until a later write clears SRST, so it
always lasts a whole frame (24 ring_clk cycles) or more. Its minimum length is
eight ring_clk cycles.

6.3 Leaving reset
-----------------

No port accepts a transfer while the logic behind it is in reset. After rst_n
rises, the ring slave recognizes a start bit from the third rising edge of
ring_clk on, and ignores ring_in before it, which ring_out does not repeat:
ring_out holds 0 until it repeats the bit of that edge. After rst_n rises or SRST is
cleared, in_stall falls at the fourth rising edge of in_clk, counted from the
first edge after the release. A release that comes so close before an edge
that the synchronizer cannot resolve it moves the fall to the fifth edge. The
input port accepts transfers from the first rising edge of in_clk at which
in_stall is 0, and ignores every transfer before it, skid transfers included.
A START is accepted in any frame after the reset has
ended.

7. Requests that meet
=====================

Where two requests can meet on one resource, the outcome is fixed as follows.

.. table:: Outcomes

   ========================================= ===================================
   Case                                      Outcome
   ========================================= ===================================
   readout, parity read, parity write and    fixed slots of a four-cycle frame:
   fill on one bank                          readout, parity read, fill, parity
                                             write; readout never waits, fill
                                             takes slot 2 or any slot whose bank
                                             is idle, and waits otherwise
   fill write and readout on one address     cannot occur: a set is read only
                                             after it is complete, and a half is
                                             refilled only after its readout ends
   parity write and parity read of one       cannot overlap: the same column
   column                                    recurs 58 words later
   sticky event and write-one-to-clear in    the bit stays set
   one ring cycle
   COUNT write and a sent event in one       COUNT takes the written value plus
   ring cycle                                one
   MASK write and a sticky event in one      the bit is set; fault follows the
   ring cycle                                bit and the new enable one cycle
                                             later
   MASK write and a STATUS clear             cannot meet: a frame writes one
                                             register, so the two writes act
                                             in cycles 24 or more apart, each
                                             one cycle after its own frame
   START and SRST in one write               SRST acts, no run starts
   START during a run                        ignored
   BIST START during a run, or while SRST    ignored; INVERT takes the written
   is 1                                      bit
   CTRL START while BUSY is 1                ignored, RUN stays 0
   BIST write while BUSY is 1                no effect, INVERT included
   BIST START and a CTRL START               cannot meet: each is one frame, and
                                             the first accepted refuses the
                                             other
   SRST and the end of a test                SRST wins: a report that arrives
                                             after SRST, or in the cycle that
                                             SRST acts, leaves DONE, FAIL and
                                             BANKFAIL at 0
   rst_n during a test                       the test stops, every BIST bit is
                                             0, INVERT included
   ring access during a soft reset           served as usual; CTRL reads
                                             SRST = 1 and RUN = 0
   event during rst_n                        lost with the rest of the state
   ========================================= ===================================

8. Speed grades
===============

mallee-DSF is made in two speed grades. The 100 MHz grade is releases 1.0 and
1.1. The 125 MHz grade is a new layout of release 1.1 in the same die, pad
ring and package, with the pad map of section 1 (releases 2.0, 2.1 and 2.2).
The register map of releases 2.0 and 2.1 is release 1.1's, with MASK at
address 4, and every register has the reset value and the behaviour that
sections 5 and 6 give. Release 2.2 adds BIST at address 5. In releases 1.1 to
2.1 a frame to address 5 passes unchanged and a write to it has no effect. In
release 2.2 a read frame to address 5 returns BIST, and a controller that
writes 0001h there starts a 164 us test that overwrites both buffer halves
and refuses the next CTRL START until it ends. A controller written for an
earlier release must not write address 5. Everything counted in cycles is the
same at both grades. The port windows keep their values in ns, because they
are set by the sender's clock-to-out and the receiver's setup and hold, which
do not scale with the core clock. The figures of both grades are listed
below.

.. table:: Speed grades

   ==================================== ========================= =========================
   Item                                 100 MHz grade             125 MHz grade
   ==================================== ========================= =========================
   core_clk and trk_clk                 10.0 ns, 100 MHz          8.0 ns, 125 MHz
   in_clk                               10.0 ns, 100 MHz          8.0 ns, 125 MHz
   ring_clk                             100 kHz to 25 MHz         100 kHz to 25 MHz
   core_clk in the test modes           up to 25 MHz              up to 25 MHz
   in_data, in_valid stable at the pins 5.0 ns before to 1.0 ns   3.0 ns before to 1.0 ns
                                        after each in_clk edge    after each in_clk edge
   trk_data, trk_strobe valid at pins   from 4.0 ns before each   from 4.0 ns before each
                                        trk_clk edge until it     trk_clk edge until it
   ring_in may change                   2.0 to 16.0 ns after a    2.0 to 16.0 ns after a
                                        ring_clk edge             ring_clk edge
   ring_out and fault change            2.0 to 12.0 ns after a    2.0 to 12.0 ns after a
                                        ring_clk edge             ring_clk edge
   in_stall at its pin, at most         10.0 ns after its in_clk  8.0 ns after its in_clk
                                        edge, one period          edge, one period
   sub data set period                  11,520 core cycles,       11,520 core cycles,
                                        115.2 us                  92.16 us
   minimum rst_n                        8 ring_clk cycles (320    8 ring_clk cycles (320
                                        ns), 32 core cycles       ns), 40 core cycles
   ==================================== ========================= =========================

The port timing of the 125 MHz grade's layout is listed below as slack
against the windows above. Sign-off timed it in the release run 017, and the
two figures that its reports do not list are from the router's extraction of
the same layout (run 014). Setup is at the slow corner, hold at the fast
corner.

.. table:: Measured port timing of the 125 MHz grade (run 017)

   ==================================== ============== ==================================
   Ports                                Slack (ns)     Worst path
   ==================================== ============== ==================================
   in_data, in_valid setup              +1.151         in_data[14] into capture_data[14]
   in_data, in_valid hold               +0.854         in_data[3], run 014
   trk_data, trk_strobe setup           +0.446         trk_strobe
   trk_data, trk_strobe hold            +0.391         trk_data[14]
   ring_out, fault setup                +2.273         fault, from its register
   in_stall, one in_clk period          +0.926         from its register, run 014
   ==================================== ============== ==================================

The track data reach their pins 3.01 to 3.28 ns after trk_clk at the slow
corner and 0.43 to 0.54 ns after it at the fast corner, inside the receiver's
window of 0.05 to 3.70 ns (mallee-DSF specification, section 19.5).

9. Test modes
=============

With test_mode at 1 every register is clocked by core_clk at up to 25 MHz and
every reset follows rst_n directly. scan_en at 1 shifts 16 scan chains. Chain
i enters at in_data[i] and leaves at trk_data[i], whose last register is the
output register of track i. The SRAMs are not in the chains. In release 2.2
the self-test registers are in the chains, and the macros' BIST port is
disabled (A_BIST_EN at 0) while test_mode or scan_en is 1, so the test modes
see the macros as in release 2.1.
