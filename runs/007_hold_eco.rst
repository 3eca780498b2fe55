.. ===========================================================================
.. 007_hold_eco.rst : hold repair on the routed layout, noise buffering trial
.. ===========================================================================

==================================================
Run 007: hold repair on the routed layout
==================================================

Run 006 signed off hold at the fast corner with only +0.039 ns. Its 20 worst
hold ends at fast were the same in func, shift and capture: 19 were SRAM data
and enable pins (A_DIN, A_MEN) fed by the crossbar's request registers, and
one a scan input of the fill controller. The lines below are from run 006's
fast-corner timing.

.. code-block:: text

   hold  0.039116  u_core.u_bank_1.u_sram/A_DIN[1]   from g_bank[1].request_data[1]
   hold  0.039147  u_core.u_bank_1.u_sram/A_MEN      from g_bank[1].request_menable
   hold  0.050270  u_core.u_bank_2.u_sram/A_DIN[7]   from g_bank[2].request_data[7]
   hold  0.077354  u_core.u_bank_4.u_sram/A_DIN[59]  from g_bank[4].request_data[59]
   hold  0.089595  u_core.u_fill.row[4]/SCD          from u_fill.fill_address[9]

Hold repair had run in every mode and at both corners. The route stage
repairs hold on global-route estimates, and there it had reached exactly its
margin of 0.100 ns at fast. Detailed routing and extraction then read
0.050 ns on the same ends, and sign-off's own extraction 0.039 ns, so the
cause was the difference between the estimated and the extracted wires of
these short register-to-macro paths, not a mode or scene that repair missed.
No pad or macro path was out of repair's reach.

The fix is a stage of its own after detailed routing (``flow/eco.tcl``, commit
ea6ff48). It extracts the routed wires, repairs hold to 0.13 ns, which allows
for the 0.011 ns that sign-off reads less than the flow at fast, and routes
again only the nets whose pins were added, removed or moved.

.. table:: Hold ECO on the routed layout

   ================================ ================ ================
   Item                             Before           After
   ================================ ================ ================
   hold, fast, flow extraction      +0.050 ns        +0.141 ns
   hold, fast, sign-off             +0.039 ns        +0.140 ns
   hold, slow, sign-off             +0.149 ns        +0.378 ns
   setup, slow, sign-off            +1.360 ns        +1.357 ns
   cells                            36,134           37,833
   cell area                        822,908 um2      836,614 um2
   utilization                      55.8 %           56.1 %
   nets routed again                --               3,172
   router violations, antennas      0, 0             0, 0
   ================================ ================ ================

Repair found 520 ends under 0.13 ns at fast, resized 422 cells and inserted
1,699 delay cells. After it the 20 worst hold ends at fast, again the same
in every mode, lie between +0.140 and +0.145 ns, mostly scan lockup latches
and SRAM data pins, so the margin now binds evenly. The sign-off figures
above come from ``signoff run --only slack,electrical`` on the new layout,
both of which passed.

The rebuild from the floorplan on gave a route-stage DEF identical to the
byte with that of run 006, so the difference above is the ECO's alone.

Noise buffering
===============

The router's repair also buffers nets ahead of asynchronous resets and into
the SRAMs where switching neighbours could flip them: 37 such nets were
found at placement, 90 after the clock tree and 61 at global route. A trial
layout with that buffering turned off was built through the ECO stage with
the same settings otherwise.

.. table:: Trial without noise buffering

   ================================ ================ ================
   Item                             Kept (final)     Turned off
   ================================ ================ ================
   cells after the ECO              38,155           38,582
   repair buffers, all stages       979              1,506
   hold cells, all stages           2,883            3,135
   setup, slow, flow extraction     +1.411 ns        +1.238 ns
   hold, fast, flow extraction      +0.141 ns        +0.141 ns
   ================================ ================ ================

Turning it off bought no slack and no area, and it would leave reset and
SRAM nets that a glitch can upset, which no timing check sees, so it stays
on. The cell counts of this table are every component of the ECO database,
pads, taps and ties included, so they exceed the final summary's. After
the ECO the router still names four nets whose neighbours could flip them,
among them the 5 um net from the rst_n pad to its first buffer. That net is
unchanged by the ECO, and no sign-off check judges it.
