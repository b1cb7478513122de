.. =============================================================================
.. 2026-12-22-memory-gates-1.rst    First layout with gated memory clocks
.. =============================================================================

================================================
Run memory-gates-1: the memories' clocks gated
================================================

Run power-1 found 38.7 of release 1.1's 90.2 mW in the memories' clock
pins, which the Liberty charges on every edge whatever the chip enable.
Commit 4a7ba31 gives every SRAM wrapper a clock gate of its own, enabled
by its ``ce`` and opened by ``scan_en``, and commit 8a682f0 hangs each gate
on the register tree in place of the buffer that clocked its memory
before, sized up to ICGx5 at the memory's clock pin (specification,
sections 5.1 and 9). This run built that layout once, with the flow of
release 1.1 otherwise unchanged, and ran the sign-off's slack, electrical,
clocks and power groups on it, then the late change and the sign-off's
slack group on the second stepping. It is no sign-off.

The RTL checks ran first on the same RTL: the bench's twelve runs, the
white-box runs, the four-state simulation and the sign-off's lock, design,
bench, mutants and coverage groups passed. The mutant draw kept the seven
survivors of release 1.1 (1, 5, 23, 29, 95, 98 and 101) and found no new
one.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 535 s
   PASS  slack        36 of 36 items passed, 537 s
   PASS  power        3 of 3 items passed, 849 s
   PASS  clocks       10 of 10 items passed, 1253 s
   figures: power_mw=57.778 period_ns=1.111 setup_slack_ns=0.043824 hold_slack_ns=0.007435
   PASS  mutants      2 of 2 items passed, 607 s

Power
=====

Power at TT on the workload fell from 90.21 to 57.78 mW. Nearly all of it
is the memories' clock pins, which now toggle only in cycles with an
access. The fixed figure of the limits (25.6 mW) is unchanged. The table
gives the classes of ``make power-classes`` that moved.

.. table:: Workload power at TT, release 1.1 against run memory-gates-1 (mW)

   ==========================  ===========  ==============
   Class                       release 1.1  memory-gates-1
   ==========================  ===========  ==============
   banks, clock pins           19.37        0.54
   tables and index, clock     14.53        4.84
   reorder, clock pins         4.84         2.59
   clock tree                  6.39         6.02
   RTL clock gates             0.14         0.19
   registers                   11.61        11.22
   repair buffers              3.04         2.59
   other logic                 2.08         1.77
   total                       90.21        57.78
   ==========================  ===========  ==============

Timing
======

Every memory's clock could be gated: the enables meet their setup at the
gates with 145 ps or more at SS and their hold with 89 ps or more at FF.
The memories' clock pins arrive at 413.6 / 426.8 / 440.3 ps at SS (least,
mean, most), against 401.2 / 421.0 / 432.6 ps in release 1.1, and the
gates' outputs reach 71.3 ps of slew at SS at most. The worst clock net
was 92.0 ps at SS, on a register clock gate's subtree in the bank array,
against the aim of 90 ps and the limit of 100 ps.

The recurrences' worst setup slack at SS is given below. The address and
read-data paths are those of release 1.1, and the layout's setup repair
stops at its 15 ps margin, so how far above it a path ends is decided by
placement and repair, not by the gate. The skim's worst stage A path
carries two hold buffers in both layouts, for the memories' 50 ps input
hold.

.. table:: Recurrence setup slack at SS (ps)

   ==================================  ===========  ==============
   Path                                release 1.1  memory-gates-1
   ==================================  ===========  ==============
   skim, stage A (to table address)    +108.4       +62.8
   skim, stage B (from table data)     +151.4       +109.1
   lanes, stage A                      +81.8        +61.5
   lanes, stage B                      +56.9        +44.0
   whole block                         +24.4        +43.8
   ==================================  ===========  ==============

The worst hold at the memories' inputs at FF is +12.4 ps (``we_in`` of a
bank), against +15.0 ps in release 1.1. The layout has 13,116 hold buffers
against 16,877. The late change added 100 cells and left hold at FF at
+6.0 ps and setup at SS at +41.7 ps on the second stepping.

Not checked
===========

Only the groups named above ran, so DRC, LVS, IR drop, gatesim, the
equivalence groups and the record were not judged. The own scan shift
check, port-net check and views were not run on this layout.
