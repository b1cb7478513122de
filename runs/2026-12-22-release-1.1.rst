.. =============================================================================
.. 2026-12-22-release-1.1.rst    Release 1.1: both steppings under the release bars
.. =============================================================================

==================================
Run release-1.1: release 1.1
==================================

Release 1.1 is commit 5addcde. It holds the output buffers at the pins
(commit a1c2666, run record port-nets-1) and the record of run
full-pass-6, which the release bars compare with. On a clean clone of
5addcde, with ``build/`` linked to an empty folder, the run was:

.. code-block:: text

   make signoff JOBS=8 SIGNOFF_FLAGS=--release     108 minutes, exit status 0
   make handoff RUN_NAME=release-1.1                exit status 0
   make views-check                                 exit status 0
   make routed-equiv                                exit status 0

Verdicts
========

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jhd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN_SHIFT PASS
   CHECK_CELLS PASS
   PASS port_nets: 273 output nets within the bound (span 8 um, routed wire 12 um); 273 routed
   FOUR_STATE PASS
   ECO ports: 0 output nets buffered
   ECO cells: 86 added, 0 start cells resized, 0 moved, 0 removed
   PASS  frozen       7 of 7 items passed, 434 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jhd_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN_SHIFT PASS
   CHECK_CELLS PASS
   PASS port_nets: 273 output nets within the bound (span 8 um, routed wire 12 um); 273 routed
   PASS signal_slew: 0 of 133788 signal nets at or over 100 ps at SS (worst net19371, 94.6 ps)
   PASS signal_slew: 0 of 133788 signal nets at or over 100 ps at FF (worst net43746, 77.6 ps)

The equivalence jobs of the late change (in ``make signoff``) and of
``make routed-equiv`` each ended with exit status 0, proving both
steppings' routed netlists equal to the RTL with ``scan_en`` at 0 and the
scan outputs left out. Both configurations pass every check that applies
under the release bars: the first stepping 29, the second 30.
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view
is compared), ``levels`` (no hardened block) and ``faults`` (no fault of
the project's own is listed) apply to neither, and ``frozen`` to the
second only. ``signoff/pending`` is empty.

The layouts are those of run full-pass-6 bit for bit: the DEF and routed
netlist of the first stepping (MD5 536eb4fb2b92... and 0622717ac3bb...) and
of the second (b3899b46b40c... and 311b60e26feb...). So every figure of
the record of run full-pass-6, and its before-and-after table against
release 1.0, holds for release 1.1.

Views read back
===============

``make handoff`` wrote both steppings' views; each ``MANIFEST.txt`` names
run release-1.1 and commit 5addcde. ``make views-check`` read them back:

.. code-block:: text

   PASS lef_pins: 431 signal and clock pins, none missing or extra
   PASS lef_south_edge: every pin shape starts at y = 0, layers M5
   PASS lef_order: 431 pins west to east in the pin order
   PASS timing_values SS: 1170 arcs within 5 ps of the layout, largest difference 0.28 ps
   PASS timing_values TT: 1170 arcs within 5 ps of the layout, largest difference 0.28 ps
   PASS timing_values FF: 1170 arcs within 5 ps of the layout, largest difference 0.28 ps
   VIEWS_CHECK PASS base: 0 failed
   (the same seven lines for the second stepping)
   VIEWS_CHECK PASS eco: 0 failed

Before and after, per output group, corner and stepping (release 1.0 from
run record views-2, whose layouts are release 1.0's):

.. table:: Clock-to-output, worst of each group: view, layout, largest difference (ps)

   ==========  ============  ============  ====================  ====================  ====================
   Stepping    Group         Run           SS                    TT                    FF
   ==========  ============  ============  ====================  ====================  ====================
   first       ingress_out   release-1     603.1, 606.3, 3.20    437.0, 439.9, 2.95    343.3, 346.3, 2.98
   first       ingress_out   release-1.1   627.8, 628.0, 0.25    454.6, 454.8, 0.25    357.2, 357.5, 0.26
   first       egress_out    release-1     905.6, 907.2, 5.80    647.9, 649.6, 6.06    511.2, 512.8, 6.22
   first       egress_out    release-1.1   915.3, 915.5, 0.28    665.4, 665.7, 0.28    530.6, 530.9, 0.28
   first       scan_out      release-1     610.5, 611.2, 1.29    436.8, 437.5, 1.16    340.1, 340.9, 1.06
   first       scan_out      release-1.1   633.1, 633.3, 0.25    452.1, 452.3, 0.25    351.3, 351.6, 0.25
   second      ingress_out   release-1     603.1, 606.3, 3.20    437.0, 439.9, 2.95    343.3, 346.3, 2.98
   second      ingress_out   release-1.1   627.8, 628.0, 0.25    454.6, 454.8, 0.25    357.2, 357.5, 0.26
   second      egress_out    release-1     932.8, 934.2, 5.80    666.0, 667.2, 6.04    516.7, 518.5, 6.21
   second      egress_out    release-1.1   915.2, 915.5, 0.28    665.4, 665.7, 0.28    530.6, 530.9, 0.28
   second      scan_out      release-1     610.5, 611.2, 1.29    436.8, 437.5, 1.16    340.1, 340.9, 1.06
   second      scan_out      release-1.1   633.1, 633.3, 0.25    452.1, 452.3, 0.25    351.3, 351.6, 0.25
   ==========  ============  ============  ====================  ====================  ====================

The worst view-against-layout difference went from 6.22 ps (first
stepping) and 6.21 ps (second) to 0.28 ps in both. The clock-to-output in
the layout grew by the pin buffer, by 8 to 22 ps, and the egress outputs keep
79.5 ps of setup slack at SS (run record full-pass-6). The inputs' setup
and hold figures agree within 0.01 ps, as before; the hold figures per
group, corner and stepping are in the integration notes (section 3.1).

Not checked
===========

As in release 1.0: the views' clock-tree latency arcs and pin
capacitances, the copied GDS, database and netlist, and the shift-mode
constraints (written, not read back). DRC is sampled and LVS extracts no
device (integration notes, section 9).
