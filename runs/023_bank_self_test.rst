.. ===========================================================================
.. 023_bank_self_test.rst : release 2.2, self-test RTL, bench and layout
.. ===========================================================================

==============================================================
Run 023: bank self-test, verified and laid out (release 2.2)
==============================================================

This run built release 2.2's copy (release 2.1 with ``bist/mbist.patch`` and
``bist/bench.patch``), checked the test logic with sign-off's bench, coverage
and mutants and with the project's unit test, laid it out at 8.0 ns, and ran
every sign-off check on the layout, each group with its own output folder,
so that no whole run was made. The layout was built from the working tree of
commits a1b35a0 to bcbe490, and the final DEF (b098572b) is the one that
``make signoff`` rebuilt in run 024.

1. Synthesis
============

Synthesis gives 25,884 cells against release 2.1's 24,723 in its own report
(25,856 against 24,695 by sign-off's count), 1,161 more against the plan's
estimate of about 1,500. The registers grow from 8,092 to 8,334: 21 in each
bank engine, 53 in the sequencer and 21 in the ring's additions.

2. First placement
==================

The first floorplan put only the engines' registers in their banks' channel
strips, 166 cells a channel, and the compare with the rest of the central
column's cells, since synthesis names no combinational cell after its
module. The 64 exclusive-ORs of each bank would then have been placed up to
1 mm from the read-data registers they read. The floorplan now claims, for
each channel, the input cone of the engine's registers and the gate ahead
of each macro's A_BIST_EN, but only where a channel holds engine registers,
so the released layouts do not change. Each channel then holds 254 cells,
and the central column 11,063.

The test's paths at that placement, slow corner with ideal clocks and
estimated wires, are listed below (specification, section 21.6).

.. code-block:: text

   sequencer to engine registers   u_mbist_seq.address[6] -> g_mbist[0].u_engine.macro_address[6]
                                   3.36 ns, slack +3.79 ns (banks 2 and 3: 1.88 to 1.92 ns)
   engine to BIST pins             g_mbist[6].u_engine.macro_wenable -> u_bank_6.u_sram/A_BIST_WEN
                                   0.56 ns, slack +6.54 ns; A_BIST_DIN 1.82 ns, +6.65 ns
   read data to fail flag          g_bank[6].read_data_q[60] -> g_mbist[6].u_engine.fail
                                   2.98 ns, slack +4.33 ns
   engine read enable              -> g_bank[6].read_load_enable, 1.75 ns, slack +5.47 ns

The longest broadcast passes two unsized inv_1 repeaters of 1.24 to 1.26 ns
each, which placement repair leaves at this slack, and the compare gathers
its 64 bits along the 780 um macro edge. Neither needs a change.

3. Layout
=========

.. code-block:: text

   Stitch: 16 chains of 520 to 521 flops, 236 lockups
   Stitch: 79 clock branches
   READ GATE PASS  (8 banks, 64 read-data registers behind each bank's gate)
   scene      setup WNS  setup TNS  hold WNS   hold TNS
   func_slow      0.421      0.000     0.357      0.000
   func_fast      1.713      0.000     0.142      0.000
   overflow edges                  2
   router violations               0
   cells                       38595
   cell area                  873331 um2
   utilization                  56.8 %

4. Sign-off checks
==================

Every check but DRC was run on the layout in groups: design, bench,
coverage and mutants on the copy, gatesim, and the layout checks. The
figures are those of sign-off's reports.

.. code-block:: text

   PASS  design, size, structure, placement, antenna, grid, parasitics, equiv,
         electrical, slack, corners, macros, rtl, constrained, clocks, sdc,
         exceptions, frozen, power, ir, lvs
   FAIL  crossings    14 of 15 items passed
         fail unlisted/func: 8 crossings with no [[crossing]] entry:
         u_core.g_mbist[7].u_engine.fail (core_clk) to u_core.u_ring.bist_fail (ring_clk)
   FAIL  routing      4 of 5 items passed (top_layer, the tool row)
   PASS  coverage     3 of 3 items passed, 47 s
   PASS  bench        17 of 17 items passed, 49 s
   PASS  mutants      2 of 2 items passed, 214 s
   PASS  gatesim      24 of 24 items passed, 467 s
   figures: synth_cells=25856 power_mw=117.81 setup_slack_ns=0.36337
            hold_slack_ns=0.13051 ir_drop_mv=4.227 utilisation_pct=56.77
            lines_percent=99.71 branches_percent=99.25
            mutants_percent=86.67 control_mutants_percent=90.0
            bench_bist_start_ns=1750316 bench_bist_end_ns=1914336

The crossing entry of the bank fail flags named BANKFAIL only, and FAIL, the
OR of the same flags, is taken on the same synchronized report. The entry
now lists both. The draw's survivors are 13 (one compare bit held at 0 in
bank 5), 16 (the report synchronizer's first stage inverted), 23, 27, 104
(the same changes as release 1.1's survivors 20, 22 and 100) and 109 (bank
0's read enable stuck on), 26/30 and 18/20 against the bar of 26/30 and
14/20.

5. Unit test
============

``make bist-unit-tests`` passed 126 checks: the 40 fault cases of
specification section 21.5 in Verilator from zero, from random registers
and in the project's simulator, and the six broken copies, each caught by
the cases listed there. The test took 20,493 core cycles from the edge that
takes START to the end-of-test report, with 20,480 operations a bank.

6. DRC and the self-test's power
================================

DRC ran on its own on the same layout and passed, with the seal ring, fill
and slits.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3630 s
         note: not counted: 833 markers inside black boxes, where a bond pad
         meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)

``make bist-test-power`` ran power and drop with
``signoff/mallee_dsf_125_bist_test.toml``: the softreset run's passing test
as the window, and 2.65 mW added to each macro (specification, section
21.7.4).

.. code-block:: text

   PASS  power        5 of 5 items passed, 737 s
         note: activity is counted from 1.75032e+06 to 1.91434e+06 ns of the run's 3.27614e+06
   PASS  ir           2 of 2 items passed, 879 s
   drop/VDD 0.5335 % (at most 3), 6.4 mV at u_core.u_bank_2.u_sram (927.92, 1577.11)
   drop/VSS 0.56633 % (at most 3), 6.8 mV at clkbuf_leaf_2__020_ (1338, 1186.53)
   figures: power_mw=143.70 macro_power_mw=109.81 pad_power_mw=15.91

Sign-off charges each macro 11.08 mW in the window, and the 2.65 mW setting
brings the eight to 109.81 mW. ``checks/macro_power.py`` recomputes the
macros' charge from the window's duties within 1.73 nW a macro, which its
1 nW limit, set for the workload's figures of about 1.6 mW a macro, does
not take: at 11 mW a macro the single-precision step of sign-off's figures
is about 0.93 nW. The script's own reading of the setting and of what is
left (-0.0002 mW) confirms 2.65 mW.

All groups were run with ``--only`` and their own output folders while the
layout stood unchanged, so this run holds no whole sign-off of release 2.2.
That is run 024.
