.. =============================================================================
.. 2026-12-21-synth-lanes4.rst    First synthesis and placement, four lanes
.. =============================================================================

=====================================================
Run synth-lanes4: first synthesis and trial placement
=====================================================

The first full synthesis ran on the RTL of commit 7b8d132 with ``LANES`` =
4, at the slow corner, followed by the layout flow through detailed
placement and one extra setup repair stage (``3_6_place_repair_timing``).
It decided the lane count.

Result
======

Synthesis reported the figures below.

.. code-block:: text

   Note: [FLOW-040] 103054 cells, 34604 of them registers, area 36170.2;
   the clock of 1111 ps is missed by 20 ps, by an estimate of the layout

The per-unit counts, taken from the cell paths of the flat netlist, are
listed below.

.. table:: Cells per unit at four lanes

   ===================  ======  ======  ========================
   Unit                 Cells   Flops   Area with memories (um2)
   ===================  ======  ======  ========================
   four lanes together  58,528  21,880  13,036
   skim                 16,874  4,742   3,445
   bank array           9,351   2,941   12,612
   reorder              8,174   2,532   4,317
   ingress              5,363   1,829   880
   dispatch             2,590   672     1,765
   top level and reset  2,174   8       116
   ===================  ======  ======  ========================

Placed timing at the slow corner with ideal clocks is listed below.

.. table:: Placed timing by path class (ps)

   ==============  ==============  ==============
   Class           after 3_5, WNS  after 3_6, WNS
   ==============  ==============  ==============
   input to flop   +74.0           +123.2
   flop to output  +213.7          +202.5
   flop to flop    -409.6          +39.8
   flop to memory  -137.9          +73.1
   memory to flop  -125.8          +83.6
   ==============  ==============  ==============

After 3_5 the total negative slack was -128,891 ps over 1,263 endpoints,
with the worst path in lane 0's bit source (``read_byte`` to
``limit_marker``) stretched by chains of slew repair buffers. The repair
stage rebuilt 1,718 logic cones and brought every class positive, at 127,659
cells and 56.0% utilization.

Diagnosis and decision
======================

The design is about twice the plan's 48,000 cells, mostly because every
lane and the skim keep code registers for all eight tables (2,112 flops
each) and two block registers, and the lane is about 14,600 cells against
the plan's 7,500. The count of 103,054 lies over the specification's
ceiling of 96,000 cells.

``LANES`` was set to 3, the value of the accepted range that comes nearest
48,000 cells. The workload run gives 966 symbols per 1000 cycles at three
lanes (994 at four), above the limit of 950. The plan's size is corrected
in the specification rather than cut to fit.
