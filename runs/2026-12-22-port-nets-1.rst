.. =============================================================================
.. 2026-12-22-port-nets-1.rst    Output port nets of release 1.0, and the fix
.. =============================================================================

==========================================================
Runs port-nets-1 and port-trial-1: output port nets
==========================================================

Release 1.0's hand-off views failed the project's read-back on the egress
clock-to-output arcs, by up to 6.2 ps against a 5 ps tolerance (run
records views-2 and release-1). Run port-nets-1 finds the cause by query
on the first stepping's routed layout of release 1.0, and run
port-trial-1 tries the fix on a trial build.

Run port-nets-1: the layout of release 1.0
==========================================

The layout was rebuilt from a clean clone of commit 0ed9320 with ``make
flow-place flow-cts flow-grt flow-route flow-final flow-def``. Its DEF and
routed netlist are those of run release-1 bit for bit (MD5 1f12f92e9782...
and c86d55fbb097...). The sign-off's extraction of it (``signoff run
signoff/jhd_slice.toml --only slack,electrical``) gave the parasitics, and
``scripts/port_nets.py`` listed every port net from the routed DEF and
the SS parasitics: the cell that drives each output, its distance from the
pin, the net's routed wire and capacitance, and the register behind the
driver through buffers and inverters.

.. table:: Output port nets of release 1.0, by group (run port-nets-1)

   ============  =====  ============================  ============================  ============================
   Group         Nets   Driver from pin (um)          Routed wire (um)              Capacitance at SS (fF)
                        min / median / max            min / median / max            min / median / max
   ============  =====  ============================  ============================  ============================
   ingress       3      63.8 / 64.5 / 68.5            63.4 / 64.1 / 68.3            6.23 / 6.60 / 6.80
   egress        262    14.0 / 79.7 / 145.3           13.9 / 80.2 / 145.8           1.21 / 9.77 / 20.31
   scan          8      1.1 / 13.3 / 39.8             1.2 / 13.4 / 39.9             0.11 / 1.04 / 5.87
   ============  =====  ============================  ============================  ============================

The capacitance is the net's own, wire and pins, without the constraints'
4 fF port load. The ten longest are all egress data outputs.

.. code-block:: text

   WORST egress m_axis_tdata[73] driver rebuffer63288 INVx11_ASAP7_75t_R 145.3 um, wire 145.8 um, 17.14 fF, register - - um
   WORST egress m_axis_tdata[79] driver rebuffer63309 CKINVDCx20_ASAP7_75t_L 138.2 um, wire 138.3 um, 16.64 fF, register - - um
   WORST egress m_axis_tdata[98] driver rebuffer41343 INVx13_ASAP7_75t_L 129.8 um, wire 131.6 um, 20.31 fF, register u_reorder.m_axis_tdata[98]$_DFFE_PP_ 117.9 um
   WORST egress m_axis_tdata[93] driver rebuffer41223 INVx11_ASAP7_75t_L 130.1 um, wire 130.4 um, 16.07 fF, register u_reorder.m_axis_tdata[93]$_DFFE_PP_ 126.2 um
   WORST egress m_axis_tdata[104] driver rebuffer40878 INVx13_ASAP7_75t_L 122.7 um, wire 123.8 um, 14.53 fF, register u_reorder.m_axis_tdata[104]$_DFFE_PP_ 126.0 um
   WORST egress m_axis_tdata[107] driver rebuffer40887 BUFx12f_ASAP7_75t_SL 121.1 um, wire 123.0 um, 10.96 fF, register u_reorder.m_axis_tdata[107]$_DFFE_PP_ 101.2 um
   WORST egress m_axis_tdata[110] driver rebuffer40890 BUFx16f_ASAP7_75t_L 120.7 um, wire 121.5 um, 13.88 fF, register u_reorder.m_axis_tdata[110]$_DFFE_PP_ 112.9 um
   WORST egress m_axis_tdata[64] driver rebuffer45556 CKINVDCx20_ASAP7_75t_L 122.1 um, wire 121.5 um, 13.91 fF, register - - um
   WORST egress m_axis_tdata[63] driver rebuffer45627 INVx13_ASAP7_75t_L 120.8 um, wire 121.5 um, 14.56 fF, register - - um
   WORST egress m_axis_tdata[108] driver rebuffer41295 BUFx12f_ASAP7_75t_SL 119.9 um, wire 120.9 um, 14.36 fF, register u_reorder.m_axis_tdata[108]$_DFFE_PP_ 120.6 um

A register of ``-`` is one that the trace through buffers and inverters
did not reach, where the chain passes another gate.

Cause
-----

The query answers the three questions of the cause in turn.

* **The egress registers' position.** The 262 egress output registers
  stand in the south band from x = 340.1 to 405.4 um, a 65 um stretch
  under the two reorder memories (x = 325.5 and 374.8 um), whose read data
  they take. Their pins span x = 161.7 to 399.7 um, 238 um. A register
  stands from 2.0 to 232.6 um east of its pin, 86.7 um at the median. The
  placer draws each register to the memory pin that feeds it, and the band
  holds it at the south edge, not above its pin.
* **Their order against the pin order.** Taken in pin order, 11,529 of the
  34,191 pairs of egress registers stand in the other order along x (34%,
  where a random order gives 50%). The order adds to the distance, but the
  distance comes from the 65 um stretch against the 238 um span.
* **Repair buffers.** No output is driven by its register or by the
  synthesized inverter after it. The drivers are the repairs' buffers:
  121 timing-repair buffers (``rebuffer``), 77 slew-repair buffers
  (``load_slew``), 62 port buffers of the placement stage (``output``),
  2 of the hook that buffered slow port nets half-way (``port_buffer``),
  and on ``scan_out`` 7 hold buffers and one slew buffer. Each repair puts
  its buffer near the cell that it drives from, beside the register, and
  leaves the wire to the pin on the port net. The egress drivers stand at
  y = 7.0 to 83.2 um (median 16.7), from 79.7 um west to 131.4 um east of
  their pins (median 23.7 um east).

So the long wire of each egress output lies between the last repair
buffer and the pin, on the port net, where the top level's load meets its
resistance and the timing view does not (specification, section 8.1).

The inputs were looked at the same way: the farthest cell on an ingress
input net stands 13.3 to 62.0 um from its pin (median 15.4), on
``m_axis_tready`` 13.4 um, on ``rst_n`` 15.3 um and on the scan inputs
15.5 to 62.9 um. An input's view gives its setup and hold from the pin
and its pin capacitance whole, which errs on the safe side, and the
inputs' figures agree with the layout within 0.01 ps (run record views-2).
The bound gives no reason to change them.

The check seen failing
----------------------

On this layout the new check, ``scripts/port_nets.py`` judged against the
bound of the specification's section 8.1, fails, as it must:

.. code-block:: text

   FAIL port_nets: 270 of 273 output ports over the bound or unread (span 8 um, routed wire 12 um)
   MISS m_axis_tdata[0]: a cell on its net stands 65.5 um from the pin, bound 8 um (driver rebuffer46135 CKINVDCx20_ASAP7_75t_L)
   MISS m_axis_tdata[0]: routed wire 65.1 um, bound 12 um

with exit status 1. The three outputs within the bound are ``scan_out``
bits driven by a chain's last flop beside its pin.

Run port-trial-1: a buffer at each output pin
=============================================

The hook after global routing (``flow/global_route.tcl``) now buffers every
output port net that reaches farther than half the bound from its pin,
with a ``BUFx6f`` placed in the first row above the pin, kept with its port
net by dont_touch and held in the south band, and then runs the slew
repair once more. The trial ran the layout from the clock tree's database
of run port-nets-1 on the working tree of commit a1c2666 before it was
committed, with one difference: the hook buffered nets reaching farther
than 5 um rather than 4 um. The sign-off's ``slack`` and ``electrical``
groups, the hand-off views and their read-back, and the late change were
then run on it.

.. table:: Run port-trial-1 against release 1.0

   ========================================  ===============  ===============
   Figure                                    release-1        port-trial-1
   ========================================  ===============  ===============
   outputs buffered at the pin               --               270 of 273
   farthest cell on an output net            145.3 um         1.4 um
   longest routed output net                 145.8 um         1.6 um
   router violations                         0                0
   setup slack, SS                           +30.0 ps         +24.4 ps
   hold slack, FF                            +7.6 ps          +9.3 ps
   views read-back, first stepping           FAIL, 6.22 ps    PASS, 0.28 ps
   views read-back, second stepping          FAIL, 6.21 ps    PASS, 0.28 ps
   late change: cells added                  92               86
   late change: port nets buffered           6                0
   second stepping setup, SS                 +29.9 ps         +24.4 ps
   second stepping hold, FF                  +2.6 ps          +3.1 ps
   ========================================  ===============  ===============

The worst setup path is the same in both, from
``g_lane[1].u_lane.bit_pointer[3]`` to ``g_lane[1].u_lane.ab_room[6]``, a
lane path that ends in four hold buffers. Its cells are the same; its data
arrives about 4.5 ps later by the middle of the path and 5.6 ps later at
the end, in the wires, since the detailed router routes the whole block
again after the port buffers have changed the south band. It lies far
from the ports.

The read-back of both steppings' views passed at every corner, the
first stepping's as below and the second's with the same largest
difference:

.. code-block:: text

   PASS timing_values SS: 1170 arcs within 5 ps of the layout, largest difference 0.28 ps
   TABLE base     SS     egress_out    clock_to_output   262   524    915.3    915.5   0.28    961.3
   PASS timing_values TT: 1170 arcs within 5 ps of the layout, largest difference 0.28 ps
   PASS timing_values FF: 1170 arcs within 5 ps of the layout, largest difference 0.28 ps
   VIEWS_CHECK PASS base: 0 failed

The egress clock-to-output at SS went from 907.2 ps to 915.5 ps in the
layout, by the port buffer, within the egress budget: the worst egress
output kept 88 ps of setup slack at SS in run port-nets-1.
