Whole sign-off of the frozen RTL
================================

Run ``route_r4`` took the placed database of ``route_r3`` (RTL ``bb541be``,
RTL freeze) through the clock trees of ``cts7`` (``runs/clock_trees.rst``),
global routing with the repair margins of ``runs/estimate_error.rst``
(``grt7``), detailed routing (49 min 39 s on 8 threads, one marker left),
fill and GDS. Run ``route_r4s`` is its routed database after the
threshold-voltage swaps of ``flow/eco_swap.tcl`` (``runs/eco.rst``: 8 cells
swapped, no wire changed), then fill and GDS again. Both were signed off
whole with ``signoff run signoff/pollock_pfe.toml -j 8 --record`` (about 33
to 37 minutes each, beside the hand-off views and the project's own checks).

Each whole run read ``SIGNOFF FAIL`` with 24 checks passed, because
``signoff/pending`` still listed misses that the run had closed: the setup
rows of ``route_r3`` in the run of ``route_r4``, and its hold and data slew
rows in the run of ``route_r4s``. The rows were then removed (and the
routing marker added after ``route_r4``), and
``signoff run --only slack,electrical,clocks,routing`` was run again on
``route_r4s`` with the corrected list (about 17 minutes). It read::

   PASS  electrical   19 of 19 items passed, 476 s
   PASS  slack        54 of 54 items passed, 476 s
   OPEN  clocks       24 of 27 items passed, 1003 s
   OPEN  routing      5 of 6 items passed, 1006 s
   SIGNOFF PARTIAL pollock_pfe (not signed off): 2 passed; open: routing, clocks; ...

With the checks of the whole run, every check of ``route_r4s`` passes or is
open on a listed item only.

Sign-off results
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - drc, lvs, placement, grid, macros
     - pass
     - every wire of the database in the GDS
   * - routing
     - open
     - 1 marker: net ``_013018_`` on M6 within spacing of the notch
       obstruction at 182.478, 141.136 um
   * - rtl, equiv, structure, crossings, size
     - pass
     - every register paired with the RTL; 84,515 cells with buffers and ties
       aside
   * - bench, gatesim, coverage, mutants
     - pass
     - 9 bench runs, 18 gate-level items; mutants as before (three survivors)
   * - power, ir
     - pass
     - 112.3 mW at TT on the workload run; drop 1.51% on VDD and 1.71% on VSS
   * - corners, parasitics, constrained, exceptions, sdc, goals
     - pass
     - every port budget holds at every corner; die area 63,931 um2
   * - slack
     - pass in ``route_r4s``
     - setup +0.2 ps at SS in func and capture, +220.8 ps in shift; hold
       +0.8 ps at FF in func and capture, +0.5 ps in shift. In ``route_r4``
       hold missed by 3.4 ps at FF on 3 endpoints (4 in shift), bank 7
       ``read_table`` to bank 4 ``hit_value`` ``SI``
   * - clocks
     - open
     - clock-pin slew 60.017 ps at TT on 1 of 10,844 pins, against 60 ps;
       port skew passes
   * - electrical
     - pass in ``route_r4s``
     - every pin within its limits; in ``route_r4`` 9 data pins were over
       0.32 ns at SS (worst 0.3308 ns) and 2 at FF

Against ``route_r3``, setup went from -56.5 ps on 113 endpoints to +0.2 ps,
hold from -1.9 ps to +0.5 ps, the clock-pin slew from 644 pins over
(122.5 ps) to 1 pin over by 0.017 ps, and the data slew from 66 pins over to
none. The table's figures are those of ``route_r4s``, which equal
``route_r4``'s in every check but slack and electrical.

Project checks on the same layout
---------------------------------

``make own-checks`` ran on the sign-off SPEF of ``route_r4`` and again on
that of ``route_r4s``:

- Scan shift: all 8 chains shift their length, no mismatch.
- Four-state reset check, OCC pulses and latency (11 cycles): pass (RTL
  simulations).
- Reset cases: both fail, as listed in ``signoff/pending`` (RTL).
- Clock tree (plain arrivals, func and capture alike): ``pclk`` insertion
  372.3 ps at SS misses 350 ps, skew 69.8 ps; ``lclk`` insertion 278.0 ps,
  skew 35.9 ps. Every figure at TT and FF meets.
- SLVT share: 13.1% of logic cells, 12.1% of all standard cells.
- Utilization: 48.1% over the L-shaped core at the floorplan.

The figures of the run are in ``runs/signoff.csv``.

Run ``route_r3``
----------------

The first layout of the frozen RTL, with the clock trees of ``cts_r3c`` and
no repair margins at global route, read SIGNOFF OPEN with 25 checks passed:
setup -56.5 ps at SS in func and capture (113 endpoints on the table banks'
grant lane to read bit paths), hold -1.9 ps at FF, clock-pin slew 122.5 ps
at TT on 644 pins, 66 data pins over the slew limit, and ``pclk`` insertion
420.4 ps at SS.
