.. =============================================================================
.. 2026-12-22-views-1.rst    Hand-off views of both steppings, read back
.. =============================================================================

=================================================
Run views-1: hand-off views of both steppings
=================================================

``make handoff RUN_NAME=views-1`` wrote the views of both steppings (8 min
45 s), and ``make views-check`` read them back and compared them with the
routed layouts (12 min). Both ran on the working tree of commit 7a9368f
with this run's changes to the hand-off section of the Makefile,
``flow/write_views.tcl`` and the new scripts ``views_check.py``,
``views_block.tcl``, ``views_readback.tcl`` and ``handoff_manifest.py``,
so each ``MANIFEST.txt`` names commit ``7a9368f+changes``. The check
fails on both steppings: every port, pin position and setup and hold
figure agrees with the layout, but 8 to 20 clock-to-output arcs of the
egress data differ by more than the 5 ps tolerance, by up to 7.4 ps.

1. Layout
=========

The views come from the layouts in ``build/flow``. The first stepping's
routed DEF there is dated 21 December 16:11 UTC, the time of run
full-pass-2 (commit 1e2d79f), and the second's 19:33 UTC, the time of run
eco-full-1. The sign-off parasitics in ``build/signoff`` were extracted at
16:12 and 19:35. Neither was rebuilt by run full-pass-3, which built its
own copy from a clean clone of commit 49d314a and is recorded in commit
689cf83. Both DEFs are byte for byte those of run full-pass-3, and the
parasitics differ from that run's only in their date line, so the views
are those of the full-pass-3 layouts.

2. Output loads in the timing views
===================================

The first read-back, on the first stepping's views that ``make handoff``
of commit 5a3c7a6 had written (20:35 to 20:55 UTC), found every
clock-to-output arc too long, by 0.8 to 14.1 ps, and 279 of 546 arcs over
5 ps at SS. The views' constraints kept the 4 fF
output load. The Liberty writer takes port loads out before it times, but
in a session that has already timed the outputs with 4 fF the reduced
parasitics keep that load: setting the load of ``m_axis_tlast`` to 0 or
2 fF afterwards left its arrival at 549.7 ps, the 4 fF figure. The view
then counted the block's own 4 fF and the load that the top puts on the
pin.

The timing views now come from constraints without ``set_load`` as well as
without ``set_driving_cell``, since the top level loads the pins itself.
The figures below are the largest difference between a view and the
layout over all arcs of the first stepping.

.. table:: Clock-to-output of the first stepping, view less layout (ps)

   ======  ============================  ============================
   Corner  4 fF kept (commit 5a3c7a6)    loads left out (views-1)
   ======  ============================  ============================
   SS      +1.3 to +14.1, 279 over 5 ps  -6.8 to -0.5, 10 over 5 ps
   TT      +1.0 to +8.9, 186 over 5 ps   -7.2 to -0.5, 14 over 5 ps
   FF      +0.8 to +6.0, 104 over 5 ps   -7.4 to -0.5, 20 over 5 ps
   ======  ============================  ============================

The remaining arcs over 5 ps drive long port nets, whose output pins carry
8.6 to 15.4 fF in the view (``m_axis_tdata`` bits 39, 63, 74, 83, 89, 90,
92, 109, 114 and 128). A view grows with load along its port driver's own
curve, while at the end of a long net the load also meets the wire's
resistance. For ``m_axis_tdata[39]`` at SS the layout's arrival rises by
10.7 ps from no load (759.1 ps, as the Liberty writer timed it) to 4 fF
(769.9 ps), and the view's by 4.6 ps. The views are therefore up to 7.4 ps
optimistic on these outputs, and the check fails on them. The second
stepping has 8, 10 and 16 such arcs at SS, TT and FF, against 10, 14 and
20 in the first. The setup and hold figures do not depend on the load and
agree within 0.01 ps.

3. Figures compared
===================

A Liberty setup value is the time before the clock edge at ``clk`` by
which data must be stable at the pin. In the layout it is the data delay
from the port to the register that it reaches, less that register's clock
delay from ``clk``, plus the register's library setup. The hold value is
the clock delay less the data delay plus the library hold. Each is taken
for a rising and a falling input, as the largest over the registers that
the port reaches. A clock-to-output value is the arrival at the port after
the clock edge at ``clk``, the longest for each output edge, and the
layout gives it with the 4 fF load of the constraints. The layout session
reads the routed DEF, the stepping's sign-off parasitics of the corner
(``build/signoff/jhd_slice/parasitics`` for the first stepping,
``build/signoff/jhd_slice_eco/parasitics`` for the second) and the
stepping's constraints without the input drivers, in function mode. These
are the views' constraints with the 4 fF output load kept, so that each
output is compared at the load that the integration notes give. The
view session reads the abstract and the Liberty view alone, and times a
wrapper that holds one instance of the block with a propagated clock,
inputs at the clock edge and 4 fF on each output.

The figures are nominal, because the Liberty writer takes the derates out
before it times. The view of the first stepping gives -161.26 ps setup
for a falling ``s_axis_tdata[5]`` at SS, as does the layout without
derates, while with the constraints' derates the layout gives -136.9 ps.
A timer at the top applies its own derates to the view's arcs.

The tolerance is 5 ps on every arc of every port. The tables below give,
per port group, the worst view figure and the worst layout figure in ps
and the largest difference between the two on one arc. ``scan_en`` has
no arc in function mode, in the views or in the layout.

.. table:: First stepping

   =============  ===============  =======  =======  =======  =======  =======  =======  ===============
   Port group     Figure           SS                TT                FF                Largest diff
                                   view     layout   view     layout   view     layout   SS / TT / FF
   =============  ===============  =======  =======  =======  =======  =======  =======  ===============
   ingress in     setup             -128.5   -128.5   -119.3   -119.3   -107.9   -107.9  0.0 / 0.0 / 0.0
   ingress in     hold               241.8    241.8    194.3    194.3    168.5    168.5  0.0 / 0.0 / 0.0
   m_axis_tready  setup              133.4    133.4     53.8     53.8     14.7     14.7  0.0 / 0.0 / 0.0
   m_axis_tready  hold               186.9    186.9    160.8    160.8    146.9    146.9  0.0 / 0.0 / 0.0
   rst_n          setup             -143.5   -143.5   -128.6   -128.6   -115.8   -115.8  0.0 / 0.0 / 0.0
   rst_n          hold               200.5    200.5    167.1    167.1    148.8    148.8  0.0 / 0.0 / 0.0
   scan_in        setup             -158.9   -158.9   -137.1   -137.1   -122.9   -122.9  0.0 / 0.0 / 0.0
   scan_in        hold               244.2    244.2    192.6    192.6    163.3    163.3  0.0 / 0.0 / 0.0
   ingress out    clock to output    672.7    675.9    481.7    484.7    374.7    377.7  3.2 / 3.0 / 3.0
   egress out     clock to output    866.3    869.5    672.4    676.7    565.0    569.4  6.8 / 7.2 / 7.4
   scan_out       clock to output    502.7    504.4    363.5    365.1    285.0    286.5  2.0 / 1.7 / 1.6
   =============  ===============  =======  =======  =======  =======  =======  =======  ===============

.. table:: Second stepping

   =============  ===============  =======  =======  =======  =======  =======  =======  ===============
   Port group     Figure           SS                TT                FF                Largest diff
                                   view     layout   view     layout   view     layout   SS / TT / FF
   =============  ===============  =======  =======  =======  =======  =======  =======  ===============
   ingress in     setup             -128.5   -128.5   -119.3   -119.3   -107.9   -107.9  0.0 / 0.0 / 0.0
   ingress in     hold               241.8    241.8    194.3    194.3    168.5    168.5  0.0 / 0.0 / 0.0
   m_axis_tready  setup              128.9    128.9     47.3     47.3      9.6      9.6  0.0 / 0.0 / 0.0
   m_axis_tready  hold               187.0    187.0    160.8    160.8    147.0    147.0  0.0 / 0.0 / 0.0
   rst_n          setup             -143.5   -143.5   -128.6   -128.6   -115.8   -115.8  0.0 / 0.0 / 0.0
   rst_n          hold               200.5    200.5    167.1    167.1    148.8    148.8  0.0 / 0.0 / 0.0
   scan_in        setup             -158.9   -158.9   -137.1   -137.1   -122.9   -122.9  0.0 / 0.0 / 0.0
   scan_in        hold               244.2    244.2    192.6    192.6    163.3    163.3  0.0 / 0.0 / 0.0
   ingress out    clock to output    672.7    675.9    481.7    484.7    374.7    377.7  3.2 / 3.0 / 3.0
   egress out     clock to output    879.5    881.1    672.4    676.7    565.0    569.4  6.8 / 7.2 / 7.4
   scan_out       clock to output    502.7    504.4    363.5    365.1    285.0    286.5  2.0 / 1.7 / 1.6
   =============  ===============  =======  =======  =======  =======  =======  =======  ===============

The ingress inputs are ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``
and ``s_axis_tvalid`` (146 ports), the ingress outputs ``s_axis_tready``
and ``s_axis_room`` (3), and the egress outputs ``m_axis_tdata``,
``m_axis_tuser``, ``m_axis_tlast`` and ``m_axis_tvalid`` (262). The
abstract and the ports passed in both steppings:

.. code-block:: text

   PASS pin_order: 431 ports, as the layout has them
   PASS lef_size: 409.104 x 164.700 um, as the die
   PASS lef_pins: 431 signal and clock pins, none missing or extra
   PASS lef_direction: direction and use of every pin as in the layout
   PASS lef_south_edge: every pin shape starts at y = 0, layers M5
   PASS lef_order: 431 pins west to east in the pin order
   PASS liberty_ports SS: 431 ports with the layout's directions
   FAIL timing_values SS: 10 arcs differ by more than 5 ps
   FAIL timing_values TT: 14 arcs differ by more than 5 ps
   FAIL timing_values FF: 20 arcs differ by more than 5 ps
   VIEWS_CHECK FAIL base: 3 failed
   FAIL timing_values SS: 8 arcs differ by more than 5 ps
   FAIL timing_values TT: 10 arcs differ by more than 5 ps
   FAIL timing_values FF: 16 arcs differ by more than 5 ps
   VIEWS_CHECK FAIL eco: 3 failed

4. Derates
==========

With the constraints' derates (5% on cells and nets, 10% on the memories'
own delays) the layout's figures are larger than the views' by the amounts
below, in ps, for the first stepping. The second stepping's differ by at
most 1.8 ps from these. A top level that derates the views' arcs by 5%
recovers most of the clock-to-output difference, but setup and hold
values are checks, which a cell derate does not scale.

.. table:: Layout with derates less the view, first stepping (ps)

   =============  ===============  =====  =====  =====
   Port group     Figure           SS     TT     FF
   =============  ===============  =====  =====  =====
   ingress in     setup            26.4   18.5   14.7
   ingress in     hold             23.1   17.1   13.6
   m_axis_tready  setup            40.0   28.8   22.7
   m_axis_tready  hold             28.6   21.4   17.2
   rst_n          setup            24.5   17.9   14.1
   rst_n          hold             25.0   18.2   14.4
   scan_in        setup            24.8   17.9   13.7
   scan_in        hold             22.1   16.9   13.4
   ingress out    clock to output  33.8   24.2   18.9
   egress out     clock to output  43.5   33.8   28.5
   scan_out       clock to output  25.2   18.2   14.4
   =============  ===============  =====  =====  =====

5. Memories
===========

No port's path in the views starts or ends at a memory pin, so no view
figure rests on the memories' typical model and none is marked as an
estimate. One register stage in, three groups meet the memories: the
egress data registers behind all 256 ``m_axis_tdata`` bits are loaded from
a memory, the registers behind ``m_axis_tready`` drive 16
memory input pins, and the first flops of scan chains 5 and 6 drive 5
memory input pins each. Those paths lie inside the block and are timed by
the sign-off with the typical model under its 10% derate, so they are
estimates there.

6. Seen failing
===============

The check was run on three bad inputs, built outside the repository from
the first stepping's views, at SS only.

.. table:: Bad inputs

   ==========================================  ==================================================
   Bad input                                   Result
   ==========================================  ==================================================
   abstract with the shapes of                 ``FAIL lef_order``: position 23 from the west
   ``s_axis_tdata[3]`` and ``[4]`` swapped     holds ``s_axis_tdata[4]``, the pin order
                                               gives ``s_axis_tdata[3]``
   Liberty view with the rising setup of       ``m_axis_tready setup rise``: view 127.7,
   ``m_axis_tready`` raised by 12 ps           layout 115.7 ps, 11 arcs over 5 ps against 10
   Liberty view cut in half                    ``FAIL session readback_SS.log: exit 1``, syntax
                                               error at line 4408, ``VIEWS_CHECK FAIL base``
   hand-off folder without                     ``FAIL manifest: jhd_slice_shift.sdc missing``,
   ``jhd_slice_shift.sdc``, with a stray       ``FAIL manifest: stray.log not expected``
   file (``handoff_manifest.py``)
   ==========================================  ==================================================

7. Not checked and open
=======================

- The 8 to 20 egress clock-to-output arcs above stay failed, and the
  tolerance stays at 5 ps. The ways out are buffers on those port nets in
  the layout, a margin of 8 ps on those outputs at the spine, or views
  with the 4 fF load again, which are up to 14.1 ps pessimistic instead.
- The views carry one clock-to-output per edge, which a timer also takes
  for hold at the spine. The layout's shortest clock-to-output lies up to
  56.5 ps (SS) and 32.5 ps (FF) below the view's value, because the
  shortest paths take the smaller minimum pin capacitances of the
  library (seen in the paths of ``m_axis_tdata[62]``). The spine's hold
  on the egress data is therefore optimistic by up to that much.
- The views do not carry the derates (section 4). The integration notes
  say that the memories in the views are derated by 10%, and no view arc
  meets a memory.
- ``VDD`` and ``VSS`` are plain input pins in the Liberty views, not
  supply pins.
- The clock pin's insertion delay arcs (``min_clock_tree_path`` and
  ``max_clock_tree_path``) and the pin capacitances were not compared.
- The resolved constraints of both modes were read once, by hand, on the
  hand-off netlists at TT (func of the first stepping, shift of the
  second), with no warning beyond the kit's own Liberty warnings. They are
  resolved at TT, so their reference pin is the register nearest the mean
  arrival at TT. ``views-check`` does not read them.
- The routed database, GDS and netlist were copied, not read back. The
  hand-off DEF and parasitics were compared byte for byte with the layout
  and the sign-off's parasitics. OpenROAD 26Q2 cannot read the routed
  database (schema revision 0.139 against 0.129).
- The views are in function mode only, and shift mode has constraints but
  no timing view.
