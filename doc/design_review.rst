.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

==========================
mallee-DSF design review
==========================

Before design work the plan of mallee-DSF was reviewed by readers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it, recomputed its budgets, and reported only the
faults that they could show with a failing case. A second reading of the same
kind added R12 and R13, and the project's own runs found R14 to R17 once
the RTL was written. A later reading of the plan's section on the 125 MHz
grade added R18 to R21, and a reading of its section on register clock
gating added R22 to R24, and a reading of its section on the bank self-test
added R25 to R29. The findings are listed below with the fix and the
test or run that covers each. Section numbers refer to mallee-DSF
specification and mallee-DSF interface.

.. table:: Review findings

   ==== ======================================== ======== ====================================== ============================
   Id   Failing case                             Severity Fix                                    Covered by
   ==== ======================================== ======== ====================================== ============================
   R1   Set 0 had no earlier row in which to     high     A 128-cycle lead-in after START and    bench runs workload
        fetch its first words, so every track             after an underrun. Words are read only (bit-exact from the first
        sent a wrong first word. After a long             from a complete set, and no underrun   bit of set 0) and underrun
        sender pause the prefetch read rows 13            is counted before the first strobe     (rows 13 to 15 unfilled at
        to 15 before they were refilled, and              (specification 8.2, 8.3).              the prefetch)
        stale words of set n-2 went out with
        valid inner parity. START itself counted
        as an underrun.

   R2   The track output registers were on the   medium   Output registers on the free-running   bench run underrun (every
        gated encoder clock, so in an underrun            core clock, at 0 while the track has   trk_data 0 and no strobe in
        trk_data stayed at the last parity bit,           no row (specification 8.5).            the gap)
        1 for about half the rows.

   R3   A soft reset cleared the core's copy of  medium   COUNT held in the ring domain, and     bench run softreset (soft
        the sent count but not the ring's, so             event sources reset by rst_n alone     reset in each cycle around a
        COUNT after it depended on the count's            (specification 10, 11.3).              sent event, then a COUNT
        parity, and a soft reset 2 to 4 cycles                                                   read)
        after an increment lost it.

   R4   The clear of a sticky overflow had no    medium   Sticky bits held in the ring domain,   bench runs skid (clear with
        way back to in_clk, so with in_clk                events carried without loss, the clear in_clk stopped) and ring
        stopped STATUS and fault stayed high. A           acting locally and the event winning   (event and clear in one ring
        set and a clear in one cycle had no               (interface 7).                         cycle)
        defined outcome.

   R5   With 8 encoders, alternate byte slots    low      Encoder e serves the adjacent tracks   tests/unit_trk_enc_tb.sv
        gave each track half its byte rate, and           2e and 2e+1, with one codeword update  (two tracks per encoder
        pairing track t with t+8 put the two 640          every 4 cycles (specification 3).      against the model)
        um apart.

   R6   No SG13G2 output pad has a Liberty       high     sg13g2_IOPadOut16mA, whose delay       sign-off timing electrical
        max_capacitance of 10 pF (2.1 to 9.7 pF           tables reach 15 pF, with the outside   items, every corner
        over the corners), so the electrical              pad pins held to those tables
        check fails on every output.                      (specification 13).

   R7   With the output register beside its pad, medium   At least 0.5 ns of delay at the fast   placed timing (output hold
        hold fails on the track bus against               corner between each track or ring      in func at slow and fast)
        trk_clk (about -0.30 ns slow, -0.44 ns            output register and its pad
        fast) and on ring_out against its -2.0            (specification 16.3).
        ns minimum (about -0.17 ns fast).

   R8   A die sized by the 23 west pads (2.48    medium   Height derived from the stack, 2.52 mm floorplan check (macro
        mm) does not hold the bank stack (2.506           planned, and the channel height fixed  positions against the core)
        mm with 190 um channels). At 2.52 mm              with the outline at RTL freeze
        only 14 um is spare.                              (specification 14.1).

   R9   Input sent at the break-even rate        medium   81.5% of in_clk cycles is stated as a  bench runs workload (no
        underruns after 1 to 4 cycles of                  floor, not a sufficient rate, and the  underrun, one set every
        completion jitter and never recovers.             workload sends whenever in_stall is    period over three sets) and
                                                          low (specification 8.1).               gaps (random gaps near 85%)

   R10  The column widths summed to 2,910 um,    low      Figures corrected, and the floorplan   per-bank read-path slack
        short of the core, and the bank and               script scales the logic columns to the table, floorplan check
        track wires were given as 900 um where            outline (specification 14.2, 14.4).
        they are about 1.5 and 2.3 mm.

   R11  The cell estimate left out the 208 tied  low      Ties at up to 8 loads, counted apart   first synthesis cell count
        inputs of each macro (up to 1,664 tie             from the logic, and the clock gate     (by unit, ties and buffers
        cells at one a load), and sg13g2_slgcp_1          instantiated in its wrapper            apart)
        is dont_use in its Liberty.                       (specification 3).

   R12  START, send sets 0 to 2, then stop. 128  high     SETS gives the run length. After the   bench run runlength
        cycles before set 2 ends, set 3 is not            last set readout stops, RUN falls and
        complete, so an underrun is counted and           no underrun is counted (interface 4.3,
        fault rises although every set went out           5.2, specification 8.4).
        without a gap. A host cannot tell a good
        write from a bad one.

   R13  Set n completes 100 cycles before the    high     After an underrun the lead-in starts   bench run late (completion
        end of set n-1, after the decision                at the later of the completion of set  at several offsets in the
        point. Its lead-in started at once,               n and the end of the last bit of set   last 128 cycles of a set)
        while the tracks still sent the parity            n-1 (interface 4.2, specification
        of n-1, off the word and byte phase, and          8.3).
        could corrupt the last parity bits.

   R14  The sent and underrun reports cross      low      The interface sets the lowest ring     bench run ring (events at a
        into the ring as toggles without an               clock at 100 kHz. Each report comes at 40 ns ring clock); the limit
        acknowledge. A ring clock below about             most once in 11,520 core cycles        itself is stated, not tested
        9 kHz could sample two changes as one.            (interface 5.2, specification 11).

   R15  The soft reset register is in a scan     high     In test modes the synchronizers'       scan shift simulation of the
        chain and cleared the reset                       asynchronous clears follow rst_n       routed netlist (all 16
        synchronizers whenever it shifted a 1,            alone (specification 11).              chains)
        so chain 13 stuck at u_rst_in.

   R16  From a random start with the reset       medium   The ring's clock also runs during      bench run resets from random
        already low, the gated parity ring of             reset, so a clock edge clears it.      starts; unit test in four
        every track encoder kept its start                                                       states
        value, and the first row of each track
        had wrong inner parity.

   R17  A soft reset, asserted asynchronously,   low      The interface states that the start    bench runs softreset and
        moved in_stall and the track outputs              of a reset clears the tracks at once,  ring
        between their clock edges, against the            and in_stall rises at the next in_clk
        interface as first written.                       edge of a soft reset (interface 3.2,
                                                          4.1).

   R18  Spare scan flip-flops kept outside the   medium   No spare cells in the 125 MHz grade.   floorplan check and scan
        chains for late changes make the                  A late change is a functional ECO, as  shift simulation on the
        floorplan check's chain item and the              release 1.1 was (specification 19.2).  grade's placed and routed
        scan shift check count more scan                                                         layouts
        flip-flops than the chains hold, and
        break the rule that every register is a
        scan register. Spare gates would add
        cells that do nothing for the function.

   R19  A grade built from release 1.0's RTL has medium   The grade carries release 1.1's        the grade's bench from the
        no MASK. A controller written for                 function, is built from the patched    patched copy at 8.0 ns, its
        release 1.1 writes MASK = 0x0001 to keep          copy and is signed off with release    ring run reading and
        underruns off fault, the frame passes             1.1's bench (specification 19.1,       writing MASK, on the RTL
        through unchanged, and the next underrun          interface 8).                          and the grade's netlists
        sets fault, which release 1.1 would hold
        at 0.

   R20  The read-data skew of the grade eats     low      Each bank's read-data registers are    shift and capture hold at
        into hold. A scan hop from an undelayed           stitched as one segment of their       slow and fast on the
        register into a read-data register                chain, entered through a lockup        grade's routed layout; scan
        clocked 0.8 ns later misses shift hold            latch, and each delayed leaf is a      shift simulation of all 16
        by about 0.4 to 0.5 ns at slow and 0.2            clock branch for the stitcher          chains
        to 0.25 ns at fast. The stitcher runs             (specification 19.9).
        before the delay cells are in, finds no
        clock branch there and adds no lockup.

   R21  The bench sets its ring clock to 4.03    medium   The bench takes the ring clock from a  ``signoff run --only
        core periods. At a core period of 8.0 ns          period of its own, 40.3 ns (or 39.7    design,bench`` with the
        the ring clock runs at 32.2 ns, 19%               ns where 40.3 ns is nearly a whole     grade's design file at 8.0
        short of 40 ns, and sign-off's design             number of core periods) whatever the   ns, and release 1.0's at 10
        check finds no run in which ring_clk              core period, and the bench and the     ns with unchanged figures
        lies within 1% of its period.                     patch are then held for the grade
                                                          (specification 19.1).

   R22  The read-data gate's enable was the      high     The gate's enable is the read enable   the bench on the gated RTL
        bank's registered read enable. A read             one cycle later, from a register of    and netlists at 8.0 ns
        sits in the request register in the               its own on the ungated and undelayed   (workload bit-exact);
        cycle before the macro takes it, so that          clock, reset by the core reset and     sign-off's equivalence on
        enable opens the gate at the edge where           named apart from the delayed-leaf      the final netlist
        A_DOUT has not changed and closes it at           pattern (specification 20.1).
        the edge that should load it. Every
        parity word is read stale, and rows 40
        to 47 and the track bytes go out wrong.

   R23  The grade's delayed-leaf step moves      high     The leaf is built below the gate: the  the check after the tree,
        every read-data clock pin onto delay              gate takes the tap, the delay cells    seen to fail on the
        cells fed from a tap of the ungated               hang from its output, the step finds   released step; sign-off's
        tree, which takes the registers off               the gate by name and keeps it, and a   equivalence and clock
        their gate. The registers load every              check after the tree confirms each     gating setup and hold at
        cycle again, the bench and the placed             register's gate (specification 20.2).  slow and fast on the routed
        netlist's proof still pass, and only                                                     layout
        the equivalence and the power show it.

   R24  The saving was to be summed from the     low      The saving is sign-off's power of the  sign-off's power of the
        groups' own clock and internal power.             gated layout with the workload         gated layout against
        The request data registers load fill or           activity, against release 2.0's        release 2.0's at the same
        parity data every cycle, and the                  128.56 mW at the same activity; the    activity
        macro's Liberty charges its A_DIN pins            request data take the write enable
        for those toggles whether A_MEN is high           alone (specification 20.4).
        or not, about 2.5 mW that the sum leaves
        out.

   R25  SRST that meets the end of a test: the   medium   BUSY is the ring's own state, and the  bench runs softreset (SRST
        end-of-test report, whose source is               ring takes the report only while BUSY  at each of the four ring
        reset by rst_n alone, is still crossing           is 1 and SRST is 0; while SRST is 1    edges around the report)
        when SRST clears BUSY, and sets DONE,             every BIST bit but INVERT is held at 0 and rst_n (rst_n swept over
        FAIL and BANKFAIL after the soft reset.           (specification 21.1, 21.4).            the START crossing), each
                                                                                                 followed by a BIST read

   R26  Mutants of the test logic that show      medium   The background is the pass bit, so its sign-off's mutants on the
        only with a faulty array (a compare bit           fault changes the operation count;     copy; the unit test with
        held at 0, the background held solid,             the unit test holds faulty arrays and  stuck-at, transition,
        an element's direction held up)                   broken copies; the draw is taken on    coupling and address faults
        survive the bench on the kit's                    the patched copy, with the compare in  and eight broken copies
        fault-free model.                                 it (specification 21.5).

   R27  The test's macro power was put at        low      The test's power is taken from the     sign-off's power and drop on
        twice the workload's. By the energy per           energy per access, and its drop is     the test's bench run and
        access the eight banks draw about 100             measured on the test's own activity    window with the per-macro
        mW in the test, and sign-off's power              with 2.65 mW a macro added; every      addition, within 3%
        counts about a third of the workload's            release's undercount is stated
        access energy.                                    (specification 21.7).

   R28  A_BIST_BM stayed tied low, so no BIST    low      A_BIST_BM is tied high, as A_BM is     the bench's passing test on
        write lands and every bank fails the              (specification 21.3).                  the patched RTL and on both
        passing test.                                                                            netlists

   R29  Releases 1.1 to 2.1 publish that a frame low      The change is stated in the            the bench's ring run reads
        to an address above 4 passes unchanged;           interface's register and speed-grade   and writes address 5 and
        a write of 0001h to address 5 now                 sections and in the integration notes  sees 6 to 15 pass; the
        starts a 164 us test that overwrites the          (interface 5.1, 5.2 and 8,             document check
        buffer and blocks the next START.                 integration 13.1).
   ==== ======================================== ======== ====================================== ============================

For R1 to R17 the covering test or run was run on the layout of the hold
ECO, with the results below. Sign-off checks are those of the whole sign-off
run 008; the unit test and the floorplan check were run on their own. R18 to
R21 belong to the 125 MHz grade, and their runs are those of its layout and
of the release run 017. R22 to R24 belong to release 2.1, whose layout was
made in run 020 and signed off in run 021. R25 to R29 belong to release 2.2,
whose logic, bench and layout were checked in run 023 and signed off in run
024.

.. table:: Results of the covering tests and runs

   ==== ================================================ ========================
   Id   Test or run                                      Result
   ==== ================================================ ========================
   R1   bench runs workload and underrun                 pass (run 008, bench)
   R2   bench run underrun                               pass (run 008, bench)
   R3   bench run softreset                              pass (run 008, bench)
   R4   bench runs skid and ring                         pass (run 008, bench)
   R5   tests/unit_trk_enc_tb.sv, encoders 0 and 7       pass, 6 of 6 runs
   R6   electrical items at every corner                 pass (run 008)
   R7   output hold in func at slow and fast             pass, +0.397 ns or more
                                                         (run 008)
   R8   floorplan check, macro positions                 pass (CI, run 008
                                                         layout)
   R9   bench runs workload and gaps                     pass, 11,520 cycles, no
                                                         underrun (run 008)
   R10  read-path table, floorplan check                 pass, every leg met
                                                         (run 008)
   R11  first synthesis cell count                       25,892 cells, ties and
                                                         buffers apart (run 001)
   R12  bench run runlength                              pass (run 008, bench)
   R13  bench run late                                   pass (run 008, bench)
   R14  bench run ring                                   pass (run 008, bench);
                                                         the 100 kHz limit is
                                                         stated, not tested
   R15  scan shift simulation, all 16 chains             pass (run 008 layout)
   R16  bench run resets from random starts, unit test   pass (run 008, bench;
        in four states                                   unit test 6 of 6)
   R17  bench runs softreset and ring                    pass (run 008, bench)
   R18  floorplan check and scan shift simulation on     pass: 16 chains of 505 or
        the grade's layouts                              506 flops, none outside
                                                         (CI on the placement, run
                                                         017 on the routed layout)
   R19  the grade's bench from the patched copy, ring    pass: RTL at 8.0 ns (run
        run with MASK, on the RTL and the netlists       012), gate-level 24 of 24
                                                         on the synthesized and
                                                         routed netlists (run 017)
   R20  shift and capture hold at slow and fast, scan    pass: hold +0.378 ns at
        shift simulation, on the grade's routed layout   slow, +0.139 ns at fast;
                                                         16 chains shifted (run
                                                         017)
   R21  design and bench checks with the grade's design  pass, ring_clk at 40.3 ns;
        file at 8.0 ns and release 1.0's at 10 ns        figures at 10 ns unchanged
                                                         (run 012)
   R22  bench on the gated RTL at 8.0 ns, and on the     pass: workload bit-exact
        gated netlists; sign-off's equivalence           (run 020); gatesim 24 of
                                                         24, equiv and rtl proved
                                                         (run 021)
   R23  the check after the tree, and on the released    pass on 8 banks; fails on
        step; equivalence; clock gating setup and hold   all 8 with the released
        at slow and fast                                 step (run 020); equiv,
                                                         rtl and slack pass (run
                                                         021); gates +1.870 ns
                                                         setup, +0.194 ns hold
   R24  sign-off's power of the gated layout against     116.96 against 128.56 mW
        release 2.0's at the same activity               (runs 020, 021 and 018)
   R25  bench runs softreset and rst_n on the patched    pass at 8.0 ns, each
        RTL and both netlists                            reset followed by a BIST
                                                         read (run 023, bench 17
                                                         of 17, gatesim 24 of 24)
   R26  sign-off's mutants on the copy; the unit test    26/30 and 18/20 (run
        with faulty arrays; proofs of the survivors      023); 96 fault cases,
                                                         broken copies caught;
                                                         survivors proved or
                                                         caught (specification
                                                         21.5.1)
   R27  sign-off's power and drop on the test's run      143.70 mW, drop 6.80 mV,
        and window with 2.65 mW a macro added            0.57% (run 023)
   R28  the bench's passing test on the RTL and both     FAIL 0, BANKFAIL 00h
        netlists                                         (run 023, bench and
                                                         gatesim)
   R29  bench run ring on addresses 5 to 15; document    pass (run 023); document
        check                                            check pass
   ==== ================================================ ========================
