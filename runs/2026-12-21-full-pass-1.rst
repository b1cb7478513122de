.. =============================================================================
.. 2026-12-21-full-pass-1.rst    First full pass from a clean checkout
.. =============================================================================

==========================================================
Run full-pass-1: clean checkout to GDS and whole sign-off
==========================================================

``make signoff JOBS=8`` ran on a clean clone of commit 94fe477, with
``build/`` linked to an empty scratch folder. It synthesized the RTL, ran
the layout through scan, the clock tree, global and detailed routing, fill
and the GDS merge, wrote the DEFs, ran ``signoff run
signoff/jhd_slice.toml`` with both modes at every corner, and then the
project's own checks. The layout took 7 minutes and the sign-off 2,667 s.
The slice is one flat level with no hardened partition, so the sign-off's
timing of the level is the flat timing of the whole block.

Layout
======

.. table:: Figures of the layout flow (SS unless stated)

   ================  ===============================================================
   Stage             Figures
   ================  ===============================================================
   floorplan, place  116 hold buffers, 3,623 buffers and 2,178 resizes for 3,274
                     slew misses
   clock tree        8,269 hold buffers
   global route      821 tracks over the adjusted capacity, 1,122 buffers and
                     1,345 resizes for 1,346 slew misses, 4,659 hold buffers
   detailed route    0 violations
   final report      +9.06 ps worst setup slack, TNS 0, 3 slew misses in the
                     flow's own extraction
   ================  ===============================================================

The slew repair aims at 98 ps, 30% under the 140 ps limit, and hold is
repaired with 15 ps of margin over the 5 ps uncertainty (specification,
section 9, and the late change counts below).

Sign-off
========

The verdict was SIGNOFF FAIL. Every check of the design passed, and the
failures came from the open-item list and the run record.

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 104 s
           fail pending/drivers: nothing fails under the pending row
                jhd_slice:structure:drivers: remove the row
   FAIL  electrical   13 of 14 items passed, 671 s
           fail pending/slew/*: nothing fails under the pending row
                jhd_slice:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 686 s
   PASS  lvs          7 of 7 items passed, 726 s
   FAIL  clocks       10 of 11 items passed, 1959 s
           fail pending/slew/*: nothing fails under the pending row
                jhd_slice:clocks:slew/*: remove the row
   PASS  gatesim      24 of 24 items passed, 1961 s
   PASS  ir           2 of 2 items passed, 2094 s
   PASS  drc          3 of 3 items passed, 2506 s
   OPEN  mutants      1 of 2 items passed, 2667 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for jhd_slice
   SIGNOFF FAIL jhd_slice (not signed off): 24 passed; failed: structure,
        clocks, electrical, record; open: mutants; not applicable: frozen,
        antenna, rebuilt, levels, faults

The other groups passed: lock, design, size, placement, bench, grid,
coverage, crossings, equiv, parasitics, corners, macros, rtl, power,
routing, exceptions, constrained, sdc and goals.

The rows of ``signoff/pending`` were then removed, the bench's held-block
check caught one more mutant (run mutants-5), and the whole sign-off ran
again with ``--record`` on commit 9c0a982, on the same routed database. It
took 2,546 s and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  structure    6 of 6 items passed, 94 s
   PASS  electrical   13 of 13 items passed, 557 s
   PASS  clocks       10 of 10 items passed, 1576 s
   PASS  mutants      2 of 2 items passed, 2546 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jhd_slice: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

The extracted slack of every mode and corner is given in the table below,
in ps.

.. table:: Extracted slack (ps)

   =====  ==================  ==================  ==================
   Mode   SS setup / hold     TT setup / hold     FF setup / hold
   =====  ==================  ==================  ==================
   func   +8.3 / +15.4        +198.9 / +13.5      +273.6 / +5.4
   shift  +7,697.6 / +15.4    +7,785.1 / +13.5    +7,830.7 / +5.4
   =====  ==================  ==================  ==================

The worst setup path runs from ``m_axis_tready`` to the reorder's
``store_valid[1]``, and the worst hold path at FF is a scan hop from the
skim's slot data to lane 0's. The other figures of the run are listed
below.

.. table:: Sign-off figures

   ========================  =========================================================
   Item                      Figure
   ========================  =========================================================
   signal transition         0 pins over 140 ps at any corner, worst 138.8 ps at SS
   clock-pin slew, TT        43.7 ps (limit 60), 0 of 28,915 pins over
   port register skew        27.0 ps at SS, 21.5 at TT, 23.6 at FF (bound 55.6 ps)
   DRC                       0 judged markers in 140 of the die's 697 windows; 72,104
                             markers in 13 rules that stock blocks break too, not judged
   LVS                       0 shorts, 0 of 130,014 nets open, 433 port labels
   power, TT, workload       89.35 mW, of which 66.70 mW in the macros
   static IR drop            0.42% on VDD, 0.40% on VSS (limit 2%)
   gate-level simulation     12 runs on the synthesized and 12 on the final netlist
   routed netlist to RTL     28,913 of 28,915 next states proved, 2 by 64 random runs
   wire                      1,243,464 um, 1,342,731 vias, nothing above M7
   cells                     86,972 synthesized logic cells, 127,211 placed cells
   ========================  =========================================================

Own checks
==========

All own checks passed on the routed database.

.. code-block:: text

   SCAN_SHIFT PASS   8 chains of 3,614 or 3,615 flops, 28,915 scan flops,
                     each shift repeats its pattern at the traced length
   PASS slvt: 12998 of 127211 standard cells are SLVT (10.22%, limit 35%)
   PASS hold_buffers: 12978 hold buffers, 1020.10 of 19973.73 um2 (5.11%, limit 10%)
   PASS utilization: cells and macros fill the core to 50.06% (target 50 +- 1)
   PASS aspect_ratio: outline 409.104 x 164.700 um is 2.484:1 (target 2.5 +- 5%)
   FOUR_STATE PASS   99 cycles checked from an unknown and a random start

The clock tree report gives the nominal insertion delay at each corner, in
ps, without the derates of on-chip variation.

.. table:: Clock insertion delay (ps)

   ==============  ======  ======================  ======================  ======================
   Sinks           Count   SS least / mean / most  TT least / mean / most  FF least / mean / most
   ==============  ======  ======================  ======================  ======================
   registers       28,915  350.1 / 378.8 / 440.1   260.8 / 285.2 / 323.1   205.9 / 232.3 / 258.5
   port registers  412     350.3 / 377.0 / 396.0   263.6 / 287.9 / 306.9   214.5 / 237.5 / 256.4
   memories        16      374.8 / 392.0 / 408.2   274.4 / 295.6 / 313.6   217.5 / 240.9 / 260.2
   ==============  ======  ======================  ======================  ======================

The port registers lie within 28.5 ps of the mean of all registers at SS,
21.8 ps at TT and 24.1 ps at FF, and the memory clock pins within 29.4,
28.4 and 27.8 ps. The
report traces 412 port registers. ``m_axis_tready`` meets logic before its
registers and so has none of its own.

Late change counts
==================

The late change raises the hold uncertainty to 10 ps and lowers the
transition limit to 100 ps. The counts below come from
``make late-change-counts`` on the routed database with the sign-off's
parasitics. Before means run route-lanes3, whose slew repair aimed at the
140 ps limit itself. After means this run, with the slew margin set from
those counts to 30%, so that slew is repaired to 98 ps. Hold was repaired
to 15 ps over the 5 ps uncertainty in both, which leaves 5 ps for the
change and 10 ps for the gap between estimated and extracted wires.

.. table:: Late change counts

   ====================================  =======  ===================  ==================
   Count                                 Corner   Before (route-       After (this run)
                                                  lanes3)
   ====================================  =======  ===================  ==================
   signal nets                           FF       128,936              127,975
   nets at 100 to 140 ps                 FF       240                  5
   nets at 140 ps or more                FF       239                  0
   hold endpoints under 5 ps             FF       0                    0
   hold endpoints under 10 ps            FF       1                    30
   worst hold slack                      FF       +5.6                 +5.4
   nets at 100 to 140 ps                 SS       --                   35
   nets at 140 ps or more                SS       --                   0
   hold endpoints under 10 ps            SS       --                   0
   ====================================  =======  ===================  ==================

At 10 ps of hold uncertainty every hold slack falls by 5 ps, so the
endpoints under 5 ps are the ones that the change must repair. None is
left, and the worst stays at +0.4 ps. The change must bring 35 nets under
100 ps at SS. Taking one buffer or resize a net and one hold buffer for
each of the 30 endpoints under 10 ps, it touches under 100 of the 127,211
placed cells, far within the 2% (2,544 cells) allowed. That is an estimate
from the counts, and the change itself has not been run. Before the slew
margin, 479 nets at FF lay at 100 ps or more.

Not done
========

The DRC deck ran on 140 of the 697 windows of the die, as the sign-off
draws them, so most of the die has not been checked against the deck. LVS
traced metal and vias to the cells' pins and extracted no device, and the
memories are black boxes in DRC, LVS and power. The equivalence of the
routed netlist to the RTL holds with ``scan_en`` at 0 only, and 2 of
89,102 compare points rest on random simulation. Power activity comes from
a run without cell delays, so glitch power is not counted.
