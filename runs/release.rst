Release run from a clean checkout
=================================

Run ``release_1_0`` is one ``make signoff`` in a fresh clone of the
repository with an empty ``build/`` and an empty ``HOME``, on 8 threads
(``NUM_CORES`` and ``SIGNOFF_CORES`` at their defaults). It started at
03:32:43 UTC from commit ``97a1d73`` and ended at 06:50:51 UTC with exit
0, so the whole chain took 3 h 18 min. At 06:04:40, after the GDS had been
written and while the hand-off views were being written, the clone was
fast-forwarded to commit ``5d913f2``. That commit changes the pending list,
the design review, the records and the README, and adds the bench case
``+prst_access`` with its entry in ``tests/reset_cases/run_reset_cases.py``.
No file that a layout or view stage reads differs between the two commits,
so the run equals a clean run of ``5d913f2``. The own checks and
``signoff run`` read that commit's pending list, and the ``reset_cases``
check ran the new case.

The verdict was::

   SIGNOFF OPEN pollock_pfe (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's folder, because
the locked copy is not found there. ``signoff lock`` in the project's
checkout reads ``LOCK PASS`` for the same limits file.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4 min
     - 95,929 cells
   * - floorplan and placement
     - 10 min
     - HPWL 707,595 um after detailed placement, as in ``place_r3``
   * - clock trees and repair
     - 10 min
     - the trees of ``cts7``, ``pclk`` 335.0 to 415.3 ps derated at SS on placement estimates; 5,313 hold buffers
   * - global route and repair
     - 27 min
     - no overflow; ``pclk`` setup +63.8 ps and hold +9.5 ps on global-route parasitics
   * - detailed route
     - 68 min
     - one marker (a short on M2 between a slot 2 clock leaf and ``net31022`` at (182.4, 136.0) um)
   * - route fix
     - 18 min
     - 2 nets routed again, 0 violations
   * - threshold-voltage swaps
     - 6 min
     - 34 cells for hold, 1 for slew, none for setup or clock slew
   * - fill, final report, GDS
     - 6 min
     -
   * - views, own checks
     - 9 and 12 min
     - views read back; own checks as below
   * - ``signoff run``
     - 26 min
     - SIGNOFF OPEN

The clock trees equal those of ``cts7``, but the hold repair after them
inserted 5,313 buffers, where ``cts7`` inserted 4,863. ``cts7`` was built
while the flow SDC still had the ``tclk`` hold exception that
``runs/hold_buffers.rst`` records as removed, and the release run has none.
The layout is therefore a new one and not a copy of ``route_r4``.

The swap stage read::

   eco: before, slow setup 7.1 ps, hold 14.1 ps
   eco: before, fast setup 317.2 ps, hold -3.6 ps
   eco: before, 9 slew and 0 capacitance violations
   eco: 34 cells swapped for hold
   eco: 9 slew pins, 1 drivers swapped
   eco: round 0, 0 of 10862 clock pins over 60 ps at TT, worst 58.839 ps
   eco: after, slow setup 7.1 ps, hold 14.1 ps
   eco: after, fast setup 317.2 ps, hold 0.1 ps
   eco: after, 1 slew and 0 capacitance violations

The one slew pin left is ``_112632_/A``, an RVT ``INVx1`` at the end of a
92 um net from an ``AND4x1`` that is already SLVT::

   Pin                                    Limit    Slew   Slack
   _112632_/A                            320.00  321.11   -1.11 (VIOLATED)

No swap reaches it, since the driver has no faster flavour and RVT already
has the least input capacitance. A buffer on the net needs the
routed-database ECO with repair, which is not in the chain.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - slack
     - pass, 54 of 54
     - setup +7.1 ps at SS in func and capture, +223.5 ps in shift; hold +0.18 ps at FF in shift, +0.29 ps in func and capture, +14.1 ps at SS
   * - electrical
     - open, 16 of 19
     - 1 pin at 321.1 ps against 320 ps at SS, listed in ``signoff/pending``; TT and FF pass
   * - clocks
     - pass, 27 of 27
     - clock-pin slew 58.839 ps at TT on the worst of 10,844 pins
   * - routing
     - pass, 6 of 6
     - no marker, no open, no short
   * - drc, lvs
     - pass
     - 258 rules, no class beyond the stock block's; every database wire in the GDS
   * - ir
     - pass
     - 1.51% on VDD, 1.71% on VSS
   * - power
     - pass
     - 112.4 mW on the workload at TT
   * - mutants, coverage
     - pass
     - 28 of 30 and 19 of 20 caught; 100% of lines and branches
   * - every other check
     - pass or not applicable
     -

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Key
     - Verdict
     - Figure
   * - ``scan_shift``
     - pass
     - 8 of 8 chains, 10,834 elements
   * - ``reset_xcheck``, ``occ_pulses``, ``latency``
     - pass
     - latency 11 cycles
   * - ``reset_cases``
     - open, listed
     - 3 of 3 cases fail on the frozen RTL
   * - ``clock_tree``
     - open, listed
     - ``pclk`` insertion 378.0 ps at SS against 350 ps, skew 74.5 ps; 298.4 ps at TT, 258.7 ps at FF; ``lclk`` 278.0 ps and 36.9 ps at SS
   * - ``slvt_share``
     - pass
     - 13.08% of logic cells
   * - ``utilization``
     - pass
     - 48.1% over the L-shaped core

The latest ``pclk`` sink at SS is now a request-store flop behind a split
leaf, not an SRAM::

   SS  pclk  latest   clock pin            28.4    28.4   pclk (port)
   SS  pclk  latest   OCC gate             50.1    21.7   u_pclk_occ.u_gate/u_cell (ICGx4_ASAP7_75t_SL)
   SS  pclk  latest   OCC multiplexer      88.4    38.3   u_pclk_occ.u_mux/_4_ (AO21x2_ASAP7_75t_SL)
   SS  pclk  latest   trunk repeater      125.6    37.2   wire25660 (BUFx12f_ASAP7_75t_SL)
   SS  pclk  latest   root                170.6    45.0   clkbuf_0_pclk_core (BUFx16f_ASAP7_75t_SL)
   SS  pclk  latest   branch              190.3    19.7   clkbuf_1_0__f_pclk_core (BUFx16f_ASAP7_75t_SL)
   SS  pclk  latest   clock gate          210.9    20.6   u_conflict_window.u_request_store.g_slot[6].u_clock_gate/u_cell (ICGx4_ASAP7_75t_SL)
   SS  pclk  latest   root                231.4    20.5   clkbuf_0_u_conflict_window.u_request_store.g_slot[6].slot_clock (BUFx16f_ASAP7_75t_SL)
   SS  pclk  latest   branch              278.8    47.4   clkbuf_1_0_0_u_conflict_window.u_request_store.g_slot[6].slot_clock (BUFx12_ASAP7_75t_SL)
   SS  pclk  latest   branch              371.2    92.4   clkbuf_split_57 (BUFx12_ASAP7_75t_SL)
   SS  pclk  latest   sink                378.0     6.8   u_conflict_window.u_request_store.request_entries[1503]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The split buffer ``clkbuf_split_57`` and its wire take 92.4 ps, so the
split of wide leaves leaves some new leaves with long wires of their own.
The SRAMs, latest in ``route_r4s``, now arrive earlier. Neither cause was
changed in this run.

The hand-off views were written from this run's database and read back
(``runs/views.rst``). The layout picture ``runs/final.png`` is this run's,
drawn by ``make -f flow/flow.mk flow-final-image`` in the clone.

What was not checked
--------------------

- The run was not repeated, so whether a second clean run gives the same
  layout on this machine was not shown. Placement did repeat the HPWL of
  ``place_r3`` and of CI's clone exactly.
- The new bench case was compiled into sign-off's bench but runs only with
  ``+prst_access``, which no sign-off run passes.
