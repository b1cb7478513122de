.. =============================================================================
.. 2026-12-22-clock-trunk.rst    Clock tree and port nets under 100 ps
.. =============================================================================

=============================================================
Runs clock-trunk-1 to -8: clock tree and port nets at 100 ps
=============================================================

The second stepping's sign-off held the frozen clock trunk
``clknet_2_0_0_clk`` to the late change's 100 ps limit, since the timer
applies a data-path transition limit to the pins of a propagated clock, and
the trunk reached 104.5 ps at SS. Because the ECO cannot touch the tree,
the first stepping's tree has to be built under that limit. The trials
below ran the layout from the clock tree stage onward on the placement of
commit 7a9368f (each about 2.5 minutes), then the sign-off's timing and
clock groups on the result (``--only timing,clocks``, own output folder).
Clock-net figures come from ``make clock-tree-report``, which now gives the
worst transition of each tree level.

Cause
=====

The tree report of run full-pass-3 at SS shows one trunk net over the limit
and the tree's other nets below 97 ps.

.. code-block:: text

   SLEW level  2 SS     1 nets, worst   56.8 ps on clknet_1_0_0_clk (driver BUFx6f_ASAP7_75t_L, 1 loads)
   SLEW level  3 SS     1 nets, worst  104.5 ps on clknet_2_0_0_clk (driver BUFx16f_ASAP7_75t_L, 3 loads)
   SLEW level  7 SS    68 nets, worst   96.9 ps on clknet_0_u_bank_array__03087_ (driver BUFx2_ASAP7_75t_L, 1 loads)

``clknet_2_0_0_clk`` joins one BUFx16f to three level-3 buffers whose span
is 184 um. It is routed over 219 um, 163 um on M6 and 54 um on M7, and the
extraction gives it 3.1 kOhm and 29 fF. The fanout is small and the layers
are the upper ones, so the length is the cause: the tree builder put no
bound on the distance between two cells of the tree, and one buffer drove
the whole east-west span of the trunk.

Attempts
========

1. A bound of 90 um between cells of the tree (``set_cts_config
   -distance_between_buffers 90`` in the clock tree hook), trial
   clock-trunk-1. The trunk's worst net fell to 51.3 ps and the whole
   tree's to 84.6 ps at SS. The sign-off then failed the first stepping's
   own 140 ps limit at an output port, ``m_axis_tdata[79]`` at 147.0 ps.
   Its driver, a BUFx2 that a repair had placed 109 um from the pin, drove
   the port net alone, and the repairs leave port nets. Run full-pass-3
   had passed with 138.8 ps, so the margin there had been luck.
2. A clock-path transition limit of 85 ps in the tree hook, trial
   clock-trunk-2, was stopped at the tree step. The builder read it as its
   aim at the registers and relaxed that aim from 37.5 to 64 ps, and it
   reported 128.8 ps at a register.
3. Port nets buffered half-way in the clock tree hook, trials
   clock-trunk-3 to -5. The placer moved the first buffers 50 um north,
   out of the south band, whose region it keeps for its group (trial 3). A
   stronger driver in place was dropped before routing, because the
   drivers were large inverters already, such as CKINVDCx20 and INVx13, so
   the wire itself was slow (trial 4). Joined to the region's group, the
   buffers stayed in the band (trial 5). But the timing repair after global
   routing made new port drivers, one of them an INVx1 78 um from its pin,
   and ``m_axis_tdata[40]`` reached 218.5 ps at SS.
4. The same step in a new hook after global routing, which runs after the
   stage's repairs, trial clock-trunk-6. The electrical group passed, and
   setup failed by 3.5 ps at SS from ``m_axis_tready`` to
   ``u_reorder.m_axis_tvalid``. At FF that path's hold slack was +77.4
   ps: hold repair had put eleven buffers on it until its estimated setup
   slack reached the flow's setup margin of 0.
5. A setup margin of 15 ps for the flow's repairs, trial clock-trunk-7.
   Setup and hold passed, but the timing repair after global routing left
   19 pins over 140 ps at SS, up to 201 ps, on its new buffers, since the
   stage's slew repair runs before it.
6. The hook after global routing runs the slew repair again before it
   buffers the port nets, trial clock-trunk-8. Every timing, electrical and
   clock group of the first stepping passed, and the late change on that
   layout (161 cells added, none moved or resized) passed the second
   stepping's frozen, timing and clock groups with no pending row.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 315 s
   PASS  slack        36 of 36 items passed, 319 s
   PASS  clocks       10 of 10 items passed, 917 s
   figures: period_ns=1.111 setup_slack_ns=0.0064 hold_slack_ns=0.012433

The fixes of attempts 1, 4, 5 and 6 were committed together (commit
2f177e8): the bound in ``flow/cts.tcl``, the new hook
``flow/global_route.tcl``, and ``SETUP_SLACK_MARGIN``,
``POST_GLOBAL_ROUTE_TCL`` and the port net settings in ``flow/config.mk``.

Before and after
================

The clean-checkout run full-pass-4 of these fixes found one more clock pin
over 100 ps in the second stepping, the output of a memory's clock buffer
(107.8 ps at SS). The buffer copied the nearest register leaf's cell, a
BUFx3, and the tree report had read the loads of each net but not its
driver. Each memory's clock buffer is now a BUFx6f, and the report reads
the drivers too (commit a678b5f, run full-pass-5).

The table compares run full-pass-3 with trial clock-trunk-8.

.. table:: Clock tree at SS, nominal, transitions at the loads of each net, and sign-off slack

   =====================================  ===============  ================
   Figure                                 full-pass-3      clock-trunk-8
   =====================================  ===============  ================
   worst clock net, levels 0 to 3 (ps)    104.5            45.9
   worst clock net, levels 4 to 7 (ps)    96.9             54.0
   worst clock net, deeper levels (ps)    93.7             84.4
   worst clock net, whole tree (ps)       104.5            84.4
   clock nets                             2,202            2,031
   register insertion, mean (ps)          378.8            391.0
   register insertion, spread (ps)        90.0             94.2
   port registers from the mean (ps)      28.5             18.9
   worst clock net at TT, FF (ps)         100.0, 98.9      61.8, 59.3
   hold buffers, share of cell area       5.11%            4.82%
   setup slack at SS (ps)                 +8.3             +6.4
   hold slack at FF (ps)                  +5.4             +12.4
   =====================================  ===============  ================

Full-pass-3's levels are numbered as its tree was built, with fewer levels
(0 to 10) than clock-trunk-8's (0 to 12). The setup path at SS is now a
lane's bit pointer into its table memory, whose typical-only view makes
that figure an estimate.

Not checked
===========

The trials ran only the timing and clock groups, and the late change's
frozen, goals, timing and clock groups. The other groups and the own
checks ran in run full-pass-4. Trials clock-trunk-2 and -4 were stopped
before routing, so they have no routed figures.
