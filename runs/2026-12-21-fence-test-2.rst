.. =============================================================================
.. 2026-12-21-fence-test-2.rst    Crossbar held below the bank row
.. =============================================================================

===================================================
Run fence-test-2: the crossbar below the bank row
===================================================

Run fence-test-1 found that the crossbar's gates, wherever the read
registers are held, settle in the channels and cross the banks on M6. This
run added them to the region under the row: the fan-in of the reader
registers back to the registers that feed it, 2,712 gates. Three variants
ran side by side from the floorplan, on commit dfd4c6d with the macro
script extended; the kept one is commit bc5213d's ``flow/macro_place.tcl``.

3. Read registers in the channels (inclusive), crossbar gates and reader
   registers under the row.
4. Read registers, crossbar gates and reader registers all under the row
   (kept).
5. As 4, with a partial placement blockage of 25% over each channel.

.. table:: Global routing and slack

   =============================  ============  =========  =========
   Figure                         route-lanes3  variant 3  variant 4
   =============================  ============  =========  =========
   placed WNS after repair, SS    +50.0 ps      -131.0 ps  +44.8 ps
   WNS after the clock tree, SS   --            -144.3 ps  +16.5 ps
   overflow of the first routes   104,377       150,381    78,550
   overflow after 30 passes       2,760         4,646      966
   M6 congestion (total)          1,745         2,303      851
   tightest gcell                 133%          122%       109%
   die share above 100%           1.9%          1.7%       0.2%
   slew misses that repair found  980           --         57
   buffers for slew and load      4,518         --         756
   hold buffers                   6,733         --         4,095
   =============================  ============  =========  =========

Variant 3 missed setup on the skim's table address (-131 ps at
``u_skim.u_table.u_macro/addr_in[3]``): the skim's reader registers under
the row drew its logic east, away from its table memory on the west edge,
and its overflow moved to the channel mouths (tightest gcell at (216.6,
77.5) um). It was stopped in global routing's repair. Variant 5 stopped in
detailed placement: the detailed placer reads a partial blockage as a
full one and failed its check on the 2,352 row-end cells under the
blockages (DPL-0033).

Variant 4 was taken to GDS. The remaining overflow lies over the banks'
north half, where lane and skim logic in the channels connect east-west
(the most frequent traced pairs: lane logic to lane logic, 76 of 400 nets;
the dispatcher's DC predictors to the lanes, 42).

.. table:: Variant 4, routed (flow's own report on its extraction)

   ===============================  ============  =========
   Figure                           route-lanes3  variant 4
   ===============================  ============  =========
   router violations                0             0
   detailed route wire length (um)  1,265,447     1,230,927
   vias                             1,385,854     1,344,393
   slew misses in the flow report   397           0
   worst setup slack, flow report   --            +31.9 ps
   setup and hold misses            0             0
   ===============================  ============  =========

These figures are the flow's, on its own extraction; the sign-off's are in
the record of the first full pass. The regions of variant 4 were committed
with the slew repair margin of 30% (commit bc5213d).
