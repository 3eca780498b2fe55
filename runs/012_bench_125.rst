.. ===========================================================================
.. 012_bench_125.rst : testbench made ready for the 125 MHz grade
.. ===========================================================================

====================================================
Run 012: testbench and mutants for the 125 MHz grade
====================================================

The 125 MHz grade (specification, section 19) will be signed off with the
testbench and the fault mask patch held as they are now, so every bench
change that the grade needs was made first. The runs below were made on the
working copies of commits df08ba5 to ab85702, on RTL only and on release
1.0's netlists. No RTL, constraint, flow script or layout changed.

1. The ring clock at 8 ns
=========================

The bench set ring_clk to 4.030 core periods, so at ``+period_ns=8`` it ran
at 32.24 ns. Sign-off's bench check wants each clock of the design file
applied within 1% of its period in some run. With the grade's design file
(``design_125.json``, core_clk and in_clk at 8 ns, ring_clk at 40 ns) and
the bench as it was, run from the patched copy:

.. code-block:: text

   fail clock/ring_clk: period_ns is 40; the runs applied 32.0, 32.24 ns
   SIGNOFF FAIL mallee_dsf_125 (not signed off): 1 passed; failed: bench

ring_clk now has its own period at any core period: 40.3 ns, or 39.7 ns
where 40.3 ns lies within 0.2 ns of a whole number of core periods, so that
its phase always walks against core_clk (39.7 ns was seen chosen at 8.06,
10.075 and 13.433 ns, and 40.3 ns at 8 and 10 ns). The capture run clocks at
40 ns whatever the core period, since shift and capture stay at 25 MHz.
With ``signoff/mallee_dsf_125.toml`` from the patched copy
(``make grade-function``):

.. code-block:: text

   pass clock/core_clk: period_ns is 8; the runs applied 8.0, 40.0 ns
   pass clock/in_clk: period_ns is 8; the runs applied 7.924, 7.976, 40.0 ns
   pass clock/ring_clk: period_ns is 40; the runs applied 40.0, 40.3 ns
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 30 s

The other times in the bench were read for the shorter period. The input
bus changes 2 ns after each in_clk edge, inside the sender's window of 1.0
to 5.0 ns at either period. Reset lengths and frame times are counted in
ring_clk cycles, sweeps in core cycles, and the resets placed 2.5 ns into a
strobe cycle stay inside an 8 ns cycle. The watchdog and the wait limits are
fixed times that only grow against an 8 ns cycle. None needed a change.

2. Unchanged at 10 ns
=====================

Both benches, release 1.0's and the patched copy's, were run in Verilator
and in the simulator before and after the ring clock change (16 Verilator
runs, among them the resets run from four random starts, and 14 simulator
runs each). The NOTE, ERROR, CHECK, FIGURE and BENCH lines of all 30 logs of
each bench were compared line by line: all were equal, since 40.3 ns is
exactly what 4.03 periods of 10 ns gave. After the new checks of section 4
the verdict and the FIGURE lines of every log were compared again and were
equal. Only the check counts of the reset exit and run length groups grew.

.. table:: Workload run at 10 ns, both benches

   ============================ ============== ==============
   Line                         Before         After
   ============================ ============== ==============
   FIGURE subset_cycles         11520          11520
   FIGURE underruns             0              0
   verdict of all 30 logs       BENCH PASS     BENCH PASS
   ============================ ============== ==============

3. At 8 ns
==========

``tb/run_bench.py --period 8`` (``make bench-125``) on the final bench:

.. table:: Bench at 8 ns

   ============================ ======================= =======================
   Bench                        Runs passed             Verilator, all runs
   ============================ ======================= =======================
   release 1.0                  31 of 31                7.1 s
   patched copy (release 1.1)   31 of 31                9.4 s
   ============================ ======================= =======================

Both print ``FIGURE subset_cycles 11520`` and ``FIGURE underruns 0`` in the
workload run, and sign-off's bench check took 30 s for the twelve runs at
8 ns, inside its 40 s.

As a trial of the gate-level runs, sign-off's gatesim check was run at 8 ns
on release 1.0's synthesized netlist and on the netlist of its final routed
DEF (sha256 28367f4c...), with a scratch configuration that is
``signoff/mallee_dsf.toml`` with the grade's limits and design file:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 146 s

Every run passed on both netlists from three random starts and from all
ones, at core_clk 8.0 ns, in_clk 7.976 ns and ring_clk 40.3 ns.

4. Surviving mutants
====================

Two more draws were run on the patched copy with ``--only mutants --seed
2`` and ``--seed 3``, and sign-off's own draw on both releases. Each survivor
was read in the RTL.

.. table:: Survivors and what now catches them

   ===== ==================================== ============================= ===================================
   Draw  Mutant                               Why the bench missed it       Now
   ===== ==================================== ============================= ===================================
   2     12, u_rst_in.first_stage never reset in_stall fell one in_clk edge caught by the rst_n run: in_stall
                                              early, and the interface did  must fall at the fourth edge out of
                                              not state the edge            every reset (interface, 6.3)
   2     105, rd_sched byte_start never reset its value reaches only        proved to change no output of
                                              registers held by the same    rd_sched with a track encoder
                                              reset or unchanged by it      (tests/proof_byte_start.sv)
   3     1, seq_ctrl fill_done stuck at 0     no run sent data behind a     caught by the runlength run: half
                                              run's last set while it went  of the next run's set sent right
                                              out                           behind the third
   3     30, readout hit on bank 7 for        it only refuses fill a slot   caught by unit_bank_xbar_tb; the
         bank 3                               on an idle bank               bench still misses it
   3     106, outer_enc read_valid never      a parity read on idle banks   proved to change no output of
         reset                                after reset, which no valid   outer_enc with the crossbar
                                              flag selects                  (tests/proof_read_valid.sv)
   3     107, fetch in every period of a row  extra reads of columns 58 and caught by unit_readout_tb; the
                                              59 and of the next set's      bench still misses it
                                              first words, only shifting
                                              fill slots
   sign  110, run_start ignores run_active    the ring slave refuses START  caught by unit_readout_tb's START
                                              during a run                  pulse in mid-run
   ===== ==================================== ============================= ===================================

Sign-off's own draw keeps 20, 22, 30 and 100 alive with the reasons in
mallee-DSF specification, section 17.1. The new tests were seen to fail on a copy
with each mutant in:

.. code-block:: text

   12   ERROR 470.881 ns [reset exit] in_stall fell at in_clk edge 3 after the reset ended at 448.489 ns, not at edge 4
   1    ERROR 497455.934 ns [run length] in_stall is low after the run with the next data waiting
   30   ERROR 586.0 ns: bank 7 enables 101, expected 000
   107  ERROR 128035.0 ns: request of bank 2 address 007, row 0 column 58, outside the set
   110  ERROR 216995.0 ns: row 0 of set 2 requested for track 0

For 12 and 1 the lines are from the mutant runs of sign-off's check. For 30,
107 and 110 the mutant was written into a copy of the RTL by hand (bank 7's
compare with bit 2 of readout_bank forced to 1; fetch_valid_next set in
every READ_SEND period; run_start without its run_active term, with the
unit's assertions removed as the mutant runs remove them), and the unit test
run with ``tests/run_units.py --rtl``.

.. table:: Mutant figures

   ============================== ================ ================
   Draw                           Before           After
   ============================== ================ ================
   sign-off's, release 1.0        27/30, 18/20     27/30, 18/20
   sign-off's, patched copy       27/30, 18/20     27/30, 18/20
   seed 2, patched copy           29/30, 19/20     30/30, 19/20
   seed 3, patched copy           28/30, 18/20     29/30, 18/20
   ============================== ================ ================

Coverage stayed at 99.6% of lines and 99.5% of branches on both releases.
No recorded figure of ``runs/signoff.csv`` moved, so nothing was recorded.

5. Proofs of 105 and 106
========================

``tests/run_proofs.py`` writes a copy of the module in which the register
has lost its reset as sign-off's mutant has (it is clocked as before and
never cleared) and proves with SymbiYosys (k-induction, Yices) that the
harness's outputs never differ from the release's. Clock and reset are free
inputs and the asynchronous resets and clock-gate latches are modelled as
they are, from a start of zeros, as sign-off's own proof starts. Each
harness states the invariant that makes the induction close: where the two
copies may differ, and that the registers reading the difference are then
held or unchanged. The RTL's own assertions are taken out, as the mutant
runs take them out.

.. table:: Proofs

   ============ ============================== ===== ============ =====================
   Mutant       Harness                        Depth Result       Register stuck at 0
   ============ ============================== ===== ============ =====================
   105          rd_sched and trk_enc, all      6     proved, 2 s  counterexample found
                inputs free
   106          outer_enc and bank_xbar;       8     proved,      counterexample found
                seq_ctrl's slot counter,             6 min
                fill_valid on the same reset,
                words in the pop phase; any
                word from a bank read
   ============ ============================== ===== ============ =====================

The second harness leans on three facts of the surroundings, each read from
the RTL: seq_ctrl's slot counter is cleared by the same reset and counts
every edge, fill_ctrl's fill_valid is a register on that reset, and a word
comes only in the pop phase (fill_ctrl pops in that phase alone). A bank
read there returns any word, the same to both copies at one edge, and the
harness asserts that both copies then read one address. Sign-off still
counts 105 and 106 as survivors, since its own proof did not decide them in
its time (about a minute a mutant).

Two earlier attempts did not finish: a miter of rd_sched and one track
encoder against the mutant, given to property-directed reachability after
signal correspondence with no invariant, ran 15 minutes with a free clock
and 8 minutes with a clock that toggled every step, and was stopped.

6. What was not done
====================

The unit tests do not count in sign-off's mutant figures, which take the
chip's bench only, so 30 and 107 of seed 3 and 110 of sign-off's draw stay
survivors there. The gate-level trial ran only release 1.0's netlists; the
grade's own netlists do not exist yet.
