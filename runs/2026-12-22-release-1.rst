.. =============================================================================
.. 2026-12-22-release-1.rst    Release 1.0: both steppings under the release bars
.. =============================================================================

===============================================================
Run release-1: both steppings signed off under the release bars
===============================================================

``make signoff JOBS=8 SIGNOFF_FLAGS=--release`` ran on a clean clone of
commit fd1eac3, with ``build/`` a link to an empty scratch folder, and then
``make handoff RUN_NAME=release-1`` and ``make views-check`` in the same
checkout. The target built the first stepping from the RTL to the GDS, ran
its sign-off with the release bars and its own checks, then ran the late
change on that routed database, proved its routed netlist equal to the RTL,
and ran the second stepping's sign-off with the release bars and its own
checks. ``make signoff`` ended with exit status 0 after 113 minutes, and
the whole chain with the hand-off and its read-back after 138.

The release bars fail any open item, and their record check compares the
main figures of each stepping with ``runs/signoff.csv``, which run
full-pass-5 wrote at commit a678b5f. Commit fd1eac3 holds that record, and
differs from a678b5f in the equivalence job's scan-output edit (commit
9d428ac), the run records and the README.

Verdicts
========

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jhd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN_SHIFT PASS
   CHECK_CELLS PASS
   FOUR_STATE PASS
   (equivalence job of the late change: exit status 0)
   PASS  frozen       7 of 7 items passed, 492 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jhd_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN_SHIFT PASS
   CHECK_CELLS PASS
   PASS signal_slew: 0 of 133513 signal nets at or over 100 ps at SS (worst _1440_, 90.6 ps)
   PASS signal_slew: 0 of 133513 signal nets at or over 100 ps at FF (worst net43746, 79.4 ps)
   SIGNOFF_EXIT 0

The equivalence job's own closing line is given in words above; the
equivalence tool's messages stay in the tool notes (``tools/README.rst``).

Both configurations pass every check that applies, under the release bars:
the first stepping 29 checks, the second 30. ``frozen`` applies to the
second stepping only, and ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no committed view is compared), ``levels`` (no hardened
block) and ``faults`` (no fault of the project's own is listed) to
neither. ``signoff/pending`` is empty. The equivalence checker's verdict
on the second stepping's routed netlist against the RTL was EQUIVALENT,
with a certificate that its proof checker accepted.

Both layouts are the ones of run full-pass-5, bit for bit in the DEF and
the routed netlist of each stepping. The GDS files differ, in their
header's dates.

.. code-block:: text

   flow/results/asap7/jhd_slice/base/6_final.def  1f12f92e9782  1f12f92e9782
   flow/results/asap7/jhd_slice/base/6_final.v    c86d55fbb097  c86d55fbb097
   flow/results/asap7/jhd_slice/eco/6_final.def   a6390f5695d3  a6390f5695d3
   flow/results/asap7/jhd_slice/eco/6_final.v     91a485afb2fe  91a485afb2fe

(first 12 digits of the MD5 sum, run full-pass-5 then run release-1)

Against the record
==================

The record check compares 14 figures of the first stepping and 15 of the
second, all of which equal the recorded ones.

.. table:: Main figures against run full-pass-5 (runs/signoff.csv)

   ================================  ===============  ===============  ===============  ===============
   Figure                            First stepping   First stepping   Second stepping  Second stepping
                                     full-pass-5      release-1        full-pass-5      release-1
   ================================  ===============  ===============  ===============  ===============
   setup slack, SS (ps)              +29.959          +29.959          +29.946          +29.946
   hold slack, FF (ps)               +7.559           +7.559           +2.574           +2.574
   period (ns)                       1.111            1.111            1.111            1.111
   cell area (um2)                   20,541           20,541           20,548           20,548
   core area (um2)                   66,145           66,145           66,145           66,145
   die area (um2)                    67,379           67,379           67,379           67,379
   wire length (um)                  1,235,870        1,235,873        1,235,990        1,235,990
   power at TT, workload (mW)        90.171           90.171           90.173           90.173
   synthesized cells                 87,571           87,571           87,571           87,571
   timed endpoints                   121,244          121,244          121,244          121,244
   exceptions, excepted endpoints    2, 0             2, 0             2, 0             2, 0
   bench cycles                      139,252          139,252          139,252          139,252
   symbols per kcycle                966              966              966              966
   ECO cells changed                 --               --               92               92
   ================================  ===============  ===============  ===============  ===============

The record holds the wire length to six digits. The own checks gave the
figures of run full-pass-5 too: 19,465 SLVT cells of 133,486 (14.58%), hold
buffers 6.76% of the cell area, utilization 50.04%, aspect ratio 2.484:1,
eight scan chains of 3,614 and 3,615 flops (28,915), the ECO's 92 cells
added with none resized, moved or removed, and the clock tree's worst pin
81.4 ps at SS.

Notes of the sign-off
=====================

The sign-off passes these checks with notes that a release carries. Each is
listed in the README.

* ``rtl``, both steppings: "not a full proof: 3 of 89102 compare points
  rest on 20000 random cycles (u_ingress.claim_end[0][10],
  u_ingress.claim_end[1][10], u_ingress.claim_end[1][11])". The same note
  stood in run full-pass-5 and was not written down then. The project's
  own equivalence proof of the second stepping's routed netlist against
  the RTL covers every output but ``scan_out``, with registers free, and
  its verdict is EQUIVALENT; the second stepping holds every cell of the
  first unchanged (``frozen``, 0 changes), and the first stepping's routed
  netlist got the same proof after the run (section Equivalence of the
  first stepping).
* ``equiv`` and ``rtl``: compared with ``scan_en`` at 0, and the eight
  ``scan_out`` outputs not compared. The scan chains are traced and
  shifted by the project's scan shift check on both routed netlists.
* ``mutants``: seven survivors, 1, 5, 23 and 29 of the draw over all
  logic and 95, 98 and 101 of the control draw, as in run mutants-6; 14
  mutants of RAM idle pins, unused reads, word order or scan mode set aside
  by rule and redrawn.
* ``drc``: the deck ran on 140 of the die's 697 windows; 67,505 markers of
  the first stepping and 67,506 of the second lie in 12 rules that stock
  blocks break too, and are not judged. ``lvs``: no device extraction.
  Memories are black boxes in both.
* ``slack``: paths through the memories are estimates, since their timing
  views are typical only. ``power`` and ``ir``: the memories' power is
  what their views give; the drop is static with ideal supplies.

Hand-off
========

``make handoff RUN_NAME=release-1`` wrote both steppings' views, 15 files
for the first and 16 for the second (its own ECO constraints added), and
each ``MANIFEST.txt`` names run release-1 and commit fd1eac3, with no local
change. ``make views-check`` then read them back and failed as run views-2
did, with the same arcs and figures:

.. code-block:: text

   PASS copies: the hand-off DEF and parasitics are those of the layout
   PASS lef_pins: 431 signal and clock pins, none missing or extra
   PASS lef_south_edge: every pin shape starts at y = 0, layers M5
   PASS lef_order: 431 pins west to east in the pin order
   FAIL timing_values SS: 8 arcs differ by more than 5 ps
   FAIL timing_values TT: 18 arcs differ by more than 5 ps
   FAIL timing_values FF: 22 arcs differ by more than 5 ps
   VIEWS_CHECK FAIL base: 3 failed
   FAIL timing_values SS: 9 arcs differ by more than 5 ps
   FAIL timing_values TT: 17 arcs differ by more than 5 ps
   FAIL timing_values FF: 20 arcs differ by more than 5 ps
   VIEWS_CHECK FAIL eco: 3 failed

.. table:: Egress clock-to-output, worst arc (ps; view, layout, largest difference)

   ===============  =======================  =======================  =======================
   Stepping         SS                       TT                       FF
   ===============  =======================  =======================  =======================
   first            905.6, 907.2, 5.80       647.9, 649.6, 6.06       511.2, 512.8, 6.22
   second           932.8, 934.2, 5.80       666.0, 667.2, 6.04       516.7, 518.5, 6.21
   ===============  =======================  =======================  =======================

Every setup and hold figure of the input groups agrees with the layout to
0.01 ps, and the clock-to-output arcs of the ingress outputs and
``scan_out`` lie within 3.2 ps of it, in both steppings. The miss stays
listed, with the cause that run record views-1 gives.

Equivalence of the first stepping
=================================

The sign-off's ``rtl`` note above left three compare points to random
cycles. After the run, the first stepping's routed netlist was written from
its routed database and given to the project's equivalence job, the one
that the late change runs on the second stepping's. The equivalence
checker's verdict was EQUIVALENT (exit 0, 31 s), with scan_en held at 0 and
the scan outputs left out. Commits 8c7e67d and b80dd96 make this the target
``make routed-equiv``, which then ran on the same layout in 27 s with the
same verdict.

The job was seen failing once: with one AND2x2 of the routed netlist
(``_5720_``) changed to an OR2x2, the checker's verdict was NOT-EQUIVALENT
(exit 1) and make stopped with an error.

Confirmation on a later commit
==============================

A repeat of this run on a clean clone of commit 5824e7f, which holds the
release commit plus this record, notes and the target ``make routed-equiv``
(run release-chk in the table of runs), gave SIGNOFF PASS for the first
stepping under the release bars, 29 checks passed. The machine it ran on
was then shut down; its second stepping, hand-off and read-back did not
run, and its reports were lost with the machine. A second start on the
same commit was stopped in placement for lack of time. So the release
figures rest on run release-1 alone, on commit fd1eac3.

Not checked
===========

DRC on the 557 windows that the sign-off did not draw, LVS with devices,
the memories' insides, and the views' latency arcs and pin capacitances.
The routed database, GDS and netlist of the hand-off are copies of the
layout and were not read back.
