.. =============================================================================
.. 2026-12-22-power-1.rst    Where release 1.1's workload power goes
.. =============================================================================

=====================================================
Run power-1: release 1.1's workload power by class
=====================================================

Release 1.1's first stepping takes 90.21 mW at TT on the workload run, of
which the sign-off gives 66.69 mW to the 16 memories (run release-1.1,
commit 5addcde). This run splits that figure by cell class and finds that
its largest part, 43%, is the memories' clock pins, which draw power in
every cycle whether or not a memory is accessed. It built no layout. It
read the sign-off's power and activity of run release-1.1, and it counted
the memories' accesses in a workload run of the testbench on the same RTL.

Split by class
==============

``scripts/power_classes.py`` (``make power-classes``) read the sign-off's
per-instance power (``power/instances.tsv``), the workload activity that it
was computed with (``activity/activity.tcl``), the routed DEF for the
placement group ``crossbar``, the memories' Liberty and the limits'
``macro_mw``. A memory's clock pin power is the Liberty's 1.345 pJ per
clock edge times the pin's toggle rate. Its other pins take the rest of its
internal power and its read data switching. The sign-off adds the limits'
fixed figure (2.0 mW per ``fakeram_256x128``, 1.2 mW per other memory, 25.6
mW for the 16) to the Liberty power, and the split does the same. The
crossbar is the eight banks' read registers and their clock gates, the
five reader registers with theirs, and the 2,616 gates of the floorplan's
group between them. The split is given in the table below.

.. table:: Workload power at TT by class, first stepping of release 1.1 (run power-1)

   ======================================  =======  =========  =======
   Class                                   Cells    mW         Share
   ======================================  =======  =========  =======
   banks (8), clock pins                   8        19.37      21.5%
   banks, fixed figure                     --       16.00      17.7%
   banks, data and enable pins             --       0.12       0.1%
   banks, leakage                          --       1.03       1.1%
   tables and index (6), clock pins        6        14.53      16.1%
   tables and index, fixed figure          --       7.20       8.0%
   tables and index, data and enable pins  --       0.06       0.1%
   tables and index, leakage               --       0.77       0.9%
   reorder (2), clock pins                 2        4.84       5.4%
   reorder, fixed figure                   --       2.40       2.7%
   reorder, data and enable pins           --       0.11       0.1%
   reorder, leakage                        --       0.26       0.3%
   clock tree                              1,950    6.39       7.1%
   RTL clock gates                         431      0.14       0.2%
   registers                               27,246   11.61      12.9%
   crossbar                                4,298    0.15       0.2%
   hold buffers                            16,877   0.10       0.1%
   port buffers                            505      0.03       0.0%
   repair buffers                          27,774   3.04       3.4%
   other logic                             54,686   2.08       2.3%
   fill, decap and taps                    173,711  0.00       0.0%
   total                                   307,494  90.21      100.0%
   ======================================  =======  =========  =======

The clock tree is the ``clkbuf_*`` and ``memory_clock_buffer_*`` cells,
the repair buffers the ``rebuffer*`` and ``load_slew*`` cells (inverters
among them), and the port buffers the ``input*``, ``output*`` and
``port_driver*`` cells. The crossbar's registers (1,669 cells, 0.12 mW) and
clock gates (13 cells) are counted in its row, not in the rows of
registers and clock gates. Its power is small because the banks are
accessed in under 3% of cycles. The classes add up to the sign-off's
figure:

.. code-block:: text

   total: 90.21 mW on the run test=workload, mode func, corner TT
   FIGURE power_mw 90.212
   FIGURE memory_clock_pin_mw 38.740
   FIGURE memory_clock_pin_ce_cycles_mw 7.980
   PASS class_sum: 90.212 mW against the sign-off's 90.212 mW

Leakage comes to 2.33 mW, split by threshold flavour as below.

.. table:: Leakage by threshold flavour (run power-1)

   ==========  ========  =======
   Flavour     mW        Share
   ==========  ========  =======
   memories    2.062     88.4%
   SLVT        0.236     10.1%
   LVT         0.020     0.8%
   RVT         0.016     0.7%
   ==========  ========  =======

Memory clock pins
=================

The memories' Liberty charges 1.345 pJ to the clock pin on every rising and
falling edge, with no condition on ``ce_in``. At 900 MHz that is 2.42 mW a
memory, 38.74 mW for the 16, whatever the memory does. Only a memory whose
clock stops saves it. Most memories are idle most of the time, as the
enable duties from the sign-off's activity show.

Which reads are used was read from the RTL. The skim's and the lanes'
table reads are each taken by stage B of the next cycle, the index reads
each fill the dispatcher's head register, which is dropped only when its
image is closed first (never on the workload run), and both
reorder memories' reads go to the egress beat store or the output register.
The only reads whose data can be dropped are the banks'. Each bit source
fetches up to two words ahead of its stream, and a lane also fetches the
first words of its next subsegment. When a lane's stream ends, the words it
has not parsed are thrown away, and responses still on their way are
dropped as stale.

The used reads were counted on the workload run (``+test=workload``) of
the testbench, unchanged and built as ``make sim`` builds it, with a
counting module in ``build/`` that is not kept in the project. It follows
every bank word from request to use in each bit source and counts the
memories' enables, writes and used reads cycle by cycle. The run gave
``BENCH PASS`` and ``FIGURE symbols_per_kcycle 966`` over 139,252 cycles,
the same count as the sign-off's activity run, and its enable and write
duties equal the sign-off's to four places for all 16 memories. The
table below gives each memory's share of cycles, the clock pin power now,
and the clock pin power if its clock ran only in cycles with ``ce_in``
asserted.

.. table:: Memory accesses and clock pin power on the workload run (run power-1)

   =============================  ==========  ========  ==========  =========  ==========
   Memory                         ce duty     we duty   Used read   Clock mW   On ce only
   =============================  ==========  ========  ==========  =========  ==========
   banks 0 to 7, each             0.0279      0.0049    0.0174      2.421      0.068
                                  to 0.0283             to 0.0179
   index, ring 0                  0.0639      0.0320    0.0320      2.421      0.155
   index, ring 1                  0.0081      0.0040    0.0040      2.421      0.020
   skim table                     0.9639      0.0004    0.9636      2.421      2.334
   lane 0 table                   0.3315      0.0004    0.3312      2.421      0.803
   lane 1 table                   0.3103      0.0004    0.3100      2.421      0.751
   lane 2 table                   0.3228      0.0004    0.3224      2.421      0.782
   reorder, low and high, each    0.5354      0.2677    0.2677      2.421      1.296
   =============================  ==========  ========  ==========  =========  ==========

The used-read share is the share of cycles with a read whose data is
used. Of the 25,776 bank reads, 19,648 were used, 5,684 were fetched but
never parsed and 444 were dropped as stale, all of them by the lanes. The
skim's 5,463 bank reads were all used. Bank reads and writes together take
under 3% of the cycles, so the speculative reads matter little to power.
With clocks that run only on access they would cost 0.11 mW.

Estimate with gated memory clocks
=================================

If each memory's clock ran only in its cycles with an access, its clock
pin would draw 2.42 mW times its enable duty. The fixed figures stay, since
the sign-off adds them whatever the activity. The estimate is given below.

.. table:: Workload power at TT now and with each memory clocked only on access (run power-1, estimate)

   ==========================  ===========  ==================  ==========
   Figure                      release-1.1  clock on ce only    Saved (mW)
   ==========================  ===========  ==================  ==========
   banks' clock pins           19.37        0.54                18.83
   index clock pins            4.84         0.17                4.67
   skim table clock pin        2.42         2.33                0.09
   lane tables' clock pins     7.26         2.34                4.93
   reorder clock pins          4.84         2.59                2.25
   memory clock pins           38.74        7.98                30.76
   total                       90.21        59.45               30.76
   ==========================  ===========  ==================  ==========

Gating would take about a third of the slice's power (34%), nearly all of
it from the banks, the index memories and the lane tables. This is the
reason for release 1.2's RTL change, which gates each memory's clock with
its enable.

The split was seen failing on bad inputs. On a copy of ``instances.tsv``
cut off in the middle of a line it stopped with
``instances.tsv:258595: cannot parse 'rebuffer4196 ...'`` and ``cannot
run``, exit 2. On a copy holding only its first 200,000 lines it printed
``FAIL class_sum: 12.821 mW against the sign-off's 90.212 mW``, exit 1.

Not checked
===========

* The memory figures rest on the fakeram views' typical-only Liberty and
  the limits' fixed figures, so every memory figure here is an estimate,
  and so is the saving.
* The sign-off's instance figures give the memories internal power on
  ``clk``, ``ce_in`` and ``we_in`` only. Bank 0's internal power less its
  clock pin equals the ``ce_in`` and ``we_in`` energy alone. The Liberty
  also lists 0.013 pJ per toggle on the ``addr_in`` and ``wd_in`` buses,
  which at the workload's rates would add 0.45 mW for the 16 memories. The
  split keeps the sign-off's figures.
* The gated estimate leaves out the 16 clock gates that it needs and any
  change of the clock tree's power, and it assumes that a gated clock pin
  toggles exactly in the cycles with ``ce_in`` asserted. It was not checked
  on release 1.2's netlist.
* The activity comes from a run without cell delays, so glitch power is
  left out (the sign-off's own note). Only the first stepping's power was
  read, not the second's.
