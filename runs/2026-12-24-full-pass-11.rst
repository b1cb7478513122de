.. =============================================================================
.. 2026-12-24-full-pass-11.rst    Recording run of release 1.3 on its commit
.. =============================================================================

======================================================
Run full-pass-11: recording run of release 1.3
======================================================

Release 1.3 is commit ecfa981. It holds the four port-fault mends of run
record port-faults-1, the 1 GHz grade, and the specification's core taken
as given by every configuration (commit 6a4ec86, run record
outline-fix-1); the commits between 6a4ec86 and ecfa981 change documents
and ``runs/signoff.csv`` only. This run laid out all three configurations
from that commit and renewed ``runs/signoff.csv``. It ran on a clean clone
of ecfa981 with ``build/`` linked to an empty folder, and then, in the same
checkout:

.. code-block:: text

   make signoff JOBS=8 THREADS=4 SIGNOFF_FLAGS=--record     163 minutes, exit status 0
   make handoff RUN_NAME=full-pass-11 COMMIT=ecfa981        exit status 0
   make views-check                                          exit status 0
   make routed-equiv                                         exit status 0
   make hold-margin-report                                   the steppings and the grade
   make power-classes                                        the first stepping and the grade

The first start of ``make handoff`` was stopped within a minute: the
recording had rewritten ``runs/signoff.csv`` in the checkout, so the
manifests would have named the commit with local changes. The file was
put back to the commit's copy (the new record went into commit 1c14c8d)
and the hand-off was started again on the unchanged checkout.

The layouts of the first stepping and of the grade are bit for bit those
of run outline-fix-1 (same DEF checksums), which laid them out from commit
6a4ec86. The sign-off refuses ``--record`` together with ``--release``, so
the release bars were not applied in this run.

900 MHz steppings
=================

.. code-block:: text

   SIGNOFF PASS jhd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN_SHIFT PASS
   CHECK_CELLS PASS
   PASS port_nets: 273 output nets within the bound (span 8 um, routed wire 12 um); 273 routed
   FOUR_STATE PASS
   ECO cells: 12 added, 0 start cells resized, 0 moved, 0 removed
   eqcheck exit 0
   SIGNOFF PASS jhd_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS signal_slew: 0 of 112936 signal nets at or over 100 ps at SS (worst net35765, 93.6 ps)

Every own check of both steppings passed: scan shift, cell counts, port
nets, four-state, the late change's counts and check, and the clock tree
reports. The late change ran by its unchanged method on the new routed
database and added 12 buffers, none moved or resized, and its routed
netlist was proved equivalent to the RTL.

The table compares the steppings with run full-pass-10, which laid out the
same RTL on a core 0.432 um narrower.

.. table:: 900 MHz figures against run full-pass-10

   ==================================  ==============  ==============  ==============  ==============
   Figure                              First, fp-10    First, fp-11    Second, fp-10   Second, fp-11
   ==================================  ==============  ==============  ==============  ==============
   setup slack, SS                     +57.2 ps        +70.8 ps        +57.2 ps        +70.8 ps
   hold slack, FF                      +10.8 ps        +11.2 ps        +7.6 ps         +7.1 ps
   shift setup slack, SS               +7,693.0 ps     +7,665.8 ps     +7,693.0 ps     +7,665.8 ps
   setup slack, TT                     +249.9 ps       +230.6 ps       the same        the same
   worst signal transition, SS         99.8 ps         93.6 ps         91.2 ps         93.6 ps
   worst clock net, SS                 78.8 ps         86.9 ps         the same        the same
   clock-pin slew, TT                  32.2 ps         33.3 ps         32.2 ps         33.3 ps
   mean register clock arrival, SS     409.6 ps        388.1 ps        the same        the same
   port register skew, SS / TT / FF    10.0/6.5/8.4    21.3/15.7/13.4  the same        the same
   hold slack to an output, FF         +68.9 ps        +63.8 ps        +63.9 ps        +58.8 ps
   placed standard cells               113,133         112,999         113,158         113,011
   synthesized cells                   87,314          87,314          the same        the same
   hold buffers, share of cell area    1.46%           1.44%           1.46%           1.44%
   SLVT share of cells                 8.87%           8.55%           8.87%           8.55%
   cells added by the late change      --              --              25              12
   power at TT, workload               57.34 mW        56.99 mW        57.34 mW        56.99 mW
   static IR drop, VDD / VSS           0.37 / 0.33%    0.37 / 0.34%    the same        the same
   DRC markers of the stock deck       65,030          65,249          65,036          65,249
   global route overflow               42              65              --              --
   throughput, workload                966             966             966             966
   ==================================  ==============  ==============  ==============  ==============

The worst setup path at SS still runs inside the reorder, from
``order_read[1][2]`` to ``pick_user[2]``, with 13.6 ps more slack. The
figures that came out more than 2% worse, and their causes:

- Port register skew, 10.0 to 21.3 ps at SS (bound 55.6 ps). The clock
  tree was built again on the new placement. Its mean register arrival fell
  by 21.5 ps (409.6 to 388.1 ps at SS), while the port registers now spread
  over 29.9 ps (365.3 to 395.1 ps) against 14.3 ps before. The earliest are
  the ingress capture registers (``u_ingress.capture_data[25]``, 21.3 ps
  before the mean in the sign-off). Which leaf clusters changed was not
  traced; the port budgets count from the mean, and 34 ps of the bound is
  left.
- Worst clock net, 78.8 to 86.9 ps at SS, on
  ``clknet_3_0_0_u_bank_array__03087_`` (a BUFx6f driving four loads in the
  crossbar's gated tree), and the clock-pin slew at TT, 32.2 to 33.3 ps
  (limit 60 ps). Both stay under the 90 ps aim and the limits. Same cause:
  the tree was built again.
- Setup slack at TT, +249.9 to +230.6 ps (no limit at TT; the SS figure
  binds): the worst TT path runs from ``m_axis_tready`` into the reorder's
  ``store_valid[1]``, where run full-pass-10's ended at the egress user
  register. Its slack follows the capture register's clock arrival against
  the mean arrival from which the input budget counts, which the new tree
  changed; the path was not traced further.
- Hold slack to an output at FF, +68.9 to +63.8 ps (``scan_out[5]``), and
  the second stepping's hold slack, +7.6 to +7.1 ps. The late change
  repairs to 8 ps over its uncertainty on its own extraction (it read
  +8.1 ps after the change); the sign-off's extraction reads 1.0 ps less,
  within the allowance of specification section 9.2.
- The second stepping's worst transition, 91.2 to 93.6 ps (limit 100 ps):
  ``rebuffer38561/Y``, a repair buffer of the first stepping, reads 93.6 ps
  in both steppings. The late change's slew repair judges its own wire
  estimate, which kept this pin under its 90 ps target, so it was left.
- The VSS drop, 0.33 to 0.34% (limit 2%), and 0.3% more stock DRC markers
  follow from the new placement.

The sign-off's RTL comparison now rests two registers of each stepping
(``u_ingress.claim_end[0][10]`` and ``[1][10]``) on 64 random runs of
20,000 cycles, where run full-pass-10 proved every compare point of the
first stepping. The late change's own equivalence job proved the second
stepping's whole routed netlist (``eqcheck exit 0``), and ``make
routed-equiv`` proved those of the first stepping and of the grade
(``EQUIVALENT (exit 0)`` for each), so every compare point of the three
configurations is proved.

The late change's goal of 3,398 cells is 3% of run full-pass-9's 113,274
cells; 3% of this run's 112,999 is 3,389, and the change added 12.

The 1 GHz grade
===============

.. code-block:: text

   SIGNOFF PASS jhd_slice_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN_SHIFT PASS
   PASS slvt: 8841 of 121221 standard cells are SLVT (7.29%, limit 35%)
   PASS hold_buffers: 2809 hold buffers, 221.65 of 19844.18 um2 (1.12%, limit 10%)
   PASS port_nets: 273 output nets within the bound (span 8 um, routed wire 12 um); 273 routed
   PASS die: ( 0 0 ) ( 409104 164700 ) at 1000 per um, equal to the reference
   PASS pins: 433 pins equal to the reference in direction, layer, shape, place and orientation
   PASS pin order: 433 pins in the reference's order

The grade already took the specification's core in run full-pass-10, and
every figure of its sign-off is the same in both runs: setup +29.5 ps at
1.000 ns, hold +9.7 ps at FF, shift setup +7,640.6 ps, worst transition
85.3 ps, worst clock net 85.2 ps, port register skew 17.1 / 11.1 / 8.0 ps
at SS / TT / FF, 121,221 placed cells, 63.52 mW at TT, static IR drop
0.71 / 0.39%, 65,959 stock DRC markers and 966 symbols per 1000 cycles.
Its outline check, which failed in run full-pass-10 against the steppings'
narrower die, passes.

Port hold, views and equivalence
================================

``make handoff`` wrote the three hand-off folders, each ``MANIFEST.txt``
naming run full-pass-11 and commit ecfa981 (15, 16 and 15 files). ``make
views-check`` passed for all three (``VIEWS_CHECK PASS base``, ``eco`` and
``1g``: 0 failed): 1,170 arcs at each of SS, TT and FF within 5 ps of the
layout, largest difference 0.27 ps, and the abstract's size, pins, edge and
order as the layout has them. The figures by port group are in the
integration notes, sections 3, 3.1 and 6.3.

Port hold at FF by group (``make hold-margin-report``, extracted, ps; the
second stepping with its own constraints read after the first's, the grade
with ``JHD_GRADE=1g``):

.. code-block:: text

   group          first   second  grade
   ingress_in     25.5    20.5    22.1
   egress_ready   39.4    34.4    22.5
   reset          30.3    25.3    33.3
   scan_in        27.2    22.2    32.6
   ingress_ready  96.3    91.3    86.3
   egress_out     80.2    75.2    62.1
   scan_out       63.8    58.8    59.2

The power by cell class (``make power-classes``) of the first stepping and
the grade sums to the sign-off's total in each (56.993 and 63.517 mW).

Release bars
============

After the record was committed (1c14c8d, the release commit with the new
``runs/signoff.csv`` only), the sign-off was started under its release
bars on the same layouts in a clone of 1c14c8d whose ``build/`` is this
run's (``signoff run signoff/NAME.toml --release``, each with its own
``--out``).

.. code-block:: text

   SIGNOFF PASS jhd_slice_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jhd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jhd_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s

All three passed under the release bars, their figures within 2% of the
record. The grade's ran beside the end of the read-back, the routed proofs
and a local CI run; the first stepping's and then the second stepping's
ran alone on the machine. The first runs of the first and the second stepping were started
beside the hand-off and the read-back, and the machine's memory limit
stopped each sign-off process before its verdict (the kernel's
out-of-memory killer, at 11.5 and 17.3 GB), after 18 and 8 groups had
passed. The second stepping's was then run again alone and passed, so all
three configurations of commit 1c14c8d pass under the release bars.

Not checked
===========

DRC judges the windows that the sign-off samples, with the
stock markers unjudged, LVS extracts no device, and the memories have
typical timing views only.
