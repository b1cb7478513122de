.. =============================================================================
.. 2026-12-21-route-lanes3.rst    First clock tree, route and GDS, 3 lanes
.. =============================================================================

====================================================
Run route-lanes3: first clock tree, route and GDS
====================================================

The layout ran from the repaired placement of run place-lanes3 (commit
61da480) through the clock tree, global and detailed routing, fill and the
GDS merge, with the hooks and stages of commits f0cf5ab and c4582ae. The
router ran at 8 threads and every other stage at 4. The sign-off groups
slack, electrical and clocks then ran on the routed database, and the
groups size, structure, placement and grid in a second run.

Stages
======

.. table:: Figures by stage (SS unless stated)

   ===================  =========  =============  ============  =======  ===================================
   Stage                Setup WNS  Hold SS / FF   Hold buffers  Cells    Notes
   ===================  =========  =============  ============  =======  ===================================
   tree, RVT buffers    +33.5      +19.7 / +10.9  12,615        122,968  latency 574 to 602 ps
   tree, LVT buffers    +32.8      +21.6 / +10.8  8,858         117,803  latency 380 to 398 ps, skew 17.5 ps
   global route         +58.5      --             15,591        128,211  2,760 tracks over on 2,164 edges
   detailed route       --         --             15,591        128,211  110 violations, then 0
   sign-off, extracted  +60.1      +31.7 / +5.6   15,591        128,211  clock and signal slew fail
   ===================  =========  =============  ============  =======  ===================================

The first tree used RVT buffers and came out 600 ps deep. LVT buffers cut
the latency by a third and the hold buffers by 30%, because most hold
buffers sit on scan hops that cross clock-gate branches (7,624 of 8,858).
Global routing converged with 2,760 tracks over the adjusted capacity, all
in one area over the centre of the bank row (x 140 to 240 um, y 120 to 165
um), 1,745 of them on M6. The first router call left 110 violations there
(46 shorts, 40 end-of-line, 6 spacing, all on M6) and stopped when the
count no longer fell; a second call from the standing wires closed them.

.. code-block:: text

   5_2_route  wire 1265447 um, vias 1385854; antennas 0; DRC count 0
   6_final    IR estimate VDD worst 8.22 mV, VSS 8.63 mV (flow's own, all straps fed)

Sign-off
========

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 129.69 ps (at most 60),
                u_bank_array.g_bank[6].data[40]$_DFF_P_/CLK; 9 of 28915 pins over
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 355 pins over; worst load_slew45455/A 0.469 ns
           fail slew/func/FF: 257 pins over; worst load_slew46252/A 0.3978 ns
   FAIL  structure    5 of 6 items passed
           fail drivers: 1 nets with drivers that can fight not listed under
                [[allow]] what = "drivers": scan_out[0]
   PASS  size         2 of 2 items passed
           pass cells: 86972 cells (at most 1.44e+05), buffers and ties aside
   PASS  placement, grid, macros (15 of 15), routing (6 of 6)
   N/A   antenna      the kit has no antenna rules

.. table:: Extracted slack (ps)

   =====  ===============  ===============  ===============
   Mode   SS setup / hold  TT setup / hold  FF setup / hold
   =====  ===============  ===============  ===============
   func   +60.1 / +31.7    +228.7 / +21.0   +313.4 / +5.6
   shift  +7,709 / +31.7   +7,794 / +21.0   +7,841 / +5.6
   =====  ===============  ===============  ===============

Port register skew is 12.6 ps at SS against a bound of 55.5 ps. Hold
buffers take 6.1% of the standard-cell area (limit 10%) and SLVT cells
10.3% of the cells (limit 35%), by the project's own check on the routed
DEF.

Diagnosis
=========

Slew: 270 of the 313 nets that fail at SS are routed at 3 to 8 times their
bounding box, for example ``net48038`` with 330 um of wire for a 38 um span,
and the bank array's gated clock net ``clknet_0_u_bank_array__03094_`` with
419 um for 132 um. All lie over the bank row, and the detours stand after
the first router call, so they come from the global routes. Over the banks
M1 to M4 are blocked and M6 is the only horizontal layer, while the core
grid's M6 straps take 12.4% of it at a 5.4 um pitch. The east-west crossbar
traffic over the row therefore overflows M6 and detours.

Drivers: synthesis shared the RTL's tie of ``scan_out[0]`` with other
constant loads, so after stitching the tie net kept the port's name, and a
netlist written from the layout joins the two by name. The scan stitch now
renames such a net (commit f0cf5ab).

The first fix tried, half the M6 straps, did not lower the overflow (run
grt-m6half), so the demand for east-west tracks across the banks is the
cause, not the grid.

Late change groundwork
======================

Counted on the routed database with the sign-off's parasitics and the
flow's constraints, which time the functional and the shift paths.

.. table:: Late change counts

   ===================================  ===  ===
   Count                                FF   SS
   ===================================  ===  ===
   hold endpoints under 5 ps            0    --
   hold endpoints under 10 ps           1    --
   signal nets, transition 100 to 140   240  410
   signal nets, transition 140 or more  239  313
   ===================================  ===  ===

2% of the 128,211 instances is 2,564. The one endpoint under 10 ps is a
shift path (``u_bank_array.g_response[0].response_data[15]/SI``, +5.6 ps),
so the hold margin of 15 ps is kept: the worst FF endpoint lost 9.4 ps
between the repair target and sign-off. For transition, the base should
repair to 98 ps (a slew margin of 30%), so that the 100 ps limit costs the
change little, once the detours are gone.

Not run: drc, lvs, power, ir, gatesim, equiv, rtl, crossings, corners,
parasitics, sdc, constrained, exceptions and coverage on the routed
database.
