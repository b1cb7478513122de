.. =============================================================================
.. 2026-12-21-grt-m6half.rst    Half the M6 straps, judged at global route
.. =============================================================================

================================================
Run grt-m6half: half the M6 straps, global route
================================================

Run route-lanes3 failed on slew from global routes that detour over the
bank row, where M6 is the only horizontal layer. This run tested the first
fix: the core grid's M6 straps at a 10.8 um pitch instead of 5.4 um, on
commit b311895 with that one change to the grid script, redone from the
floorplan through the clock tree and global routing, and judged there.

.. table:: Global routing, before and after

   =============================  ============  ==========
   Figure                         route-lanes3  grt-m6half
   =============================  ============  ==========
   M6 resource (tracks)           1,052,981     1,144,772
   M6 usage                       43.2%         42.4%
   M6 congestion (total)          1,745         1,843
   all layers congestion (total)  2,760         2,986
   wirelength (um)                1,523,490     1,468,674
   =============================  ============  ==========

.. code-block:: text

   M6             1144772        485304           42.39%   3 /  0 / 1843
   Total          7940608       2086949           26.28%  11 /  6 / 2986

The extra 8.7% of M6 tracks did not lower the overflow, which stayed over
the centre of the bank row. The straps are therefore not the cause; the
demand for east-west tracks across the banks is. The grid change was not
kept. The next candidates are wider centre channels between the bank pairs
and a floorplan that keeps the bank interface registers and the crossbar
below the row, so that fewer nets cross over the macros.
