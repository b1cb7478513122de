.. =============================================================================
.. integration.rst    Notes for placing the slice on the stream spine
.. =============================================================================

======================================
Sestriere-JHD slice: integration notes
======================================

1. The block
============

``jhd_slice`` is a flat hard block for ASAP7, clocked at 900 MHz by one
clock, ``clk``. The accelerator places sixteen of them along its stream
spine. All 431 pins lie on the long south edge, which faces the spine, in
the order that ``flow/pin_order.txt`` gives: clock, reset and scan at the
west end, then the ingress byte lanes ascending with their ``tkeep`` bits
and sideband, then the egress byte lanes ascending with their sideband.
The pins are on M5 at an even pitch. Signals use M1 to M7 only, so the top
level owns M8 and M9.

2. Timing at the boundary
=========================

The port budgets below count from the mean clock arrival at the block's
port registers, as the sign-off's port check measures them. Every output
comes straight from a flip-flop and every input but ``m_axis_tready`` goes
straight into one. ``m_axis_tready`` reaches only the load enables of the
egress registers, through a few gates, so the spine sees one register stage
on each side. That input is the slice's worst setup path at SS (run
full-pass-1).

.. table:: Port budgets in function mode

   ==========================================  ==========  =============
   Ports                                       Direction   Budget (ps)
   ==========================================  ==========  =============
   ``s_axis_tdata``, ``tkeep``, ``tlast``,     input       500 (delay)
   ``tvalid``
   ``s_axis_tready``, ``s_axis_room``          output      555 (delay)
   ``m_axis_tdata``, ``tuser``, ``tlast``,     output      445 (delay)
   ``tvalid``
   ``m_axis_tready``                           input       500 (delay)
   ``rst_n``                                   input       500 (delay)
   ==========================================  ==========  =============

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.
The clock at the block pin must keep the tree's insertion delay in view:
the spine's registers at the far end of each stream should be clocked
within the budget above of the block's mean register arrival, which the
routed block's run record states.

3. Reset and clock
==================

``rst_n`` is synchronized inside, and the clock must run while it is low.
The exact edges at which the handshakes fall and rise are in the interface
document (Sestriere-JHD slice: interface, section 7). A reset ends both
open images and drops every block in flight, so the source restarts each
ring with its tables.

4. Source rules
===============

The packet source keeps the room rule of the interface document (section
3.7): it starts a packet for a ring only from ``s_axis_room`` sampled three
edges or more after that ring's previous header. It sends a ring's TABLE,
LAYOUT and CONFIG packets only after the ring's previous image has been
released. A source that keeps both rules never sees the port wait for ring
space or for a table.

5. Power and test
=================

The block brings its supply pins out on M7 straps, and the top's grid on M8
and M9 connects to them. The static IR drop limit of 2% per rail is shared
between the top's grid and the block's own, since the two drops add, so the
top grid must stay within what the block's run record leaves of the 2%.

Scan has eight chains from ``scan_in[c]`` to ``scan_out[c]``, shifted with
``scan_en`` high at up to 100 MHz. Every hop inverts, since the scan flop
has only an inverting output.

6. Steppings and hand-off views
===============================

The first stepping tapes out at the base figures. The second stepping
adds 289 buffers to the first's routed layout for 10 ps of hold
uncertainty and a 100 ps signal-net transition limit (specification,
section 10). Both have the same outline, pins, registers, clock tree and
port budgets, so the top level can take either without change. Their
clock insertion delays agree within 0.01 ps at every corner (runs
full-pass-1 and eco-full-1), since the clock tree did not change.

``make handoff``, after ``make signoff``, writes each stepping's views to
``build/handoff/base`` and ``build/handoff/eco``: the routed database, GDS,
DEF and Verilog netlist; the sign-off's parasitics at SS, TT and FF; a
Liberty timing view for each of those corners, each written in a session
of its own; an abstract LEF; the resolved function-mode constraints
(``jhd_slice_func.sdc``) and the source constraints of the stepping. The
timing views come from constraints without the input drivers, since the
top level drives the pins with its own cells. The memories in them carry
only typical timing, derated by 10% at SS and FF, so their figures are
estimates.
