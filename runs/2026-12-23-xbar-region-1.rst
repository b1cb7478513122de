.. =============================================================================
.. 2026-12-23-xbar-region-1.rst    Crossbar region sized from its group
.. =============================================================================

===================================================
Run xbar-region-1: the crossbar region sized to fit
===================================================

In release 1.1 the crossbar's placement region reached from the south band
to the banks' halo, 65.27 um under the 213.76 um bank row (13,952 um2). At
global placement it held 983 um2 of cells, 7.1% of its free area, and the
placer kept every other cell out of it although its type is INCLUSIVE. The
crossbar settled in a half disc under the middle of the row, no lower than
y = 40.5 um, and the rest of the region stayed empty. The rest of the core
then held 15,476 um2 in 27,029 um2 (57.3%), over ``PLACE_DENSITY`` (0.55),
so the placer raised its target to 0.58 and later to 0.64 (GPL-0302,
GPL-0079).

The fix sizes the region from its group's cell area: the registers at the
area of their scan flops (612 um2), the gates counted twice for the
repairs' buffers that join the group (2 x 373 um2), at a density of 0.55.
That gives 2,470 um2, and the region now reaches 11.66 um under the row,
from y = 66.69 to 78.35 um. The rest of the core gains the freed rows. The
derivation is in the specification's floorplan section (8.2).

Runs
====

Both layouts were built in one clone with ``build/`` linked to an empty
folder, at ``THREADS=4 ROUTE_THREADS=4``, one at a time:

.. code-block:: text

   commit 0f116ef (release 1.1's scripts)   make flow-place flow-cts flow-grt     3 min 43 s
   the fix                                    make flow-place flow-cts flow-grt     3 min 37 s
   the fix                                    make flow-route flow-final            1 min 6 s

The first build's global-routing database is release 1.1's bit for bit
(``5_1_grt``, SHA-1 6fd4ec24a6ea...), so the final figures of release 1.1
below are from its release run's flow report. The fix's floorplan log
reads:

.. code-block:: text

   Crossbar below the row: 1032 read register cells, 650 reader register cells, 2706 gates
   Crossbar region: registers 612 um2, gates 373 um2 (x 2.0), 2470 um2 at density 0.55, 11.66 um under the row

Before and after
================

The table gives the flow's own figures at each stage. Slack at placement
is with ideal clocks at SS. At global routing, the first setup row is the
stage repair's own view before it works (slack over its 15 ps margin,
with wires taken a little worse), and the second is the stage's report
after it. The final rows are the flow's report on its own extraction.

.. table:: Release 1.1 against the sized region

   ==============================================  =====================  ===================
   Figure                                          release 1.1            xbar-region-1
   ==============================================  =====================  ===================
   region under the row                            65.27 um, 13,952 um2   11.66 um, 2,492 um2
   global placement, rest of core utilization      57.3%                  40.3%
   global placement, region utilization            7.1%                   39.6%
   placer's final target density                   0.64                   0.55
   global placement wire length (HPWL)             981,429 um             977,274 um
   placed WNS, flop to flop                        +35.3 ps               +43.7 ps
   placed WNS, flop to memory                      +33.6 ps               +57.6 ps
   placed WNS, memory to flop                      +47.6 ps               +116.7 ps
   placed WNS, flop to output                      +82.8 ps               +189.6 ps
   global route, overflow of the first routes      74,955                 39,973
   global route, overflow after its passes         727                    126
   global route, overflow at the end of the stage  924                    75
   tightest gcell                                  110%                   104%
   global route wire length                        1,480,404 um           1,423,953 um
   setup before the stage's repair, WNS / TNS      -149.6 / -66,022.7 ps  +13.2 / -1.8 ps
   endpoints that the repair found failing         866                    1
   setup after the stage's repair, WNS / TNS       +24.3 ps / 0           +30.7 ps / 0
   hold buffers added at global routing            6,618                  8,780
   cell area after global routing                  20,582 um2             20,213 um2
   region at global routing, cells / utilization   1,373 um2, 9.8%        1,284 um2, 51.5%
   rest of core at global routing, utilization     70.2%                  48.7%
   detailed route wire length                      1,235,567 um           1,172,444 um
   vias                                            1,332,071              1,314,893
   router violations, first pass / last            11,383 / 0             9,462 / 0
   final setup WNS / TNS                           +16.7 ps / 0           +43.9 ps / 0
   final hold WNS / TNS                            +11.2 ps / 0           -2.2 ps / -2.2 ps
   final setup skew / hold skew                    221.4 / 158.0 ps       256.7 / 175.5 ps
   slew, capacitance and fanout misses             0                      0
   standard cells, final                           141,228                137,617
   cell area, final                                20,799.8 um2           20,431.1 um2
   ==============================================  =====================  ===================

In release 1.1, 706 of the 760 entries of the stage's last congestion
report lay in the bank channels between x = 100 and 300 um, along the
banks' pin edges and at the channels' mouths (tightest gcell at (202.9,
78.7) um). With the region sized, the report holds 74 entries between x =
100 and 260 um: 33 in the channels, 28 in the region and 13 below it
(tightest at (176.7, 70.7) um, in the region). The placement picture
shows the region filled from end to end, and lane, skim and reorder logic
in the rows below it.

Hold
====

The flow's final report has one hold miss at its fast corner: the scan
input ``scan_in[0]`` to ``u_ingress.capture_data[100]/SI``, -2.21 ps. In
that report the port's reference clock reaches 212.8 ps and the capture
register's clock 247.8 ps. Global routing's repair had left every hold
path at 15 ps or more on its estimate, so detailed routing took about 17
ps from this one. The clock tree was built anew on the new placement, and
the flow's setup skew grew from 221.4 to 256.7 ps. The repair at global
routing also added 8,780 hold buffers against 6,618, and its worst
endpoint, before and after, was a scan input (SI).

Sign-off timing
===============

The sign-off's slack, clocks and electrical groups ran on the routed
layout (``signoff run signoff/jhd_slice.toml --only slack,clocks,electrical
-j 4``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 632 s
   PASS  slack        36 of 36 items passed, 635 s
   PASS  clocks       10 of 10 items passed, 1386 s
   figures: period_ns=1.111 setup_slack_ns=0.052628 hold_slack_ns=0.004008
   SIGNOFF PARTIAL jhd_slice (not signed off): 3 passed; not run: lock, design, ...

On the sign-off's extraction the port path above keeps 4.0 ps of hold at
FF, in both modes, and is the worst hold path of the layout. The next is a
crossbar path, ``g_lane[0].u_lane.written[0][44]`` to
``u_bank_array.g_response[1].response_data[14]``, at 5.0 ps. The port
registers' clocks lie within 9.1, 9.8 and 12.7 ps of their mean at SS, TT
and FF (release 1.1: 14.9, 12.2 and 10.5 ps). Paths that touch the
memories are estimates, since their timing views are typical only. The
table compares the figures with release 1.1 (run full-pass-6) and adds
those of ``scripts/check_cells.py`` on the routed DEF.

.. table:: Sign-off figures, release 1.1 against the sized region

   ======================================  ==============  ==============
   Figure                                  release 1.1     xbar-region-1
   ======================================  ==============  ==============
   setup slack, SS, func                   +24.4 ps        +52.6 ps
   hold slack, FF                          +9.3 ps         +4.0 ps
   shift setup, SS                         +7,698.8 ps     +7,720.3 ps
   worst signal transition, SS             106.0 ps        100.3 ps
   standard cells                          133,767         130,156
   cell area                               20,582.3 um2    20,213.5 um2
   hold buffers, share of cell area        6.75%           8.10%
   SLVT share                              14.56%          5.67%
   ======================================  ==============  ==============

Setup gained 28 ps at SS. The worst path is now a skim path,
``u_skim.bc_size[3]`` to ``u_skim.predictor[1][0][9]``, where release 1.1
had a lane path (``g_lane[1].u_lane.bit_pointer[3]`` to
``g_lane[1].u_lane.ab_room[6]``). Hold lost 5.3 ps, so the late change,
which raises the hold uncertainty to 10 ps, starts from a path that misses
by about 1 ps. The hold buffers grew to 8.10% of the cell area, against
the limit of 10%.

Late change
===========

The late change ran on this layout with the parasitics of the sign-off
run above (``make flow-eco``, ``ECO_SPEF_DIR`` set to that run's folder),
then its equivalence proof, the sign-off's slack and electrical groups on
the second stepping and ``make late-change-check``:

.. code-block:: text

   ECO before, sign-off parasitics: fast worst setup 339.9 ps, hold -3.5 ps
   ECO cells: 46 added, 0 start cells resized, 0 moved, 0 removed
   ECO after, extracted: fast worst setup 336.3 ps, hold 5.2 ps
   (the equivalence proof: exit status 0)
   PASS  electrical   13 of 13 items passed, 626 s
   PASS  slack        36 of 36 items passed, 629 s
   figures: period_ns=1.111 setup_slack_ns=0.052629 hold_slack_ns=0.004541
   PASS signal_slew: 0 of 130072 signal nets at or over 100 ps at SS (worst net30613, 91.1 ps)
   PASS signal_slew: 0 of 130072 signal nets at or over 100 ps at FF (worst g_lane[1].u_lane.u_source._0850_, 70.2 ps)

The second stepping keeps +52.6 ps of setup at SS and +4.5 ps of hold at
FF with 10 ps of uncertainty (release 1.1: +24.4 and +3.1 ps), and the
late change added 46 cells against 86. Its worst hold path is now the
read register ``u_bank_array.g_bank[7].data[69]``.

Not checked
===========

Run on this layout besides the above: CI's checks of the placed design
(``make flow-ci``, exit status 0, 898 cells inside macro halos before
detailed placement, not judged there), the equivalence proofs of its
placed and routed netlists (``make flow-equiv`` and ``make routed-equiv``,
exit status 0), ``make port-nets`` on the first stepping (PASS, 273
output nets) and ``scripts/check_cells.py`` on both steppings (PASS).

Not run: the rest of the sign-off and of the own checks of ``make
signoff`` (among them DRC, LVS, power and IR drop, mutants, the bench on
netlists, the scan shift simulation and the record's 2% comparison), the
clocks group on the second stepping, the hand-off views and the early
sign-off. The
region's type was tried as EXCLUSIVE through placement only, from the
same floorplan: the rest of the core had the same free area (38,358 um2),
no other cell stood in the region after legalization, and the global
placement wire length was 971,227 um against 977,274 um, so the type was
left as it was.
