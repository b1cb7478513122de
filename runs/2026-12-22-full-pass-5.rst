.. =============================================================================
.. 2026-12-22-full-pass-5.rst    Both steppings signed off from a clean checkout
.. =============================================================================

================================================================
Run full-pass-5: both steppings signed off from a clean checkout
================================================================

``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
commit a678b5f, which gives every memory's clock buffer a BUFx6f after run
full-pass-4. It built the first stepping from the RTL to the GDS, ran its
sign-off and own checks, then ran the ECO on that routed database, proved
the result equal to the RTL, and ran the second stepping's sign-off and own
checks. The two sign-off runs took 2,113 s and 2,119 s, and both wrote
their figures to ``runs/signoff.csv``, which was committed after the run.
The hand-off views were then written and read back in the same checkout
(run record views-2).

The whole target took 116 minutes. One step of it failed on a fault of its
own script, and the target ended with exit status 2 after both verdicts. The equivalence job of the late
change takes the scan outputs off a copy of the routed netlist and then
checks that none is left. In this layout some cells of the second stepping
drive ``scan_out`` directly, the edit did not take those off, and the check
stopped the job before the equivalence checker ran.

.. code-block:: text

   ! grep -n "scan_out\[" .../equiv-eco/in/net.v
   369803:    .Y(scan_out[1]));
   make[2]: *** [.../tools/flow.mk:203: flow-equiv] Error 1

Commit 9d428ac sends such pins to an unused wire in the copy. The job then
ran on this run's layout, with that commit's make include, and the
equivalence checker proved the second stepping's routed netlist equal to
the RTL (exit 0, 29 s). The sign-off's own equiv and rtl checks of the
second stepping had passed in the run.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS jhd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=20541 power_mw=90.171 period_ns=1.111
        setup_slack_ns=0.029959 hold_slack_ns=0.007559
   SCAN_SHIFT PASS
   CHECK_CELLS PASS
   FOUR_STATE PASS
   SIGNOFF PASS jhd_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=20548 power_mw=90.173 period_ns=1.111
        setup_slack_ns=0.029946 hold_slack_ns=0.002574 eco_cells_changed=92
   SCAN_SHIFT PASS
   CHECK_CELLS PASS
   PASS signal_slew: 0 of 133513 signal nets at or over 100 ps at SS (worst _1440_, 90.6 ps)

The record check is not applicable in a recording run, since it writes the
figures rather than comparing them. Every other check of both
configurations applies and passed, and ``signoff/pending`` is empty.

First stepping
==============

The own checks and counts gave the lines below.

.. code-block:: text

   PASS slvt: 19465 of 133486 standard cells are SLVT (14.58%, limit 35%)
   PASS hold_buffers: 16877 hold buffers, 1388.88 of 20540.93 um2 (6.76%, limit 10%)
   PASS utilization: cells and macros fill the core to 50.04% (target 50 +- 1)
   PASS aspect_ratio: outline 409.104 x 164.700 um is 2.484:1 (target 2.5 +- 5%)
   COUNT transition_100_to_140 SS 1
   COUNT transition_140_or_more SS 0
   COUNT hold_under_10ps FF 5
   COUNT worst_hold_ps FF 7.6

The clock tree report reads each clock net's driver and loads. At SS no
clock net reaches 90 ps. The worst is the output of a clock gate in the
bank array, ICGx1 from the RTL's clock gate wrapper, and each memory's
clock buffer stays under 60 ps.

.. code-block:: text

   SLEW level  3 SS     1 nets, worst   35.7 ps on clknet_2_0_0_clk (driver BUFx12f_ASAP7_75t_L, 2 loads)
   SLEW level  9 SS    63 nets, worst   81.4 ps on u_bank_array._03081_ (driver ICGx1_ASAP7_75t_R, 1 loads)
   SLEW level 13 SS   662 nets, worst   58.3 ps on memory_clock_4 (driver BUFx6f_ASAP7_75t_L, 1 loads)
   SLEW tree SS 2395 nets, worst 81.4 ps

.. table:: Worst clock-net transition by tree level at SS (ps)

   =====  ====================  ====================
   Level  full-pass-3, loads    full-pass-5, driver
                                and loads
   =====  ====================  ====================
   0      23.0                  23.6
   1      44.8                  25.2
   2      56.8                  31.1
   3      104.5                 35.7
   4      47.9                  64.7
   5      64.0                  69.4
   6      83.8                  29.2
   7      96.9                  68.4
   8      93.7                  74.7
   9      88.2                  81.4
   10     39.7                  80.2
   11     --                    76.2
   12     --                    76.1
   13     --                    58.3
   14     --                    36.1
   all    104.5                 81.4
   =====  ====================  ====================

The levels count the cells from the clock pin, so a level of one run is not
the same set of nets as that level of the other. The tree now has 2,395
nets in 15 levels, against 2,202 in 11. The bound of 90 um between tree
cells splits the long trunk and leaf nets, so more and shorter nets lie
between the pin and the registers. Full-pass-3's figures are at the loads
only, as the report read them then.

.. table:: First stepping against run full-pass-3

   ======================================  ===============  ===============
   Figure                                  full-pass-3      full-pass-5
   ======================================  ===============  ===============
   setup slack, SS (ps)                    +8.3             +30.0
   hold slack, FF (ps)                     +5.4             +7.6
   shift setup slack, SS (ps)              +7,697.6         +7,698.3
   worst signal transition, SS (ps)        138.8            101.1
   worst clock-net pin, SS (ps)            104.5            81.4
   clock-pin slew, TT (ps)                 43.7             45.4
   register insertion, SS, mean (ps)       378.8            399.5
   register arrival spread, SS (ps)        90.0             109.4
   port register skew, SS/TT/FF (ps)       27.0/21.5/23.6   14.7/11.9/10.2
   hold buffers, share of cell area        5.11%            6.76%
   SLVT share of cells                     10.22%           14.58%
   standard cells                          127,211          133,486
   cell area (um2)                         19,974           20,541
   power at TT, workload (mW)              89.35            90.17
   IR drop, VDD / VSS                      0.42% / 0.40%    0.64% / 0.57%
   ======================================  ===============  ===============

The setup slack at SS rose to +30.0 ps, from the 15 ps setup margin of the
flow's repairs, and its worst path is now inside a lane, from
``g_lane[1].u_lane.bit_pointer[3]`` to ``ab_room[6]``. ``m_axis_tready``
into the egress valid register, the worst path of run full-pass-3, is no
longer the worst. The hold slack at FF rose by 2.2 ps, and its worst path
is a scan hop between two banks' read registers. The hold margin record
gives the cause of the gap between the flow's 15 ps and the extracted
figure, the clock wires that the global route estimate prices higher than
extraction. The layout has 3,899 more hold buffers than run full-pass-3's,
4.4 points more SLVT and 2.8% more cell area, all within their limits. The
harder setup margin and the deeper tree both add to them. The IR drop on
VDD rose to 0.64%, at a clock leaf buffer, with 193 more clock nets.

Second stepping
===============

The ECO added 92 cells, buffers on 6 output port nets and the router's own
repair of slew and hold, and moved or resized none. The sign-off's
comparison with the first stepping passed on ports, pins and their order,
outline, logic, clock tree and placement, with 0 changes each. Every pin of
the layout is under the 100 ps limit at every corner, the clock tree's
included (worst 90.6 ps at SS), and the hold slack at FF with 10 ps of
uncertainty is +2.6 ps.

.. table:: Second stepping against run eco-full-1

   ======================================  ===============  ===============
   Figure                                  eco-full-1       full-pass-5
   ======================================  ===============  ===============
   verdict                                 SIGNOFF OPEN     SIGNOFF PASS
   cells added, resized, moved             289, 0, 0        92, 0, 0
   setup slack, SS (ps)                    +13.3            +29.9
   hold slack, FF, 10 ps uncertainty (ps)  +2.4             +2.6
   shift setup slack, SS (ps)              +7,699.9         +7,699.6
   worst pin transition, SS (ps)           104.5, clock     90.6
   cell area (um2)                         19,999           20,548
   power at TT, workload (mW)              89.37            90.17
   IR drop, VDD / VSS                      0.42%            0.64% / 0.57%
   ======================================  ===============  ===============

The hold slack of the second stepping at FF stays thin. The first stepping
leaves +7.6 ps with 5 ps of uncertainty, and the ECO's own hold margin of 5
ps over the 10 ps brings the worst path to +2.6 ps after extraction. The
worst hold path at FF is a scan hop between two banks' read registers (+2.6
ps), and the worst port path is ``s_axis_tdata[124]`` into its capture
register (+4.2 ps). ``make hold-margin-report`` counts 4 endpoints under 5
ps and 177 more under 10 ps, all but 11 of them scan hops.

Not checked
===========

The bench's runs on the netlists ran inside both sign-offs (gatesim), the
new stall run included. The DRC deck ran on 140 of the die's 697 windows,
and LVS extracts no device. The release bars were not run (README,
section Release).
