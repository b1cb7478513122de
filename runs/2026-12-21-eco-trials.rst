.. =============================================================================
.. 2026-12-21-eco-trials.rst    Late change: the ECO script's trial runs
.. =============================================================================

=========================================
Runs eco-1 to eco-9: late change trials
=========================================

Each trial ran ``make -f tools/flow.mk flow-eco`` on the signed-off routed
slice of run full-pass-2 (commit 1e2d79f, identical layout to full-pass-1)
with the sign-off's parasitics of it, and most were judged with ``signoff
run signoff/jhd_slice_eco.toml --only slack,electrical,frozen``. The start
had 61 pins over 100 ps at SS in the ECO's constraints (35 signal nets in
the late change counts, the rest port and load pins of the same nets), a
hold slack of +0.4 ps at FF with 10 ps of uncertainty, and 134,688 cells
with the taps (127,211 without taps and memories, as the sign-off counts
them).

.. table:: Trials

   =====  ===========================================  ======  =========================================
   Run    Change                                       Added   Result
   =====  ===========================================  ======  =========================================
   eco-1  stock repair on the sign-off's parasitics,   5,248   stopped by the script: the repair moved
          slew margin 20%, hold margin 4 ps                    389 start cells; hold repair padded 16
                                                               failing ends with 4,013 buffers
   eco-2  start cells locked before the repair, slew   213     setup -22.5 ps at SS, 19 pins over at SS
          margin 10%, hold margin 3 ps, only failing           (worst load_slew72111/A 201.4 ps), hold
          ends padded                                          +3.4 ps
   eco-3  the router's own repair on extracted wires,  424     setup +13.5 ps, hold +1.0 ps; 10 pins
          in rounds (``tools/eco_repair.tcl``)                 over at SS: five output ports, four of
                                                               their drivers, one clock trunk pin
   eco-4  port drivers resized in place                --      no larger buffer fit at any of the ten
                                                               drivers, which abut in one row
   eco-5  a buffer half-way from each such driver to   434     setup +9.0 ps, hold +1.1 ps; 3 pins
          its pin                                              over at SS: two behind new buffers
                                                               (worst load_slew72390/A 128.5 ps), and
                                                               the clock trunk pin
   eco-6  six rounds in place of three                 454     three pins over in the router's own
                                                               extraction, behind new buffers that
                                                               stood up to 155 um from their drivers
   eco-7  placement fences lifted                      260     one port over in the router's own
                                                               extraction (m_axis_tdata[135], 101.0 ps)
   eco-8  port nets buffered from 80 ps on             276     setup +13.3 ps, hold +1.1 ps; only the
                                                               clock trunk pin over at SS (104.5 ps)
   eco-9  hold margin 5 ps                             289     taken to the whole sign-off, run
                                                               eco-full-1
   =====  ===========================================  ======  =========================================

Diagnoses
=========

eco-1. The stock repair moved start cells to make room, and its hold
repair, by default, also pads ends that already meet the margin. The
script now locks every start cell and sets it dont_touch before the
repair, checks afterwards that none moved, was resized or removed, and has
hold repair pad only the ends under the margin.

eco-2. On the sign-off's parasitics the repair sees exact wires for the
start's nets but only estimates for the ones it makes. On one long net in
lane 1 it put one BUFx12f next to the driver and one next to the load, 38
um apart, which cost 100 ps on a path with 8 ps of slack. The repair
therefore moved to the router's own routed repair, which extracts, routes
and extracts again, and takes back rounds that lose.

eco-3 and eco-4. The repair leaves the nets between the buffers that drive
the output pins and the pins. Ten of those buffers stand 56 to 114 um from
their pins, abutting in one full row just above the port band, where a BUFx4 would have
brought m_axis_tdata[83] from 134.9 to 98.5 ps but finds no room. Each
such net now gets a BUFx6f half-way to its pin.

eco-5 and eco-6. The new buffers joined or stood in the placement fences
of the port flops and the crossbar and were legalized up to 100 um away,
so that the wire from their driver broke the limit (load_slew72390/A,
128.5 ps); more rounds only chained more buffers along such wires.
With every start cell locked the fences serve no purpose in the change,
and they are lifted: the largest displacement fell to a few um.

eco-7 and eco-8. A port net that started under 90 ps rose to 101 ps once
its neighbours changed, and no later step mends a port net, so port nets
are buffered from twice the margin on (80 ps): 26 nets.

The remaining pin is ``clkbuf_3_2__f_clk/A`` on the clock trunk
``clknet_2_0_0_clk``, 104.5 ps at SS and unchanged from the start. The
limit of the second stepping is for signal nets, and the constraints set
it with ``-data_path``, but the timer holds a propagated clock's pins to
the data-path limit too. The clock tree is frozen, so this stays open as
a ``tool:`` item, with the late change check standing in for the signal
nets.
