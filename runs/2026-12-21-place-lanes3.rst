.. =============================================================================
.. 2026-12-21-place-lanes3.rst    Synthesis and placement at three lanes
.. =============================================================================

==================================================
Run place-lanes3: synthesis and placement, 3 lanes
==================================================

The flow ran on commit 61da480 (RTL as at commit 6fc9df8) with ``LANES`` =
3 at 4 threads: synthesis at the slow corner, floorplan, pins, macros,
grid, scan swap, global placement, scan stitch, repair, detailed placement
and the setup repair stage ``3_6``. Placement took 4 minutes.

Synthesis
=========

.. code-block:: text

   Note: [FLOW-040] 87587 cells, 28915 of them registers, area 32670.8;
   the clock of 1111 ps is missed by 53 ps, by an estimate of the layout

That is 87,571 standard cells and 16 macros. The cells per unit are listed
below.

.. table:: Cells per unit at three lanes

   =============  ======  ======  ==========  =====  ======
   Unit           Cells   Flops   Area (um2)  SLVT   Macros
   =============  ======  ======  ==========  =====  ======
   3 lanes        44,079  16,410  7,713.1     1,794  3
   skim           18,113  4,742   2,785.2     1,178  1
   bank array     8,096   2,739   1,420.6     118    8
   reorder        7,458   2,516   1,219.7     38     2
   ingress        5,328   1,829   876.3       201    0
   dispatch       2,514   671     381.4       48     2
   top and reset  1,983   8       104.4       455    0
   total          87,571  28,915  14,500.7    3,832  16
   =============  ======  ======  ==========  =====  ======

Floorplan
=========

The outline follows from the synthesized area at 50% starting
utilization and an aspect ratio of 2.5.

.. code-block:: text

   Floorplan: cells 14501 um2, macros 18561 um2, at 50% a core of 66124 um2

The core is 406.944 x 162.540 um and the die 409.104 x 164.700 um (67,379
um2). The 431 pins sit on M5 at a pitch of 0.912 um, and the 411 port
flops are held in the 12 um south band. The scan swap turned 28,915 flops
into scan flops in eight chains of 3,614 or 3,615.

Timing
======

Slack at SS with ideal clocks and placement parasitics is listed below
(ps).

.. table:: Placed timing by path class

   ==============  ========================  ========================
   Class           3_5: WNS / TNS / failing  3_6: WNS / TNS / failing
   ==============  ========================  ========================
   input to flop   +13.4 / 0 / 0             +146.9 / 0 / 0
   flop to output  +219.4 / 0 / 0            +221.6 / 0 / 0
   flop to flop    -71.1 / -3,071.1 / 198    +50.0 / 0 / 0
   flop to memory  -115.4 / -442.3 / 8       +87.6 / 0 / 0
   memory to flop  +6.3 / 0 / 0              +117.1 / 0 / 0
   ==============  ========================  ========================

The worst path after 3_5 was stage A of the skim, from the clean byte
buffer of context 1 to the skim table macro's address pin, about 31 cells
deep with 14 repair buffers. The repair stage fixed it:

.. code-block:: text

   RSZ-0094 Found 206 endpoints with setup violations
   RSZ-0059 Removed 3835 buffers
   RSZ-0040 Inserted 2953 buffers
   RSZ-0051 Resized 47734 instances

After 3_6 the design has 107,904 cells (taps apart), 9.3% of them SLVT,
18,232 um2 of standard cells and 56% utilization with the macros. The
worst path is in the ingress (``queue_read`` to ``space_ok``) at +50.0 ps,
and the worst slew 122.8 ps (limit 140). Global routing estimates no
overflow; 2% of the die asks for more than 100% of the tracks, the worst
spot 134%, near the north end of the bank row.

Not covered: the clock tree, hold, routing and extracted parasitics. The
memories' figures rest on typical-only views and are estimates.
