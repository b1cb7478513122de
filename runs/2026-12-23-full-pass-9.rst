.. =============================================================================
.. 2026-12-23-full-pass-9.rst    Recording run of the three configurations
.. =============================================================================

=====================================================
Run full-pass-9: recording run of all configurations
=====================================================

This run renewed ``runs/signoff.csv`` for the three configurations of
release 1.3: the 900 MHz slice's first and second steppings and the 1 GHz
grade. It ran on a clean clone of commit 89cf16d with ``build/`` linked to
an empty folder, as ``make signoff JOBS=8 THREADS=4 SIGNOFF_FLAGS=--record``,
which laid out both layouts side by side and then ran each sign-off and
its own checks. The 900 MHz layout is bit for bit that of run
grt-estimate-1 (``6_final.def`` SHA-1 c04d0178...).

900 MHz steppings
=================

.. code-block:: text

   SIGNOFF PASS jhd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN_SHIFT PASS
   CHECK_CELLS PASS
   PASS port_nets: 273 output nets within the bound (span 8 um, routed wire 12 um); 273 routed
   FOUR_STATE PASS
   ECO cells: 53 added, 0 start cells resized, 0 moved, 0 removed
   SIGNOFF PASS jhd_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS signal_slew: 0 of 113418 signal nets at or over 100 ps at SS (worst net31640, 91.3 ps)

Every own check of both steppings passed: scan shift, cell counts, port
nets, four-state, the late change's counts and check, and the clock tree
reports. The record item is not applicable in a recording run, which
writes the figures instead of comparing them.

.. table:: 900 MHz figures against release 1.2 (run release-1.2 against this run)

   ==================================  ==============  ==============  ==============  ==============
   Figure                              First, 1.2      First, 1.3      Second, 1.2     Second, 1.3
   ==================================  ==============  ==============  ==============  ==============
   setup slack, SS                     +5.8 ps         +28.4 ps        +9.6 ps         +28.4 ps
   hold slack, FF                      +8.0 ps         +10.3 ps        +7.6 ps         +7.6 ps
   shift setup slack, SS               +7,698.5 ps     +7,699.0 ps     +7,697.3 ps     +7,699.0 ps
   worst signal transition, SS         118.4 ps        109.2 ps        91.6 ps         91.3 ps
   worst clock net, SS                 87.6 ps         81.8 ps         the same        the same
   clock-pin slew, TT                  30.3 ps         30.2 ps         30.3 ps         30.2 ps
   port register skew, SS / TT / FF    13.4/12.7/12.8  12.4/11.9/11.5  the same        the same
   placed standard cells               115,865         113,274         115,913         113,327
   hold buffers, share of cell area    2.47%           1.32%           2.47%           1.32%
   SLVT share of cells                 8.58%           9.62%           8.58%           9.62%
   cells added by the late change      --              --              48              53
   late change goal                    --              --              3,816           3,398
   power at TT, workload               57.11 mW        57.09 mW        57.11 mW        57.09 mW
   static IR drop, VDD / VSS           0.40 / 0.34%    0.40 / 0.35%    the same        the same
   DRC markers of the stock deck       65,893          64,338          --              64,342
   throughput, workload                966             966             966             966
   ==================================  ==============  ==============  ==============  ==============

Two figures are worse by more than 2%. The SLVT share rose from 8.58% to
9.62% of cells: the hold repair after global routing now adds 900 buffers
instead of 3,705, all RVT, so the cell count fell and the share of the
unchanged SLVT cells of the earlier stages rose; the count of SLVT cells is
10,900. The late change added 53 cells against 48, on a start with 2,805
fewer hold buffers, whose hold at FF with 10 ps of uncertainty it repairs
(+7.6 ps in both releases).

The 1 GHz grade
===============

The grade's first sign-off in this run failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 495 s
         fail registers: 3 of 28931 registers' next states differ from the synthesised netlist:
         u_ingress.g_queue_slot[0].entry[128], u_ingress.g_queue_slot[1].entry[128], u_ingress.g_queue_slot[2].entry[128]
   ERROR power        ... BENCH FAIL: test=workload: ring 1 beat 0 (image 0, block 0): tuser 9, expected 1 (edge 294)

``entry[128]`` is the ingress queue's copy of ``capture_keep[0]``. In the
routed netlist its D input came from ``entry[133]`` of slot 0, through
``load_slew37133``, the port buffer of ``scan_out[4]`` and an inverter. At
placement chain 4 ended on ``capture_keep[0]``, whose output net also fed
the queue, and the slew repair had put a buffer on that net that drove
both the scan output's net and the inverter to the queue. When the clock
tree hook stitched the chains again, chain 4 ended on ``entry[133]``, and
``scan_drive_output`` took that buffer for the port's own and rewired its
input to the new last flop, which carried the inverter with it. The 900
MHz layout had no such port, and its equivalence and workload passed.

The fix (commit e1a4d67) rewires a scan output's buffer only when it
drives the port alone; otherwise the port moves to the new last flop's net.
The 900 MHz layout was built again with the fix and compared with this
run's. The grade was built again and its sign-off ran again with
``--record`` (commit 55e162c):

.. code-block:: text

   FAIL  power        2 of 3 items passed
         fail period/clk: the workload test=workload runs clk at 1.111 ns, and the mode func signs it off at 1 ns

The second sign-off passed every other group. The grade's configuration
now passes the bench the grade's period for the workload (commit 7f919d1),
and the third sign-off, with ``--record``, and the grade's own checks
passed:

.. code-block:: text

   SIGNOFF PASS jhd_slice_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN_SHIFT PASS
   CHECK_CELLS PASS
   PASS port_nets: 273 output nets within the bound (span 8 um, routed wire 12 um); 273 routed
   PASS die: ( 0 0 ) ( 409104 164700 ) at 1000 per um, equal to the reference
   PASS pins: 433 pins equal to the reference in direction, layer, shape, place and orientation
   PASS pin order: 433 pins in the reference's order

.. table:: The grade (run full-pass-9)

   ==================================  ==============  ==============
   Figure                              Limit           Grade
   ==================================  ==============  ==============
   setup slack, SS, 1.000 ns           0               +33.1 ps
   hold slack, FF, 10 ps uncertainty   0               +8.1 ps
   shift setup slack, SS               0               +7,670.4 ps
   worst signal transition, SS         100 ps          83.5 ps
   worst clock net, SS                 100 ps          83.1 ps
   clock-pin slew, TT                  60 ps           29.3 ps
   port register skew, SS / TT / FF    50 ps           10.9/9.5/10.6
   placed standard cells               96,000 logic    122,222
   hold buffers, share of cell area    10%             1.43%
   SLVT share of cells                 35%             12.83%
   power at TT, workload               --              64.74 mW
   static IR drop, VDD / VSS           2%              0.41 / 0.39%
   throughput, workload                950             966
   ==================================  ==============  ==============

The sign-off's RTL comparison rests one register of the grade
(``u_ingress.claim_end[0][10]``) on random cycles; the project's own proof
of the grade's routed netlist passed (exit status 0).

Hand-off, views and equivalence
===============================

The hand-off views of all three were written (``make handoff-views`` for
each, run full-pass-9; the grade's from a copy of its second sign-off's
parasitics, which the third reproduces from the same layout), and read
back: ``VIEWS_CHECK PASS`` for base, eco and 1g, 1,170 arcs at each of SS,
TT and FF, worst difference 0.27 ps against the 5 ps tolerance. The
routed netlists of the first stepping and of the grade were proved equal
to the RTL (``make routed-equiv``, exit status 0 both).

Not checked
===========

The grade's per-group port hold at FF (``make hold-margin-report``) was not
run to its end. This is a recording run, not the release run of release
1.3, which is still to be made on a clean checkout of the closing commit.
