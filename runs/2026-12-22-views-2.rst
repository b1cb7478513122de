.. =============================================================================
.. 2026-12-22-views-2.rst    Hand-off views of run full-pass-5, read back
.. =============================================================================

=================================================
Run views-2: hand-off views of run full-pass-5
=================================================

After run full-pass-5, the views of both steppings were written by the
hand-off target of the Makefile (``handoff-views`` for each stepping,
``RUN_NAME=full-pass-5``) and read back by ``scripts/views_check.py``,
the script of ``make views-check``, in the same checkout of commit
a678b5f. That checkout holds the figures that the run recorded in
``runs/signoff.csv``, so each ``MANIFEST.txt`` names commit
``a678b5f+changes``. The method and the figures compared are those of run
record views-1.

The check fails on both steppings, as in run views-1, and on the same
cause. Every pin, its edge, layer and order, and every setup and hold
figure of the views agree with the layout. The clock-to-output arcs of
some egress outputs with long port nets are shorter in the views than in
the layout by more than the 5 ps tolerance, by up to 6.2 ps.

.. code-block:: text

   PASS lef_pins: 431 signal and clock pins, none missing or extra
   PASS lef_south_edge: every pin shape starts at y = 0, layers M5
   PASS lef_order: 431 pins west to east in the pin order
   FAIL timing_values SS: 8 arcs differ by more than 5 ps
   FAIL timing_values TT: 18 arcs differ by more than 5 ps
   FAIL timing_values FF: 22 arcs differ by more than 5 ps
   VIEWS_CHECK FAIL base: 3 failed
   FAIL timing_values SS: 9 arcs differ by more than 5 ps
   FAIL timing_values TT: 17 arcs differ by more than 5 ps
   FAIL timing_values FF: 20 arcs differ by more than 5 ps
   VIEWS_CHECK FAIL eco: 3 failed

The table gives, for each output group of the first stepping, the worst
clock-to-output in the view and in the layout and the largest difference
over all arcs of the group. Inputs are not listed, since their setup and
hold figures agree within 0.01 ps at every corner.

.. table:: Clock-to-output, first stepping (ps; view, layout, largest difference)

   ================  =======================  =======================  =======================
   Output group      SS                       TT                       FF
   ================  =======================  =======================  =======================
   ingress outputs   603.1, 606.3, 3.20       437.0, 439.9, 2.95       343.3, 346.3, 2.98
   egress outputs    905.6, 907.2, 5.80       647.9, 649.6, 6.06       511.2, 512.8, 6.22
   ``scan_out``      610.5, 611.2, 1.29       436.8, 437.5, 1.16       340.1, 340.9, 1.06
   ================  =======================  =======================  =======================

The second stepping gives the same figures for the ingress outputs and
``scan_out``. Its egress outputs are later by the ECO's port buffers.

.. table:: Clock-to-output of the egress outputs, second stepping (ps; view, layout, largest difference)

   ================  =======================  =======================  =======================
   Output group      SS                       TT                       FF
   ================  =======================  =======================  =======================
   egress outputs    932.8, 934.2, 5.80       666.0, 667.2, 6.04       516.7, 518.5, 6.21
   ================  =======================  =======================  =======================

No arc of a view starts or ends at a memory pin. The egress data outputs
come from registers that a memory loads, and ``m_axis_tready`` reaches
memory inputs one register in, so those internal paths are estimates in
the sign-off, but not the views' arcs.

The failure stays listed. Its cause is the one that run views-1 found: a
view grows with the top's load along its port driver's own curve, while
at the end of a long port net the load also meets the wire's resistance.
Buffering those nets further, or a margin of 7 ps on the egress outputs
at the spine, would close it; neither was done.

Not checked
===========

The clock tree's latency arcs, the pin capacitances of the views, the
GDS, database and netlist (copied only) and the shift-mode constraints
(written, not read back) were not compared.
