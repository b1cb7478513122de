.. =============================================================================
.. 2026-12-21-full-pass-2.rst    Whole sign-off from a clean checkout, passed
.. =============================================================================

================================================
Run full-pass-2: clean checkout to SIGNOFF PASS
================================================

``make signoff JOBS=8`` ran again on a clean clone, now of commit 1e2d79f,
which holds the RTL and layout scripts of run full-pass-1, the held-block
check of the bench (run mutants-5), the emptied open-item list, the clock
tree report and the recorded figures in ``runs/signoff.csv``. The build
from the RTL to the GDS took under 5 minutes and the sign-off 2,446 s.

The layout came out identical to that of full-pass-1. Every figure that
the sign-off prints equals that run's, so the tables of the full-pass-1
record hold for this run too.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 504 s
   PASS  slack        36 of 36 items passed, 515 s
   PASS  lvs          7 of 7 items passed, 585 s
   PASS  gatesim      24 of 24 items passed, 1521 s
   PASS  clocks       10 of 10 items passed, 1555 s
   PASS  ir           2 of 2 items passed, 1727 s
   PASS  drc          3 of 3 items passed, 2299 s
   PASS  mutants      2 of 2 items passed, 2446 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles=1.3925e+05 bench_symbols_per_kcycle=966
        synth_cells=87571 die_area_um2=67379 core_area_um2=66145
        cell_area_um2=19974 wire_length_um=1.2435e+06 power_mw=89.353
        period_ns=1.111 setup_slack_ns=0.008296 hold_slack_ns=0.005387
        timed_endpoints=1.2124e+05 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS jhd_slice: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults

The groups lock, size, placement, bench, design, structure, grid,
coverage, crossings, equiv, parasitics, corners, power, rtl, macros,
exceptions, constrained, sdc, routing and goals passed as well. The mutant
check caught 26 of 30 over all modules (86.7%, bar 85%) and 17 of 20 in
control logic (85%, bar 70%).

Own checks
==========

The own checks that ``make signoff`` runs after the sign-off passed, with
the figures of run full-pass-1, and ``make signoff`` exited 0.

.. code-block:: text

   SCAN_SHIFT PASS   chains 0 to 7 of 3,614 or 3,615 flops, 28,915 in all
   PASS slvt: 12998 of 127211 standard cells are SLVT (10.22%, limit 35%)
   PASS hold_buffers: 12978 hold buffers, 1020.10 of 19973.73 um2 (5.11%, limit 10%)
   PASS utilization: cells and macros fill the core to 50.06% (target 50 +- 1)
   PASS aspect_ratio: outline 409.104 x 164.700 um is 2.484:1 (target 2.5 +- 5%)
   FOUR_STATE PASS
   COUNT transition_100_to_140 SS 35
   COUNT hold_under_5ps FF 0
   COUNT hold_under_10ps FF 30
   CLOCK port_registers SS    412   350.3   377.0   396.0   45.7
   OFFSET port_registers SS   28.5
   CLOCK memories       SS     16   374.8   392.0   408.2   33.4
   OFFSET memories       SS   29.4

Clock gates
===========

The clock tree report then gained two groups, the registers behind a clock
gate and those without one, and ran again on this run's database and
parasitics, with the script of commit 78f38cd. The other groups came out as before.

.. table:: Gated and free registers (ps)

   ===============  ======  =========================  =========================
   Sinks            Count   SS least / mean / most     FF least / mean / most
   ===============  ======  =========================  =========================
   gated registers  19,348  354.4 / 383.4 / 440.1      208.1 / 234.7 / 258.5
   free registers   9,567   350.1 / 369.5 / 398.2      205.9 / 227.5 / 256.7
   ===============  ======  =========================  =========================

The gated branches arrive 13.9 ps later on average than the free ones at
SS, 9.5 ps at TT and 7.2 ps at FF. The spread within the gated group (85.7
ps at SS) is wider than within the free group (48.1 ps), and its latest
register lies 61.3 ps after the mean of all registers. No target of the
specification bounds that skew, and setup and hold pass with it.

Not done
========

The sign-off's limits on what it checks stand as in run full-pass-1: DRC
on 140 of 697 windows, LVS without device extraction, the memories as
black boxes, equivalence with ``scan_en`` at 0, and power without glitches.
To widen the DRC sample, the drc check ran again on the GDS of this run
with ``--only drc --seed N`` for N from 2 to 5, each drawing another 140
windows. All four passed, with 0 judged markers.

.. code-block:: text

   seed 2  PASS  drc  3 of 3 items passed, 949 s  72910 markers in 14 stock rules
   seed 3  PASS  drc  3 of 3 items passed, 879 s  74190 markers in 13 stock rules
   seed 4  PASS  drc  3 of 3 items passed, 873 s  71686 markers in 12 stock rules
   seed 5  PASS  drc  3 of 3 items passed, 803 s  71882 markers in 13 stock rules

The draws may overlap, and the number of distinct windows that the five
draws covered was not counted, so part of the die has still not been
checked against the deck.
