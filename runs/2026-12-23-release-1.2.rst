.. =============================================================================
.. 2026-12-23-release-1.2.rst    Release 1.2: both steppings under the release bars
.. =============================================================================

==================================
Run release-1.2: release 1.2
==================================

Release 1.2 is commit dbca2bf. It holds the memory clock gates (commits
4a7ba31 and 8a682f0), the crossbar region sized from its cells (922b848),
the scan chains stitched again on the built clock tree (6459ed4, 5fc1add,
8bbcc29), the hold repair margins of 10 and 8 ps (989b617) and the record
of run full-pass-8, which the release bars compare with. On a clean clone
of dbca2bf, with ``build/`` linked to an empty folder, the run was:

.. code-block:: text

   make signoff JOBS=8 SIGNOFF_FLAGS=--release     116 minutes, exit status 0
   make handoff-views STEPPING=base ... COMMIT=dbca2bf RUN_NAME=release-1.2
   make handoff-views STEPPING=eco ... COMMIT=dbca2bf RUN_NAME=release-1.2
   scripts/views_check.py, base and eco             exit status 0 each
   make routed-equiv                                exit status 0

The first stepping's views were written while ``make signoff`` went on
with the late change, by the two steps that ``make handoff`` runs, each
with the release's run name and commit.

Verdicts
========

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jhd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN_SHIFT PASS
   CHECK_CELLS PASS
   PASS port_nets: 273 output nets within the bound (span 8 um, routed wire 12 um); 273 routed
   FOUR_STATE PASS
   ECO ports: 0 output nets buffered
   ECO cells: 48 added, 0 start cells resized, 0 moved, 0 removed
   (the equivalence proof: exit status 0)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jhd_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN_SHIFT PASS
   CHECK_CELLS PASS
   PASS port_nets: 273 output nets within the bound (span 8 um, routed wire 12 um); 273 routed
   PASS signal_slew: 0 of 116004 signal nets at or over 100 ps at SS (worst net31698, 91.6 ps)
   PASS signal_slew: 0 of 116004 signal nets at or over 100 ps at FF (worst net11427, 60.5 ps)

Both configurations pass every check that applies under the release
bars: the first stepping 29, the second 30. ``antenna`` (the kit has no
antenna rules), ``rebuilt`` (no committed view is compared), ``levels`` (no
hardened block) and ``faults`` (no fault of the project's own is listed)
apply to neither, and ``frozen`` to the second only. ``signoff/pending``
is empty.

The layouts are those of run full-pass-8 bit for bit: the DEF and routed netlist of the first stepping (MD5 e84eaf4aedd6... and
59e0434d5227...) and of the second (f200de5a41a4... and 5affedeb9d8a...). So every
figure of the record of run full-pass-8, and its before-and-after tables
against release 1.1, holds for release 1.2.

Views read back
===============

The two ``make handoff`` steps wrote both steppings' views; each
``MANIFEST.txt`` names run release-1.2 and commit dbca2bf. The two
commands of ``make views-check`` read them back:

.. code-block:: text

   PASS lef_pins: 431 signal and clock pins, none missing or extra
   PASS lef_south_edge: every pin shape starts at y = 0, layers M5
   PASS lef_order: 431 pins west to east in the pin order
   PASS timing_values SS: 1170 arcs within 5 ps of the layout, largest difference 0.27 ps
   PASS timing_values TT: 1170 arcs within 5 ps of the layout, largest difference 0.27 ps
   PASS timing_values FF: 1170 arcs within 5 ps of the layout, largest difference 0.27 ps
   VIEWS_CHECK PASS base: 0 failed
   (the same lines for the second stepping)
   VIEWS_CHECK PASS eco: 0 failed

``make routed-equiv`` proved the first stepping's routed netlist equal to
the RTL (exit status 0), and the late change's own equivalence job
the second's.

The per-group clock-to-output and input hold figures of the views are in
the integration notes (section 3.1); they equal those that ``make
views-check`` gave on run full-pass-8's layouts.

Not checked
===========

As in run full-pass-8: the DRC sample of the sign-off with its stock
markers unjudged, LVS without devices, typical memory views, and activity
without glitches. The late change's goal of 3,816 cells was set from
release 1.0's instance count and was not derived again.
