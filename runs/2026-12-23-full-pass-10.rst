.. =============================================================================
.. 2026-12-23-full-pass-10.rst    Recording run of release 1.3
.. =============================================================================

======================================================
Run full-pass-10: recording run of release 1.3
======================================================

Release 1.3 is commit 704c5b8. It holds the four port-fault mends of run
record port-faults-1 and the 1 GHz grade of run full-pass-9. This run laid
out all three configurations again from that RTL and renewed
``runs/signoff.csv``. It ran on a clean clone of 704c5b8 with ``build/``
linked to an empty folder:

.. code-block:: text

   make signoff JOBS=8 THREADS=4 SIGNOFF_FLAGS=--record     158 minutes, exit status 2

The three sign-offs passed and the run failed on the grade's outline
check (see Outline below). ``make handoff``, ``make views-check`` and ``make
routed-equiv`` were started after it and stopped once the failure was
read; none of their results is used. The sign-off refuses ``--record``
together with ``--release`` ("CI and
releases compare figures with the record; write it in a run of your
own"), so the release bars have not yet been applied to release 1.3.

900 MHz steppings
=================

.. code-block:: text

   SIGNOFF PASS jhd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN_SHIFT PASS
   CHECK_CELLS PASS
   PASS port_nets: 273 output nets within the bound (span 8 um, routed wire 12 um); 273 routed
   FOUR_STATE PASS
   ECO cells: 25 added, 0 start cells resized, 0 moved, 0 removed
   eqcheck exit 0
   SIGNOFF PASS jhd_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS signal_slew: 0 of 113092 signal nets at or over 100 ps at SS (worst net37555, 91.2 ps)

Every own check of both steppings passed: scan shift, cell counts, port
nets, four-state, the late change's counts and check, and the clock tree
reports. The late change ran by its unchanged method on the new routed
database and added 25 buffers, none moved or resized.

The table compares the first and second steppings with run full-pass-9
(release 1.3's layouts before the mends).

.. table:: 900 MHz figures against run full-pass-9

   ==================================  ==============  ==============  ==============  ==============
   Figure                              First, fp-9     First, fp-10    Second, fp-9    Second, fp-10
   ==================================  ==============  ==============  ==============  ==============
   setup slack, SS                     +28.4 ps        +57.2 ps        +28.4 ps        +57.2 ps
   hold slack, FF                      +10.3 ps        +10.8 ps        +7.6 ps         +7.6 ps
   shift setup slack, SS               +7,699.0 ps     +7,693.0 ps     +7,699.0 ps     +7,693.0 ps
   worst signal transition, SS         109.2 ps        99.8 ps         91.3 ps         91.2 ps
   worst clock net, SS                 81.8 ps         78.8 ps         the same        the same
   clock-pin slew, TT                  30.2 ps         32.2 ps         30.2 ps         32.2 ps
   port register skew, SS / TT / FF    12.4/11.9/11.5  10.0/6.5/8.4    the same        the same
   placed standard cells               113,274         113,133         113,327         113,158
   synthesized cells                   87,479          87,314          the same        the same
   hold buffers, share of cell area    1.32%           1.46%           1.32%           1.46%
   SLVT share of cells                 9.62%           8.87%           9.62%           8.87%
   cells added by the late change      --              --              53              25
   power at TT, workload               57.09 mW        57.34 mW        57.09 mW        57.34 mW
   static IR drop, VDD / VSS           0.40 / 0.35%    0.37 / 0.33%    the same        the same
   DRC markers of the stock deck       64,338          65,030          64,342          65,036
   global route overflow               53              42              --              --
   throughput, workload                966             966             966             966
   ==================================  ==============  ==============  ==============  ==============

Setup at SS gained 28.8 ps. The worst path of runs grt-estimate-1 and
full-pass-9 ran from the skim's ``bit_pointer`` to its holder register
(``hold_word``), whose enable the mend of fault 1 changed; the enable now
comes from stage B registers. The worst path of this run runs inside the
reorder, from ``order_read`` to ``pick_user``. Hold
buffers rose from 1.32% to 1.46% of cell area (3,344 against 3,022), and
the clock-pin slew at TT from 30.2 to 32.2 ps, with the tree built again;
both stay far inside their limits. The port register skew, the worst
signal transition and the SLVT share improved.

The sign-off's RTL comparison of the second stepping rests one register on
64 random runs of 20,000 cycles; the late change's own equivalence job
proved the whole routed netlist (``eqcheck exit 0``). The late change's
goal of 3,398 cells is 3% of run full-pass-9's 113,274 cells; 3% of this
run's 113,133 is 3,394, and the change added 25.

The 1 GHz grade
===============

.. code-block:: text

   SIGNOFF PASS jhd_slice_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN_SHIFT PASS
   PASS slvt: 8841 of 121221 standard cells are SLVT (7.29%, limit 35%)
   PASS hold_buffers: 2809 hold buffers, 221.65 of 19844.18 um2 (1.12%, limit 10%)
   PASS port_nets: 273 output nets within the bound (span 8 um, routed wire 12 um); 273 routed
   FAIL die: ( 0 0 ) ( 409104 164700 ) at 1000 per um, reference ( 0 0 ) ( 408672 164700 ) at 1000 per um
   FAIL pins: 0 missing, 0 not in the reference, 431 changed
   PASS pin order: 433 pins in the reference's order

The table compares the grade with run full-pass-9.

.. table:: The grade against run full-pass-9

   ==================================  ==============  ==============  ==============
   Figure                              Limit           fp-9            fp-10
   ==================================  ==============  ==============  ==============
   setup slack, SS, 1.000 ns           0               +33.1 ps        +29.5 ps
   hold slack, FF, 10 ps uncertainty   0               +8.1 ps         +9.7 ps
   shift setup slack, SS               0               +7,670.4 ps     +7,640.6 ps
   worst pin transition, SS            100 ps          83.5 ps         85.3 ps
   worst clock net, SS                 100 ps          83.1 ps         85.2 ps
   clock-pin slew, TT                  60 ps           29.3 ps         30.6 ps
   port register skew, SS / TT / FF    50 ps           10.9/9.5/10.6   17.1/11.1/8.0
   placed standard cells               --              122,222         121,221
   synthesized cells                   --              87,839          88,239
   hold buffers, share of cell area    10%             1.43%           1.12%
   SLVT share of cells                 35%             12.83%          7.29%
   power at TT, workload               --              64.74 mW        63.52 mW
   static IR drop, VDD / VSS           2%              0.41 / 0.39%    0.71 / 0.39%
   DRC markers of the stock deck       --              65,211          65,959
   throughput, workload                950             966             966
   ==================================  ==============  ==============  ==============

Setup at 1.000 ns fell by 3.6 ps. The worst path now runs inside the
dispatcher's MCU schedule count (``schedule_remaining``), which the mends
did not change. The port register skew at SS rose from 10.9 to 17.1 ps
(bound 50) and the VDD drop from 0.41% to 0.71% (bound 2%), its worst
point now a clock tree leaf buffer (``clkbuf_leaf_44_clk``) instead of a
memory. The SLVT share fell from 12.83% to 7.29% of cells. The worst
transition, 85.3 ps, is on a clock buffer's input. The grade's layout is
laid out on its own, so none of these follow from the 900 MHz layout.

The sign-off's RTL comparison rests two registers of the grade on 64
random runs of 20,000 cycles; the project's own proof of the grade's
routed netlist (``make routed-equiv``) was not run.

Outline
=======

The floorplan sized the steppings' core from the synthesized cell area at
50%. The mends left 165 fewer cells after synthesis and 72 fewer flip-flops
(the dispatcher's position registers went), and the core came out
406.512 um wide, against the specification's 406.944 um, with the die
408.672 um wide and every signal pin 0.192 um further west. The grade takes
its core as given and kept 406.944 um, so its outline check failed on the
die and on all 431 signal pins. The top level places sixteen slices in a
fixed spine slot, so the release keeps the specification's outline: from
commit 6a4ec86 every configuration takes the core of 406.944 x 162.540 um
as given (run record outline-fix-1).

Hand-off, views and equivalence
===============================

Not made in this run: ``make handoff``, ``make views-check`` and ``make
routed-equiv`` were stopped, and the per-group port hold (``make
hold-margin-report``) and the power classes (``make power-classes``) were
not run.

Not checked
===========

The sign-off under its release bars (``--release``) has not been run on
release 1.3, and the layouts of commit 6a4ec86 have not been signed off. DRC judges the windows that the sign-off samples, with
the stock markers unjudged, LVS extracts no device, and the memories have
typical timing views only.
