Whole sign-off of the frozen RTL
================================

The RTL of commit ``bb541be`` (RTL freeze) was taken from synthesis to GDS
with the flow files of commit ``c2d533f`` (run ``route_r3``, described in
``runs/route_r3.rst``: clock-tree variant ``cts_r3c``, global route
``grt_r3``, detailed route with 0 violations, fill and GDS, no ECO). It was
signed off whole with ``signoff run signoff/pollock_pfe.toml -j 8 --record``
(about 35 minutes). The verdict is **SIGNOFF OPEN**: 25 checks passed, and
``slack``, ``clocks`` and ``electrical`` failed only on items that
``signoff/pending`` lists. Frozen views, antennas, rebuilt views, levels and
faults were not applicable (none are listed, and the kit has no antenna
rules).

The first whole sign-off (run ``route_r1``, RTL ``2489572``) had failed
``rtl``, ``slack``, ``clocks``, ``electrical`` and ``sdc``.

Sign-off results
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - drc, lvs, routing, placement, grid, macros
     - pass
     - 0 wires missing from the GDS; the deck ran 258 rules on 137 of the die's 682 windows (the command's own sample), and 78,807 markers lie in 17 rules that stock blocks break too
   * - rtl, equiv, structure, crossings, size
     - pass
     - every register paired with the RTL; 84,515 cells with buffers and ties aside
   * - bench, gatesim, coverage, mutants
     - pass
     - 100% of 533 lines and 215 branches; 28 of 30 and 19 of 20 mutants caught
   * - power, ir
     - pass
     - 111.7 mW at TT on the workload run; drop 1.51% on VDD and 1.71% on VSS
   * - corners, parasitics, constrained, exceptions, sdc, goals
     - pass
     - every port budget holds at every corner, including ``scan_in`` in func and the register port in capture
   * - slack
     - open
     - setup -56.5 ps at SS in func and capture (113 endpoints, bank 15 grant lane to read bit); hold -1.9 ps at FF on 3 shift paths; shift setup and every output hold meet
   * - clocks
     - open
     - clock-pin slew 122.5 ps at TT on 644 of 10,844 pins, against 60 ps; port skew passes
   * - electrical
     - open
     - 66 data pins over 0.32 ns at SS (worst 0.392 ns), 31 at TT and FF; every switching port has its buffer

The setup misses are the table banks' grant lane to read bit paths, whose
grant nets fan out to 40 loads: the global-route repair saw them with
+117 ps of slack at SS, and the routed wires took that and more. The ECO
stage (run ``eco_r3``) repaired them on the routed parasitics but lost the
repair in its full reroute (``runs/route_r3.rst``).

The figures of the run are in ``runs/signoff.csv``.

Project checks on the same layout
---------------------------------

``make own-checks`` ran after the sign-off run, on its SPEF:

- Scan shift: all 8 chains shift their length (1,342 to 1,390 flops), no
  mismatch.
- Four-state reset check, OCC pulses and latency: pass (RTL simulations).
- Clock tree (plain arrivals, func and capture alike): ``pclk`` insertion
  420.4 ps at SS misses 350 ps; ``pclk`` skew 71.1 ps at SS, 70.2 at TT,
  71.4 at FF; ``lclk`` insertion 343.3 ps and skew 65.8 ps at SS. Every
  other figure meets. The latest ``pclk`` sinks are the SRAMs of bank 8 and
  its neighbours on the east side; the OCC's own flops arrive at 390 ps.
- SLVT share: 12.5% of logic cells, 11.2% of all standard cells.
- Utilization: 48.1% over the L-shaped core at the floorplan.
