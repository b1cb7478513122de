.. =============================================================================
.. 2026-12-21-fence-test-1.rst    Read registers held in the bank channels
.. =============================================================================

==========================================================
Run fence-test-1: read registers in the channels, no gain
==========================================================

Run route-lanes3 failed on slew from global routes that cross the bank row,
where M6 is the only horizontal layer. Its placed database showed the cause:
each bank's 128-bit read register, left free, sat between 86 and 309 um in x,
drawn toward the crossbar's centre and up to 200 um from its bank, and the
reader registers of the crossbar sat in the channels between the bank pairs
(mean y 110 to 150 um, the row spanning 79 to 163 um). Bank outputs and the
crossbar's wires then ran east-west over the banks.

.. table:: Bank array cells in route-lanes3's placement (3_place)

   ========================  =====  ==================  ==========
   Cells                     Count  Mean position (um)  x range
   ========================  =====  ==================  ==========
   bank 0 read register      128    (116.5, 146.1)      86.8-202.9
   bank 7 read register      128    (250.1, 153.8)      85.4-308.9
   reader registers, port 0  128    (145.3, 151.8)      72.1-263.8
   reader registers, port 2  128    (159.0, 110.1)      91.8-214.9
   ========================  =====  ==================  ==========

This run tested the first fix, on commit dfd4c6d with the macro script
extended: each bank's read register and its clock gate held in the north
44 um of the channel that the bank's pins face (a region of the 20 um
channel, or the 10 um beside bank 0), and the reader registers held in a
region under the row. Two variants ran side by side from the floorplan to
global routing, with the region of the read registers inclusive (1) or
exclusive (2). Both were stopped in global routing's repair, once the
overflow was known.

.. table:: Global routing, first pass

   ============================  ============  =========  =========
   Figure                        route-lanes3  inclusive  exclusive
   ============================  ============  =========  =========
   overflow of the first routes  104,377       156,064    149,373
   overflow after 30 passes      2,760         7,237      5,195
   M6 congestion (total)         1,745         4,213      2,820
   tightest gcell                133%          125%       126%
   die share above 100%          1.9%          3.1%       2.8%
   placed WNS after repair, SS   +50.0 ps      +13.6 ps   -10.0 ps
   ============================  ============  =========  =========

The overflow moved from the north of the row to its lower half and the
channel mouths (tightest gcell at (218.9, 87.8) um). Tracing the nets at
the overflowed edges through their buffers showed what used the tracks: 171
of the 400 nets most often there ran from a read register to a crossbar
gate. The crossbar's gates, left free, sat between the read registers in
the channels and the reader registers under the row, in the channels' lower
half, and their east-west wires again crossed the banks. The change was
not kept; run fence-test-2 holds the whole crossbar below the row.
