CI placement run
================

``make -f flow/flow.mk ci-place`` was run from an empty work folder on
the depth-2 RTL (commit ``c845cec``), with ``NUM_CORES=8`` and the whole
run held to 12 cores. It passed in 16 min 43 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis (canonicalize, Yosys, database)
     - 3 min 48 s
   * - Floorplan (initialize, macros, taps, grid)
     - 1 min 13 s
   * - Global placement with the scan stitch
     - 6 min 46 s
   * - Detailed placement, beside the checks below
     - 2 min 12 s
   * - Grid, constraint and supply checks, and ``signoff --early``
     - about 4 min

The early sign-off of the global placement ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 17 s
   PASS  constrained  26 of 26 items passed, 133 s
   PASS  exceptions   3 of 3 items passed, 133 s
   PASS  sdc          32 of 32 items passed, 133 s
   SIGNOFF PARTIAL pollock_pfe (not signed off): 5 passed; ...

and ``scripts/check_floorplan.py`` passed 21 of 21 items on the legal
database.

Checks seen failing
-------------------

``flow/ci_checks.tcl`` was run on a copy of the placed database in which
bank 1 was unfixed and moved 10 um, and the VSS pins of four tap cells
were disconnected, with a constraint file that names a missing port::

   [WARNING STA-0366] port 'no_such_port' not found.
   ci: FAIL macro u_conflict_window.g_bank\[1\]...u_macro is PLACED, not fixed
   ci: FAIL placement is not legal: DPL-0033
   ci: FAIL TAP_TAPCELL_ROW_10_1_4480/VSS is not on a GROUND net
   ci: FAIL 4 supply pins off their nets
   ci: 7 placed design checks failed

The script exited with 1, and the make rule fails on the ``not found``
line as well. ``runs/check_floorplan.rst`` shows the floorplan check
failing. The grid check (``check_power_grid``) failed on the first
depth-2 floorplan, where the rails of the top east-leg row touched the
notch obstructions and tie cells stood unplaced off the rows, and passed
once both were fixed.

Not covered
-----------

The CI run stops at detailed placement, so clock tree, routing, parasitics
and slack are not checked there. Its time leaves about 3 minutes of the
20-minute aim, mostly spent in global placement.
