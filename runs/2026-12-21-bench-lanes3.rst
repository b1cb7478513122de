.. =============================================================================
.. 2026-12-21-bench-lanes3.rst    Bench on the RTL at three lanes
.. =============================================================================

==========================================
Run bench-lanes3: the bench at three lanes
==========================================

The sign-off groups lock, design and bench ran on commit 6fc9df8, with
``LANES`` = 3 and the holder assertion in the bank array. All twelve bench
runs passed in the sign-off's Verilator build.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 23 s
   PASS  bench        15 of 15 items passed, 50 s
   figures: bench_cycles=1.3925e+05 bench_symbols_per_kcycle=966

The workload run decodes 134,181 symbols of four images larger than a ring
in 139,252 cycles from the first accepted DATA beat to the last egress
beat, 966 symbols per 1000 cycles against the limit of 950. At four lanes
the same run gave 994. The margin at three lanes is 1.7%, so a change that
slows the lanes' subsegment start or block drain must be checked against
this figure.
