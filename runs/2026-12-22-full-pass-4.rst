.. =============================================================================
.. 2026-12-22-full-pass-4.rst    New clock tree from a clean checkout
.. =============================================================================

=====================================================================
Run full-pass-4: new clock tree, second stepping misses one clock pin
=====================================================================

``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
commit 0216ff1, which holds the clock tree built under the late change's
limit, the port net buffers and slew repair after global routing, and the
15 ps setup margin (run records clock-trunk-1 to -8). It built the first
stepping from the RTL to the GDS, ran its sign-off and own checks, then ran
the ECO on that routed database and the second stepping's sign-off. The
first stepping's sign-off took 2,048 s and wrote its figures to
``runs/signoff.csv``. The second stepping's sign-off failed its electrical
group and was stopped after its IR drop check, so that run full-pass-5
could start, and its DRC and mutant checks and own checks did not run.

A first start of the same target with ``SIGNOFF_FLAGS='--release
--record'`` was stopped after the layout. The sign-off refuses to record
figures in a run with the release bars:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Verdicts
========

.. code-block:: text

   SIGNOFF PASS jhd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=20358 power_mw=90.027 period_ns=1.111
        setup_slack_ns=0.060698 hold_slack_ns=0.007671
   SCAN_SHIFT PASS
   CHECK_CELLS PASS
   FOUR_STATE PASS
   ECO cells: 82 added, 0 start cells resized, 0 moved, 0 removed
   FAIL  electrical   11 of 13 items passed, 656 s
           fail slew/func/SS: 1 pins over; worst memory_clock_buffer_9/Y 0.1078 ns (at most 0.1)
           fail slew/shift/SS: 1 pins over; worst memory_clock_buffer_9/Y 0.1078 ns (at most 0.1)

The first stepping passed every check; the record check is not applicable
in a recording run, since it writes the figures rather than comparing them.
The second stepping failed on one pin. Its frozen, equivalence, rtl, slack,
clock, power, IR drop, routing and gate-level checks passed.

First stepping
==============

The own checks gave the lines below.

.. code-block:: text

   PASS slvt: 14891 of 131002 standard cells are SLVT (11.37%, limit 35%)
   PASS hold_buffers: 14942 hold buffers, 1200.28 of 20358.04 um2 (5.90%, limit 10%)
   PASS utilization: cells and macros fill the core to 50.04% (target 50 +- 1)
   PASS aspect_ratio: outline 409.104 x 164.700 um is 2.484:1 (target 2.5 +- 5%)
   COUNT transition_100_to_140 SS 4
   COUNT transition_140_or_more SS 0
   COUNT hold_under_10ps FF 6
   COUNT worst_hold_ps FF 7.7

The clock tree report gave the worst transition of each level of the tree
at SS below, then read at the loads of each net only. There no clock net
reaches 90 ps, against 104.5 ps on the trunk in run full-pass-3. At the
drivers' output pins, which the report reads since, the memory clock net
``memory_clock_9`` reaches 107.8 ps (section Second stepping).

.. code-block:: text

   SLEW level  3 SS     1 nets, worst   36.2 ps on clknet_2_0_0_clk (driver BUFx12f_ASAP7_75t_L, 2 loads)
   SLEW level  9 SS    63 nets, worst   77.3 ps on u_bank_array._03081_ (driver ICGx1_ASAP7_75t_R, 1 loads)
   SLEW level 12 SS   885 nets, worst   81.0 ps on memory_clock_9 (driver BUFx3_ASAP7_75t_L, 1 loads)
   SLEW tree SS 2395 nets, worst 81.0 ps

.. table:: Worst clock-net transition by tree level at SS, loads only (ps)

   =====  ===============  ===============
   Level  full-pass-3      full-pass-4
   =====  ===============  ===============
   0      23.0             23.6
   1      44.8             25.9
   2      56.8             32.6
   3      104.5            36.2
   4      47.9             55.1
   5      64.0             58.7
   6      83.8             28.9
   7      96.9             72.4
   8      93.7             72.4
   9      88.2             77.3
   10     39.7             67.4
   11     --               65.6
   12     --               81.0
   13     --               52.5
   14     --               36.1
   all    104.5            81.0
   =====  ===============  ===============

The levels count the cells from the clock pin, so a level of one run is not
the same set of nets as that level of the other. The tree now has 2,395
nets in 15 levels, against 2,202 in 11. The bound of 90 um between tree
cells splits the long trunk and leaf nets, so more and shorter nets lie
between the pin and the registers.

.. table:: First stepping against run full-pass-3

   ======================================  ===============  ===============
   Figure                                  full-pass-3      full-pass-4
   ======================================  ===============  ===============
   setup slack, SS (ps)                    +8.3             +60.7
   hold slack, FF (ps)                     +5.4             +7.7
   shift setup slack, SS (ps)              +7,697.6         +7,706.1
   worst signal transition, SS (ps)        138.8            111.5
   worst clock-net load pin, SS (ps)       104.5            81.0
   clock-pin slew, TT (ps)                 43.7             49.9
   register insertion, SS, mean (ps)       378.8            398.7
   register arrival spread, SS (ps)        90.0             88.7
   port register skew, SS/TT/FF (ps)       27.0/21.5/23.6   13.2/10.5/9.2
   hold buffers, share of cell area        5.11%            5.90%
   SLVT share of cells                     10.22%           11.37%
   standard cells                          127,211          131,002
   cell area (um2)                         19,974           20,358
   power at TT, workload (mW)              89.35            90.03
   IR drop, VDD / VSS                      0.42% / 0.40%    0.64% / 0.45%
   ======================================  ===============  ===============

The setup slack gained most, from the 15 ps setup margin of the flow's
repairs. The worst path at SS is still ``m_axis_tready`` into the egress
valid register, now at +60.7 ps, since hold repair no longer pads it past
that margin. The hold slack at FF rose by 2.3 ps only, and its worst path
is now a port input, ``s_axis_tlast`` into ``u_ingress.capture_last``. The
hold margin record gives the cause, the clock wires that the global route
estimate prices higher than extraction, and the tree is estimated in the
same way. The IR drop on VDD rose to 0.64%, at a clock leaf buffer, with
193 more clock nets and 0.8% more power.

Second stepping
===============

The ECO added 82 cells and moved or resized none. Its slack after
extraction was +60.4 ps for setup at SS and +4.1 ps for hold at FF with 10
ps of uncertainty. The one failing pin is the output of a memory's clock
buffer, ``memory_clock_buffer_9``, a BUFx3 that drives the 25 fF clock pin
of bank 3. The clock tree hook made each memory's buffer a copy of the
nearest register leaf buffer, and that leaf was a BUFx3. At 107.8 ps the
pin passes the first stepping's 140 ps limit but not the second's 100 ps,
and the ECO may not touch the clock tree.

The project's clock tree report had given 81.0 ps for that net, since it
read the slew at the loads of each clock net only, and the timer checks the
driver's output too. The report now reads both and gives 107.8 ps on this
layout. The fix gives every memory's clock buffer a BUFx6f (commit
a678b5f), and run full-pass-5 repeats this run on it.

Not checked
===========

The bench's runs on the netlists ran inside the sign-off (gatesim, 24 of
24 items), the new stall run included. The DRC deck ran on 140 of the
die's 697 windows, and LVS extracts no device. The hand-off views and
their read-back were not run on this layout.
