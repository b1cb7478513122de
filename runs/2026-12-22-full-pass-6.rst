.. =============================================================================
.. 2026-12-22-full-pass-6.rst    Recording run of release 1.1
.. =============================================================================

=============================================
Run full-pass-6: the record of release 1.1
=============================================

Run full-pass-6 built both steppings with the output buffers at the pins
(commit a1c2666, run record port-nets-1) and wrote their figures to
``runs/signoff.csv``, which the release bars compare with. On a clean
clone of commit a1c2666, with ``build/`` linked to an empty folder, it ran
``make flow-place flow-cts flow-grt flow-route flow-final flow-def``, then
``signoff run signoff/jhd_slice.toml -j 8 --record``, ``make eco`` and
``signoff run signoff/jhd_slice_eco.toml -j 8 --record``, in 71 minutes.
The own checks that ``make signoff`` adds were not all run here; the
release run release-1.1 runs them. The ones run on this run's layouts by
hand are named below. The sign-off refuses ``--record`` with
``--release``, so the release bars are judged in run release-1.1.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS jhd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ECO ports: 0 output nets buffered
   ECO cells: 86 added, 0 start cells resized, 0 moved, 0 removed
   SIGNOFF PASS jhd_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The late change's equivalence job ended with exit status 0. Its frozen
check found no change in ports, pins, pin order, outline, logic, clock
tree or the placement of the first stepping's cells. The first
stepping's DEF is the one of run port-trial-1, bit for bit (MD5
536eb4fb2b92...): the trial's hook threshold of 5 um against the
committed 4 um changed no net.

Own checks run by hand on these layouts: ``make port-nets`` for both
steppings (PASS, 273 output nets, every one within 1.4 um of its pin and
1.6 um of wire), ``scripts/check_cells.py`` for both (PASS), ``make
clock-tree-report`` for both, and ``make hold-margin-report`` for the
first stepping and the same script with the late change's constraints and
parasitics for the second.

Before and after
================

The table compares the figures with release 1.0 (run release-1, whose
layouts are those of run full-pass-5). The record's tolerance is 2%.

.. table:: Release 1.0 against run full-pass-6

   ==========================================  ================  ================  ==========
   Figure                                      release-1         full-pass-6       Change
   ==========================================  ================  ================  ==========
   setup slack, SS, first stepping             +30.0 ps          +24.4 ps          worse (a)
   setup slack, SS, second stepping            +29.9 ps          +24.4 ps          worse (a)
   hold slack, FF, first stepping              +7.6 ps           +9.3 ps           better
   hold slack, FF, second stepping             +2.6 ps           +3.1 ps           better
   shift setup, SS, first / second             +7,698.3 /        +7,698.8 /        equal
                                               +7,699.6 ps       +7,699.8 ps
   egress output setup slack, SS               +88.2 ps          +79.5 ps          worse (b)
   port register skew SS / TT / FF             14.7 / 11.9 /     14.9 / 12.2 /     within 2
                                               10.2 ps           10.5 ps           ps, (c)
   worst signal transition, SS, first          101.1 ps          106.0 ps          worse (d)
   worst signal transition, SS, second         90.6 ps           94.6 ps           worse (d)
   worst clock net, SS                         81.4 ps           87.5 ps           worse (e)
   clock-pin slew, TT                          45.4 ps           46.1 ps           worse (c)
   hold buffers, share of cell area            6.76%             6.75%             equal
   SLVT share, first / second                  14.58%            14.56% / 14.55%   equal
   standard cells, first stepping              133,486           133,767           +281 (f)
   late change: cells added                    92                86                fewer
   cell area, first / second                   20,540.9 /        20,582.3 /        +0.2%
                                               20,548.0 um2      20,588.3 um2
   starting utilization                        50.04%            50.04%            equal
   die area                                    67,379 um2        67,379 um2        equal
   IR drop VDD / VSS                           0.64% / 0.57%     0.64% / 0.57%     equal
   power, TT workload                          90.17 mW          90.21 mW          +0.05%
   DRC judged markers / stock markers          0 / 67,505        0 / 67,369        equal
   output port nets, longest wire              145.8 um          1.6 um            the fix
   ==========================================  ================  ================  ==========

Causes of the figures that got worse by more than 2%:

(a) The worst setup path is the same in both releases and in both
    steppings: ``g_lane[1].u_lane.bit_pointer[3]`` to
    ``g_lane[1].u_lane.ab_room[6]``, a lane path in the north-east that
    ends in four hold buffers. Its cells are the same; its data arrives
    about 4.5 ps later by the middle of the path and 5.6 ps later at the
    end, in its wires, because the detailed router routes the whole block
    again once the port buffers have changed the south band (run record
    port-nets-1).
(b) The egress outputs now pass the port buffer, about 9 ps at SS, and
    keep 79.5 ps of their budget.
(c) Under 2 ps or 1 ps, from the same rerouting; under 2% of the limits.
(d) The first stepping's worst pin is ``rebuffer30985/A``, at the end of
    a 55 um net in the middle of the die (``net10087``, from
    ``remap64258`` at (217.2, 81.3) um). The cells and places are the
    same as in release 1.0; the router took 74.3 um of wire, mostly on M5,
    where release 1.0 had 71.5 um on M6 and M7. The second stepping's
    worst pin (``rebuffer19371/Y``, 94.6 ps) is within its 100 ps limit,
    which the late change repairs to 90 ps with its 10% margin on its own
    extraction.
(e) The worst clock net is the output of a clock gate of the RTL
    (``u_bank_array._03081_``, ICGx1), routed again; it stays under the
    90 ps aim and the 100 ps limit.
(f) 270 port buffers, and 11 more cells from the repairs that ran after
    them.

Port hold slack at FF, by group, is in the integration notes (section 3):
the ingress inputs keep 9.3 ps (first stepping) and 3.1 ps (second), and
the outputs gained about 12 ps from the buffers.
