.. =============================================================================
.. 2026-12-23-grade-1.rst    First layouts of the 1 GHz grade
.. =============================================================================

======================================
Run grade-1: the 1 GHz grade laid out
======================================

The grade is the slice's RTL built at 1.000 ns with 10 ps of hold
uncertainty and a 100 ps transition limit (specification, section 11). Its
plan needed each recurrence stage's terms, so release 1.2's routed layout
(run release-1.2) was timed first with ``scripts/recurrence_report.tcl`` at
SS on the sign-off's parasitics. The grade was then synthesized, placed and
routed twice with the estimate fix of run grt-estimate-1, and the sign-off's
slack and electrical groups ran on both layouts.

The budget on release 1.2's cells
=================================

.. code-block:: text

   STAGE skim_A  ...clean_data[6][1]  -> u_skim.u_table.u_macro     launch 409.0 clock_to_q 96.7 logic 820.5 capture 372.8 crpr +13.8 setup 50.0 slack +88.5
   STAGE skim_B  u_skim.u_table.u_macro -> u_skim.sub_left[0][6]   launch 431.7 clock_to_q 239.8 logic 595.7 capture 351.8 crpr +13.8 setup 35.6 slack +140.9
   STAGE lanes_A ...bit_pointer[3]    -> g_lane[0]...u_table.u_macro launch 408.6 clock_to_q 55.9 logic 864.7 capture 367.2 crpr +15.7 setup 50.0 slack +81.7
   STAGE lanes_B ...u_table.u_macro   -> g_lane[2]...position[2]      launch 422.5 clock_to_q 239.8 logic 682.4 capture 370.7 crpr +22.2 setup 28.5 slack +97.7

At 1.000 ns the same cells would leave lanes A -29.3 and B -13.3 ps, a pair
42.6 ps short, and skim A -22.5 ps with +29.9 ps out of the table. The
specification's first step is cell choice at the grade's own period.

Layouts
=======

Synthesis at 1.000 ns estimated a miss of 70 ps (``FLOW-040``, 87,855
cells, against 41 ps at 1.111 ns), on the skim's stage A. The layout's
repairs then met the period on every estimate, with the setup margin of 15
ps kept. Worst setup slack on the repair's own estimates of the second
layout: +38.3 ps after placement, +15.4 ps after the clock tree, +24.4 ps
after global routing.

The first layout sized its core from its own netlist, whose area is 0.3%
larger than the 900 MHz netlist's, and came out 0.54 um taller. The
grade's outline check, written for this release, failed on it, as it did
on a copy of the DEF with the die widened:

.. code-block:: text

   FAIL die: ( 0 0 ) ( 409104 165240 ) at 1000 per um, reference ( 0 0 ) ( 409104 164700 ) at 1000 per um
   FAIL pins: 0 missing, 0 not in the reference, 2 changed
   FAIL pin order: the pins stand in another order along the edges

The floorplan now takes the 900 MHz slice's core as given for the grade
(``JHD_CORE_SIZE``), and the second layout passes:

.. code-block:: text

   PASS die: ( 0 0 ) ( 409104 164700 ) at 1000 per um, equal to the reference
   PASS pins: 433 pins equal to the reference in direction, layer, shape, place and orientation
   PASS pin order: 433 pins in the reference's order

.. table:: Grade layouts, sign-off slack and electrical groups

   =================================  =============  =============
   Figure                             first          second
   =================================  =============  =============
   core                               own netlist    900 MHz core
   setup slack at SS                  +49.2 ps       +45.6 ps
   hold slack at FF (10 ps)           +8.8 ps        +9.2 ps
   electrical (100 ps transition)     PASS           PASS
   standard cells                     122,534        121,743
   SLVT share of cells                15.63%         13.70%
   hold buffers, share of cell area   0.98%          1.04%
   global route overflow              --             5 / 1 / 177
   =================================  =============  =============

The second layout's recurrence stages at 1.000 ns:

.. code-block:: text

   STAGE skim_A  ...clean_data[12][7] -> u_skim.u_table.u_macro       logic 774.0 slack +67.4
   STAGE skim_B  u_skim.u_table.u_macro -> u_skim.table_select[1][0]  logic 561.6 slack +90.2
   STAGE lanes_A ...bit_pointer[3]    -> g_lane[1]...u_table.u_macro  logic 789.8 slack +55.3
   STAGE lanes_B ...u_table.u_macro   -> g_lane[2]...mcu_left[10]     logic 569.6 slack +53.3

The worst setup path is the skim's ``bc_bits`` to ``predictor`` at +45.6
ps, and ``m_axis_tready`` into the egress registers keeps +69.4 ps. The
lanes' pair closed by cell choice alone (its logic and wire 75 and 113 ps
shorter than on release 1.2's cells), so neither the skim table's clock
arrival nor any RTL was changed.

Not checked
===========

Both layouts were built with a scan data budget of 200 ps in function
mode; the review's finding G10 then set it to 222 ps, and the recording
run builds the grade with it. Only the slack and electrical groups ran
here: the grade's whole sign-off, its own checks, views and equivalence
ran in the recording run.
