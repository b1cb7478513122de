.. =============================================================================
.. 2026-12-24-outline-fix-1.rst    The fixed core on release 1.3's layouts
.. =============================================================================

==============================================
Run outline-fix-1: the fixed core
==============================================

Run full-pass-10 failed on the grade's outline check, because the
steppings' floorplan sized the core from the mended netlist's smaller area
(run record full-pass-10). Commit 6a4ec86 gives every configuration the
specification's core of 406.944 x 162.540 um as given. This run laid out
the slice and the grade from a clean clone of 6a4ec86 (``make -j 2 layout
layout-1g THREADS=4``, 4 minutes), then ran the outline check and the
sign-off's slack and electrical groups on each layout.

.. code-block:: text

   Floorplan: core taken as given, 406.944 x 162.540 um
   Floorplan: cells 14479 um2, macros 18561 um2, at 50% a core of 66081 um2
   Floorplan: core 406.944 x 162.540 um (2.50:1, 50.0% used), die 409.104 x 164.700 um
   PASS die: ( 0 0 ) ( 409104 164700 ) at 1000 per um, equal to the reference
   PASS pins: 433 pins equal to the reference in direction, layer, shape, place and orientation
   PASS pin order: 433 pins in the reference's order

The die and the pins are those of release 1.2 (first pin ``clk`` at x =
8.460 um).

.. code-block:: text

   jhd_slice     PASS  electrical   13 of 13 items passed, 322 s
                 PASS  slack        36 of 36 items passed, 324 s
                 figures: period_ns=1.111 setup_slack_ns=0.070761 hold_slack_ns=0.01117
   jhd_slice_1g  PASS  electrical   13 of 13 items passed, 344 s
                 PASS  slack        36 of 36 items passed, 346 s
                 figures: period_ns=1 setup_slack_ns=0.029474 hold_slack_ns=0.009742

The slice's setup at SS is +70.8 ps and its hold at FF +11.2 ps, against
+57.2 and +10.8 ps on the narrower die of run full-pass-10; global routing
left an overflow of 65 (42 in run full-pass-10). The grade already took
this core in run full-pass-10, and its slack figures are the same to the
picosecond.

These are the sign-off's slack and electrical groups alone, not a
sign-off. The whole ``make signoff`` of the release commit, with the late
change, is still to be made.
