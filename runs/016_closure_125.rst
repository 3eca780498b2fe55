.. ===========================================================================
.. 016_closure_125.rst : closure steps of the 125 MHz grade
.. ===========================================================================

===========================================
Run 016: closure steps of the 125 MHz grade
===========================================

The misses of run 015 and two that the first fixes showed were closed on
scratch copies of the grade, each judged by sign-off's checks of structure,
placement, crossings, electrical, slack and clocks (``--only``, about 80 s)
before the next whole run. Each step is a commit.

.. table:: Closure steps

   ======== ================================ ====================================== ===================
   Commit   Miss                             Fix                                    Result
   ======== ================================ ====================================== ===================
   28ad2c4  chains of 470 to 540 flops       each bank leaves the scan pool and     505 to 506 flops
                                             joins the band of its mean height,
                                             which takes 64 fewer other registers
   28ad2c4  synchronizer first stage into a  a first stage that ends its branch's   crossings 12 of 12
            lockup (crossings)               run moves to the run's head, and no
                                             bank goes in behind one
   28ad2c4  clock fanout of 9 on             the delayed and track branches tap a   electrical 28 of 28
            clkbuf_9_2__f__020_              net with room under the limit of 8
   21d901c  no tap with room for the track   taps searched up the tree, candidates  the flow ends
            branch (a rebuilt layout)        read before empty buffers are removed
   21d901c  reset chain of 47 buffers,       planned trees of buf_4, buf_8 and      chain 22, recovery
            recovery +0.72 ns                buf_16, left to repair                 +2.045 ns, no
                                                                                    overflow
   ======== ================================ ====================================== ===================

The fanout miss appeared once the bank segments changed the placement: the
read branch of bank 0 took the ninth load of the net that fed its A_CLK
leaf. The reset chain grew at each repair step (21 buffers at placement, 37
after the tree, 47 after routing), because repair could not size the
planned buf_2 and buf_4 buffers, which were kept from it, and strung slew
repeaters along their long wires instead.

At commit 21d901c sign-off's quick checks passed on the rebuilt layout:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 10 s
   PASS  placement    3 of 3 items passed, 15 s
   PASS  crossings    12 of 12 items passed, 16 s
   PASS  electrical   28 of 28 items passed, 46 s
   PASS  slack        63 of 63 items passed, 46 s
   PASS  clocks       21 of 21 items passed, 83 s
   figures: ... setup_slack_ns=0.32619 hold_slack_ns=0.13947

Release 1.0 was rebuilt from scratch checkouts of commits acb2020 and
21d901c, and in run 017 from a clone of 7b254e1, and reached its final DEF
28367f4c each time.
The grade's layout of 21d901c is the one of runs 014 and 017 (final DEF
7f2e40fb).
