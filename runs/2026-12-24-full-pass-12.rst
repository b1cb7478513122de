.. =============================================================================
.. 2026-12-24-full-pass-12.rst    Recording run of release 1.4 on its commit
.. =============================================================================

======================================================
Run full-pass-12: recording run of release 1.4
======================================================

Release 1.4 is commit 795df2b. It holds the fill-run mend of run record
fill-runs-1 (RTL a4ffb0a, bench run ``fill_runs``) and the late change's
goal of 3,440 cells, 3% of the first stepping's 114,684 cells that the
trial layout of that record counted. This run laid out all three
configurations from that commit and renewed ``runs/signoff.csv``. It ran
on a clean clone of 795df2b with ``build/`` linked to an empty folder and
an empty home folder, and then, in the same checkout:

.. code-block:: text

   make signoff JOBS=8 THREADS=4 SIGNOFF_FLAGS=--record     186 minutes, exit status 0
   make handoff RUN_NAME=full-pass-12                       exit status 0
   make views-check                                          exit status 0
   make routed-equiv                                         exit status 0
   make hold-margin-report                                   the steppings and the grade
   make power-classes                                        the first stepping and the grade

The recording rewrites ``runs/signoff.csv`` in the checkout, so the file
was put back to the commit's copy before the hand-off, and the new record
went into commit 079b9b4. The first stepping's sign-off figures equal
those of the trial layout in run record fill-runs-1 (setup +33.0 ps, wire
length 1.1848 m, 57.69 mW), since the flow repeats exactly at four
threads. The sign-off refuses ``--record`` together with ``--release``,
so the release bars were not applied in this run.

900 MHz steppings
=================

.. code-block:: text

   SIGNOFF PASS jhd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN_SHIFT PASS
   CHECK_CELLS PASS
   PASS port_nets: 273 output nets within the bound (span 8 um, routed wire 12 um); 273 routed
   FOUR_STATE PASS
   ECO cells: 39 added, 0 start cells resized, 0 moved, 0 removed
   eqcheck exit 0
   SIGNOFF PASS jhd_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS signal_slew: 0 of 114379 signal nets at or over 100 ps at SS (worst net38558, 95.5 ps)
   PASS signal_slew: 0 of 114379 signal nets at or over 100 ps at FF (worst net32212, 69.1 ps)

Every own check of both steppings passed: scan shift, cell counts, port
nets, four-state, the late change's counts and check, and the clock tree
reports. The late change ran by its unchanged method on the new routed
database. It read four pins over 100 ps and a hold slack of +5.9 ps at FF
on the sign-off's parasitics, added 39 buffers, moved or resized none,
and its routed netlist was proved equivalent to the RTL. Its goal is
3,440 cells.

The table compares the steppings with run full-pass-11 (release 1.3).

.. table:: 900 MHz figures against run full-pass-11

   ==================================  ==============  ==============  ==============  ==============
   Figure                              First, fp-11    First, fp-12    Second, fp-11   Second, fp-12
   ==================================  ==============  ==============  ==============  ==============
   setup slack, SS                     +70.8 ps        +33.0 ps        +70.8 ps        +33.0 ps
   hold slack, FF                      +11.2 ps        +11.0 ps        +7.1 ps         +7.3 ps
   shift setup slack, SS               +7,665.8 ps     +7,684.7 ps     +7,665.8 ps     +7,685.8 ps
   setup slack, TT                     +230.6 ps       +221.9 ps       the same        +221.8 ps
   worst signal transition, SS         93.6 ps         103.7 ps        93.6 ps         95.5 ps
   worst clock net, SS                 86.9 ps         89.3 ps         the same        the same
   clock-pin slew, TT                  33.3 ps         28.4 ps         33.3 ps         28.4 ps
   mean register clock arrival, SS     388.1 ps        424.7 ps        the same        the same
   port register skew, SS / TT / FF    21.3/15.7/13.4  13.0/10.1/8.8   the same        the same
   hold slack to an output, FF         +63.8 ps        +63.2 ps        +58.8 ps        +58.2 ps
   placed standard cells               112,999         114,684         113,011         114,723
   synthesized cells                   87,314          87,474          the same        the same
   hold buffers, share of cell area    1.44%           1.25%           1.44%           1.25%
   SLVT share of cells                 8.55%           7.30%           8.55%           7.30%
   cells added by the late change      --              --              12              39
   power at TT, workload               56.99 mW        57.69 mW        56.99 mW        57.69 mW
   static IR drop, VDD / VSS           0.37 / 0.34%    0.40 / 0.42%    the same        the same
   DRC markers of the stock deck       65,249          64,385          65,249          64,393
   global route overflow               65              65              --              --
   throughput, workload                966             972             966             972
   ==================================  ==============  ==============  ==============  ==============

The figures that came out more than 2% worse, and their causes:

- Setup slack at SS, +70.8 to +33.0 ps. The worst path now runs inside
  the ingress, from ``u_ingress.packet_left[9]`` to
  ``u_ingress.claim_end[1][15]``, logic that the mend does not touch, where
  run full-pass-11's ran inside the reorder. Synthesis gave 160 more
  cells (87,474 against 87,314), and the placement moved with them. Why the ingress path lost its slack on the
  new placement was not traced further.
- Setup slack at TT, +230.6 to +221.9 ps (no limit at TT), not traced.
- Worst signal transition at SS, 93.6 to 103.7 ps on the first stepping
  (``hold42987/Y``, a hold buffer, limit 140 ps). Two signal nets of the
  first stepping lie between 100 and 140 ps at SS, and the late change
  brings them under 100 ps. Of its 39 cells against release 1.3's 12, 22
  are slew buffers and 17 hold buffers (its log). The second stepping's worst is 95.5 ps
  (``rebuffer7215/A``, limit 100 ps).
- Worst clock net at SS, 86.9 to 89.3 ps
  (``clknet_2_0__f_g_lane_0__u_lane_u_code__0008_``, a BUFx10 with eight
  loads), within the 90 ps aim. The tree was built again on the new
  placement.
- Mean register clock arrival at SS, 388.1 to 424.7 ps. Every sink group
  moved by 36 to 40 ps with the same spread (54.1 ps against 54.6), so the
  change lies above the leaves. The cause was not traced, and run
  full-pass-11's database is not kept for a comparison. The port budgets
  count from the mean, and the port register skew fell to 13.0 ps.
- Static IR drop, 0.37 / 0.34% to 0.40 / 0.42% (limit 2%). The worst point
  is at the skim table's clock gate, in the unit that the mend grew. It was
  not traced further.

The sign-off's RTL comparison rests the same two registers of each
stepping (``u_ingress.claim_end[0][10]`` and ``[1][10]``) on 64 random runs
of 20,000 cycles. The late change's own equivalence job proved the second
stepping's whole routed netlist, and ``make routed-equiv`` proved those of
the first stepping and of the grade (section 4).

The mutant check left seven survivors in each configuration (1, 5, 22,
29, 96, 101 and 108), listed with their reasons in the testbench cases
document, section 4.

The 1 GHz grade
===============

.. code-block:: text

   SIGNOFF PASS jhd_slice_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN_SHIFT PASS
   PASS slvt: 17283 of 126836 standard cells are SLVT (13.63%, limit 35%)
   PASS hold_buffers: 2748 hold buffers, 225.42 of 20100.92 um2 (1.12%, limit 10%)
   PASS port_nets: 273 output nets within the bound (span 8 um, routed wire 12 um); 273 routed
   PASS die: ( 0 0 ) ( 409104 164700 ) at 1000 per um, equal to the reference
   PASS pins: 433 pins equal to the reference in direction, layer, shape, place and orientation
   PASS pin order: 433 pins in the reference's order

The grade's figures against run full-pass-11 are given below.

.. table:: 1 GHz grade against run full-pass-11

   ==================================  ==============  ==============
   Figure                              fp-11           fp-12
   ==================================  ==============  ==============
   setup slack, SS                     +29.5 ps        +35.9 ps
   hold slack, FF                      +9.7 ps         +9.5 ps
   shift setup slack, SS               +7,640.6 ps     +7,680.4 ps
   worst signal transition, SS         85.3 ps         85.5 ps
   worst clock net, SS                 85.2 ps         78.1 ps
   clock-pin slew, TT                  30.6 ps         30.3 ps
   port register skew, SS / TT / FF    17.1/11.1/8.0   13.6/15.6/16.7
   synthesized cells                   88,239          89,338
   placed standard cells               121,221         126,836
   SLVT share of cells                 7.29%           13.63%
   hold buffers, share of cell area    1.12%           1.12%
   power at TT, workload               63.52 mW        64.47 mW
   static IR drop, VDD / VSS           0.71 / 0.39%    0.90 / 0.70%
   DRC markers of the stock deck       65,959          65,196
   global route overflow               165             163
   throughput, workload                966             972
   ==================================  ==============  ==============

The grade's worst setup path at SS now runs from ``m_axis_tready`` into
``u_reorder.m_axis_tdata[36]``. The figures more than 2% worse:

- SLVT share, 7.29 to 13.63% of cells (limit 35%), and 5,615 more placed
  cells. Synthesis gave the grade 1,099 more cells, and its repair took
  more cells to SLVT at 1.000 ns. Which paths drew them was not traced.
- Port register skew at TT and FF, 11.1 and 8.0 to 15.6 and 16.7 ps (bound
  50 ps). The earliest port register is ``u_ingress.capture_data[67]``.
  The tree was built again; not traced further.
- Static IR drop, 0.71 / 0.39% to 0.90 / 0.70% (limit 2%), worst at the
  clock leaf buffer ``clkbuf_leaf_143_clk``, with 8,442 more SLVT cells and
  1.5% more power. Not traced further.
- Hold slack at FF, +9.7 to +9.5 ps (2.4% lower), within the repair's
  margin over the 10 ps uncertainty.

Port hold, views and equivalence
================================

``make handoff`` wrote the three hand-off folders, each ``MANIFEST.txt``
naming run full-pass-12 and commit 795df2b (15, 16 and 15 files). ``make
views-check`` passed for all three (``VIEWS_CHECK PASS base``, ``eco`` and
``1g``: 0 failed): 1,170 arcs at each of SS, TT and FF within 5 ps of the
layout, largest difference 0.27 ps, and the abstract's size, pins, edge and
order as the layout has them. ``make routed-equiv`` proved the routed
netlists of the first stepping and of the grade equivalent to the RTL
(``EQUIVALENT (exit 0)`` for each). The figures by port group are in the
integration notes, sections 3, 3.1 and 6.3.

Port hold at FF by group (``make hold-margin-report``, extracted, ps; the
second stepping with its own constraints read after the first's, the grade
with ``JHD_GRADE=1g``) is given below, with run full-pass-11's first
stepping for comparison.

.. code-block:: text

   group          first   second  grade   first, fp-11
   ingress_in     14.3     9.3    24.0    25.5
   egress_ready   32.0    27.0    33.0    39.4
   reset          31.3    26.3    42.2    30.3
   scan_in        12.7     7.7    24.1    27.2
   ingress_ready  87.7    82.7    97.6    96.3
   egress_out     75.8    70.8    67.9    80.2
   scan_out       63.2    58.2    53.7    63.8

The input groups of both steppings lost 7 to 14 ps against run
full-pass-11, and every group keeps a positive slack with its stepping's
hold uncertainty. The worst
ingress input now runs from ``s_axis_tdata[102]`` to its capture register
and the worst scan input from ``scan_in[0]`` to the first flop of chain 0.
In the report's worst ``scan_in`` path the capture register's clock
arrives at 268.5 ps at FF, 35 ps after the mean arrival from which the
input budget counts, where in run full-pass-11 the ingress capture
registers were the earliest port registers. Why their clock leaves moved
was not traced.

The power by cell class (``make power-classes``) of the first stepping and
the grade sums to the sign-off's total in each (57.691 and 64.471 mW).

Not checked
===========

DRC judges the windows that the sign-off samples, with the stock markers
unjudged, LVS extracts no device, and the memories have typical timing
views only. The release bars were not applied to this run's layouts.
