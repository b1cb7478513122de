.. =============================================================================
.. 2026-12-23-full-pass-8.rst    Recording run of release 1.2
.. =============================================================================

=====================================================
Run full-pass-8: recording run of release 1.2
=====================================================

This run rebuilt both steppings from a clean clone of commit 8bbcc29 and
renewed ``runs/signoff.csv`` for both configurations. The commit holds the
release's four changes: each memory clocked by a gate of its own
(specification, section 5.1), the crossbar region sized from its cells
(8.2), the scan chains stitched again on the built clock tree (9.1) and
the hold repair margins of section 9.2. The layout was built with ``make
flow-place flow-cts flow-grt flow-route flow-final flow-def`` at the
default threads, then ``signoff run signoff/jhd_slice.toml --record``,
``make eco``, ``signoff run signoff/jhd_slice_eco.toml --record`` and the
own checks of ``make signoff`` (scan shift, cell counts, output port nets,
late change counts, clock tree reports), each on its own command line.

.. code-block:: text

   SIGNOFF PASS jhd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jhd_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SCAN_SHIFT PASS     8 chains of 3,614 or 3,615 flops, 28,915 scan flops
   CHECK_CELLS PASS    5,827 hold buffers, 470.45 of 19,062.48 um2 (2.47%, limit 10%)
   PASS port_nets: 273 output nets within the bound (span 8 um, routed wire 12 um); 273 routed

Run full-pass-7
===============

The first recording run, full-pass-7 on commit 60c95b8, was stopped after
its first sign-off. The ``crossings`` check failed:

.. code-block:: text

   fail reset/rst_n: rst_n to u_reset_sync.stage[0]: stage 1 of 2 (u_reset_sync.stage[0])
        must feed one flip-flop of its own clock and nothing else, and feeds scan_out[4], u_reset_sync.stage[1]

The stitch on the built tree had ended chain 4 on the reset
synchronizer's first stage. The rule that no chain ends there was in the
script, but the trace from ``rst_n`` to the first stage passed buffers and
inverters only, and the placement repair had sized the ``rst_n`` port
buffer to ``HB1xp67``, a delay buffer, so no first stage was found and the
rule never applied. Commit 8bbcc29 traces through delay buffers too and
stops the flow if no first stage is found. The placed database of both
runs is the same bit for bit.

Before and after
================

The table gives every figure of ``runs/signoff.csv`` for the first
stepping, with the hold buffers and the power classes that moved, against
release 1.1 (run release-1.1, whose figures equal run full-pass-6's).

.. table:: First stepping, release 1.1 against run full-pass-8

   ===============================  =============  =============  =======
   Figure                           release 1.1    full-pass-8    Change
   ===============================  =============  =============  =======
   bench cycles, workload           139,252        139,252        0
   symbols per 1,000 cycles         966            966            0
   synthesized cells                87,571         87,479         -0.1%
   die area                         67,379.4 um2   67,379.4 um2   0
   core area                        66,144.7 um2   66,144.7 um2   0
   cell area                        20,582.3 um2   19,062.5 um2   -7.4%
   routed wire length               1,235,570 um   1,154,400 um   -6.6%
   setup slack, SS                  +24.4 ps       +5.8 ps        -76%
   hold slack, FF                   +9.3 ps        +8.0 ps        -14%
   timed endpoints                  121,244        121,276        +0.0%
   exceptions, excepted endpoints   2, 0           2, 0           0
   power at TT, workload            90.21 mW       57.11 mW       -36.7%
   hold buffers                     16,877         5,827          -65%
   hold buffers, share of area      6.75%          2.47%          --
   SLVT share of cells              14.56%         8.58%          --
   worst signal transition, SS      106.0 ps       118.4 ps       +12%
   worst clock net, SS              87.5 ps        87.6 ps        +0.1%
   clock-pin slew, TT               46.1 ps        30.3 ps        -34%
   port register skew, SS/TT/FF     14.9/12.2/10.5 13.4/12.7/12.8 --
   static IR drop                   0.64%          0.40%          --
   ===============================  =============  =============  =======

.. table:: Workload power at TT by class (mW, ``make power-classes``)

   ==================================  ===========  ===========
   Class                               release 1.1  full-pass-8
   ==================================  ===========  ===========
   banks, clock pins                   19.37        0.54
   tables and index, clock pins        14.53        4.84
   reorder, clock pins                 4.84         2.59
   memories, fixed figure              25.60        25.60
   memories, other pins and leakage    2.33         2.17
   clock tree                          6.39         6.07
   RTL clock gates                     0.14         0.19
   registers                           11.61        11.14
   crossbar                            0.15         0.12
   hold buffers                        0.10         0.11
   port buffers                        0.03         0.04
   repair buffers                      3.04         2.00
   other logic                         2.08         1.69
   total                               90.21        57.11
   ==================================  ===========  ===========

Three figures are worse than release 1.1's by more than 2%.

- Setup at SS fell to +5.8 ps, on ``m_axis_tready`` into the egress data
  registers. The path carries six hold buffers, about 220 ps, and keeps
  +94.7 ps of hold at FF once extracted, against +32.2 ps in release 1.1.
  The hold repair after global routing padded it: on the global route
  estimate at the fast corner the egress registers' branch
  (``clkbuf_leaf_1_clk`` to ``clkbuf_leaf_149_clk``) arrives at 314.4 ps
  against 257.1 ps on the placement estimate, 83 ps after the input's
  reference register, and the repair stopped only at its 15 ps setup
  margin. It is the estimate's overpricing of some clock branches that run
  hold-margin found, on a branch that is now critical. Why the estimate
  prices this branch so high was not traced.
- Hold at FF fell from +9.3 to +8.0 ps, since the repair margin is now 10
  ps instead of 15 (specification, section 9.2).
- The worst signal transition rose from 106.0 to 118.4 ps at SS, at
  ``u_dispatch._2583_/A``, driven by a hold buffer (``hold40917``, BUFx2).
  It is within the first stepping's 140 ps limit, and the late change
  repairs the second stepping's pins to 100 ps.

Memory clocks and recurrences
=============================

Every memory is gated. The enables meet setup at their gates with 186 ps
or more at SS. The recurrences' worst setup slack at SS is below, and
neither two-cycle recurrence lost slack over its two stages.

.. table:: Recurrence setup slack at SS (ps)

   ================================  ===========  ===========
   Path                              release 1.1  full-pass-8
   ================================  ===========  ===========
   skim, stage A (to table address)  +108.4       +88.5
   skim, stage B (from table data)   +151.4       +190.2
   lanes, stage A                    +81.8        +81.7
   lanes, stage B                    +56.9        +97.7
   ================================  ===========  ===========

The clock tree report gives the nominal insertion delays below. The
registers' spread at SS fell from 109.6 ps to 52.0 ps. In release 1.1 the
latest registers, up to 489.3 ps, were the bank read and reader registers
behind the crossbar's 13 clock gates, spread over up to 125 um of a 65 um
tall region (run scan-leaf-1). In the sized region those groups are
compact, and the latest register arrives at 425.4 ps. The tree's own
settings were not changed. The memories' clock pins lie within 22.6 ps of
the registers' mean at SS, against 32.4 ps in release 1.1.

.. table:: Clock insertion delay at SS, TT and FF (ps, least / mean / most)

   ==============  ======  =====================  =====================  =====================
   Sinks           Count   SS                     TT                     FF
   ==============  ======  =====================  =====================  =====================
   registers       28,915  373.4 / 395.5 / 425.4  272.7 / 292.4 / 313.7  216.0 / 234.4 / 254.3
   port registers  412     381.4 / 391.9 / 397.5  279.1 / 292.5 / 299.1  221.8 / 236.6 / 243.9
   memories        16      399.1 / 409.6 / 418.0  299.6 / 304.1 / 311.3  237.1 / 244.9 / 250.9
   ==============  ======  =====================  =====================  =====================

Second stepping
===============

The late change ran by its unchanged method on the new routed database,
with its hold margin of 8 ps (specification, section 10). It added 48
cells, 0.04% of the start's instances, and resized, moved or removed none,
and the frozen table found no change (7 of 7). Its own log reads:

.. code-block:: text

   ECO before, sign-off parasitics: fast worst setup 297.7 ps, hold 3.1 ps
   ECO cells: 48 added, 0 start cells resized, 0 moved, 0 removed
   ECO after, extracted: fast worst setup 291.1 ps, hold 8.1 ps

.. table:: Second stepping, release 1.1 against run full-pass-8

   ===============================  =============  =============
   Figure                           release 1.1    full-pass-8
   ===============================  =============  =============
   setup slack, SS                  +24.4 ps       +9.6 ps
   hold slack, FF (10 ps)           +3.1 ps        +7.6 ps
   cells added by the late change   86             48
   worst signal transition, SS      94.6 ps        91.6 ps
   cell area                        20,588.3 um2   19,065.9 um2
   routed wire length               1,235,690 um   1,154,460 um
   power at TT, workload            90.21 mW       57.11 mW
   ===============================  =============  =============

The aim of at least +5 ps of hold at FF is met, and so is the aim of
hold buffers under 3% of cell area: ``scripts/check_cells.py`` on the
second stepping's DEF counts 5,846 hold buffers, 471.56 of 19,065.89 um2
(2.47%), and 8.58% SLVT cells. Setup is worse than release
1.1's by the same cause as the first stepping's. The second stepping's
own checks of ``make signoff`` (its scan shift, port nets,
late change check and clock tree reports) ran in release run release-1.2,
not here.

Not checked
===========

The sign-off's DRC judges the 140 of the die's windows that it samples
and leaves its stock markers unjudged (65,893), and LVS extracts no
devices. Paths through the memories are timed with typical views under a
10% derate. The views and their read-back ran in release run
release-1.2, not here.
