.. =============================================================================
.. 2026-12-21-eco-full-1.rst    Late change: whole sign-off of the second stepping
.. =============================================================================

=====================================================
Run eco-full-1: second stepping, whole sign-off
=====================================================

The ECO of run eco-9 (``make -f tools/flow.mk flow-eco``, settings as in
``eco/config.mk``) on the layout of run full-pass-2, followed by ``signoff
run signoff/jhd_slice_eco.toml -j 8 --record`` (2,614 s), ``make
late-change-check``, ``scan_shift.py`` and ``check_cells.py`` on the
second stepping's layout, and ``flow-eco-equiv``. The ECO took under two
minutes. Its scripts and settings are those of commits a4bbb8b and
e270253, which differ from the ones run only in comments. The record run wrote the
second stepping's figures to ``runs/signoff.csv`` under ``jhd_slice-eco``.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 544 s
        fail slew/func/SS: 1 pins over; worst clkbuf_3_2__f_clk/A 0.1045 ns (at most 0.1) [open: tool: ...]
        fail slew/shift/SS: 1 pins over; worst clkbuf_3_2__f_clk/A 0.1045 ns (at most 0.1) [open: tool: ...]
   PASS  slack        36 of 36 items passed, 560 s
   PASS  frozen       7 of 7 items passed, 576 s
   PASS  rtl          7 of 7 items passed, 1915 s
   PASS  drc          3 of 3 items passed, 2438 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... cell_area_um2=19999 power_mw=89.366 period_ns=1.111
        setup_slack_ns=0.013285 hold_slack_ns=0.002402 eco_cells_changed=289
   SIGNOFF OPEN jhd_slice-eco (not signed off): 28 passed; open: electrical;
        not applicable: antenna, rebuilt, levels, faults, record

The groups lock, placement, bench, size, design, grid, structure,
coverage, equiv, parasitics, corners, crossings, lvs, macros, exceptions,
constrained, clocks, sdc, power, gatesim, ir, routing and mutants passed
as well.

.. table:: Second stepping (run eco-full-1)

   ==================================  ==================================
   Figure                              Value
   ==================================  ==================================
   Setup slack, func SS                +13.3 ps
   Hold slack, FF, 10 ps uncertainty   +2.4 ps (func and shift)
   Shift setup slack, SS               +7,699.9 ps
   Port register skew                  27.0 ps
   Clock-pin slew, TT                  43.7 ps
   Cells added / resized / moved       289 / 0 / 0 (goal at most 3,816)
   Nets rerouted                       772
   Standard cells, cell area           127,500; 19,998.6 um2
   Power at TT, workload               89.37 mW
   IR drop                             0.42%
   DRC                                 0 judged markers, 140 windows
   ==================================  ==================================

The own checks on the second stepping passed:

.. code-block:: text

   PASS signal_slew: 0 of 127623 signal nets at or over 100 ps at SS (worst net21152, 93.1 ps)
   PASS signal_slew: 0 of 127623 signal nets at or over 100 ps at FF (worst net21626, 88.3 ps)
   SCAN_SHIFT PASS   28,915 scan flops on eight chains
   PASS slvt: 13017 of 127500 standard cells are SLVT (10.21%, limit 35%)
   PASS hold_buffers: 12994 hold buffers, 1021.04 of 19998.57 um2 (5.11%, limit 10%)
   flow-eco-equiv: routed netlist of the second stepping proved equal to the RTL (exit 0)

The same check on the first stepping's layout fails, as it should: 34
signal nets at or over 100 ps at SS, the worst 138.8 ps.

Open item
=========

The one pin over the limit is ``clkbuf_3_2__f_clk/A`` on the clock trunk
``clknet_2_0_0_clk``, 104.5 ps at SS, as in the first stepping. The
second stepping's constraints set the 100 ps limit with ``-data_path``,
since the specification sets it for signal nets, and leave clock nets at
140 ps. The timer that the sign-off runs gives a pin the clock-path limit
only while its clock is ideal, so after the tree is built it holds the
trunk to the data-path limit too. No constraint can give that trunk its
own limit, and the clock tree is frozen, so the row stands in
``signoff/pending`` with a ``tool:`` reason and ``make late-change-check``
stands in for the signal nets.
