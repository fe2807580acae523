One clean make signoff of the reset fixes
==========================================

Run ``clean_r3`` is one ``make signoff`` in a fresh clone of commit
``0ee9118``, with an empty ``build/`` and an empty ``HOME``, on 8 threads.
It started at 19:58:15 UTC and ended at 23:16:06 (190 min 30 s), with exit
status 0. The clone was not changed while it ran. Commit ``0ee9118`` holds
the flow of run ``reset_r2b`` (``runs/reset_r2.rst``) in full: the corner
slot blocked before global route, the second leaf split, the SRAM clock
buffers halfway, the clock-pin ECO and the load-split slew ECO.

Run ``clean_r4``, the same command on the commit that added the tree change
of variant ``cts10``, ran beside it from 20:37 and stopped in its clock-pin
ECO. It is recorded with that variant in ``runs/clock_trees.rst``, and the
change is taken out again, so the flow at the head of the branch is that of
``0ee9118``.

Stages
------

Times from the logs' dates; each figure is the stage's own line.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 11 min
     - the same placement as ``reset_r1`` and ``reset_r2``
   * - clock trees and repair
     - 12 min
     - 123 leaves split and 121 halves split again; ``pclk`` 346.9 to
       429.5 ps at SS on placement estimates; 5,882 hold buffers
   * - global route and repair
     - 32 min
     - no overflow; ``pclk`` setup +60.4 ps at SS; 779 hold buffers
   * - detailed route
     - 40 min
     - 0 violations
   * - route fix
     - none
     - nothing to route
   * - threshold-voltage swaps
     - 6 min
     - setup -10.0 to +5.8 ps at SS, hold -5.7 to 0.0 ps at FF; 12 slew
       pins
   * - clock-pin ECO
     - 21 min
     - ``request_entries[1478]`` moved from a leaf 56.8 um away to one
       2.5 um away, 2 nets routed with 0 violations; 0 of 10,868 clock
       pins over 60 ps at TT, worst 58.239 ps; kept
   * - slew ECO
     - 19 min
     - 1 driver copy, 3 nets routed with 0 violations; 0 slew and 0
       capacitance violations, setup +5.7 ps at SS, hold 0.0 ps at FF;
       kept
   * - fill, GDS and final report
     - 5 min
     -
   * - views and own checks
     - 23 min
     - see below
   * - ``signoff run``
     - 29 min
     - SIGNOFF PASS

Every stage figure through the clock-pin ECO equals that of ``reset_r2``,
and every figure equals that of ``reset_r2b``, whose slew ECO was already
the load split; so does the layout picture (``runs/final.png``, byte for
byte). The flow repeats at a fixed thread count.

Project's own checks
--------------------

``make own-checks`` printed::

   own_check: PASS scan_shift
   own_check: PASS reset_xcheck
   own_check: PASS occ_pulses
   own_check: PASS latency
   own_check: PASS reset_cases
   own_check: OPEN clock_tree, listed in signoff/pending
   own_check: PASS slvt_share
   own_check: PASS utilization

The clock check, on its own extraction of the final database, read ``pclk``
at SS from 342.4 to 431.3 ps in func and capture: skew 88.9 ps against 80 ps
and insertion 431.3 ps against 350 ps, the two misses listed under
``clock_tree`` in ``signoff/pending``. TT (75.2 and 336.6 ps), FF (76.9 and
295.5 ps) and every ``lclk`` figure meet both targets. Its stages to the
latest and earliest ``pclk`` sink at SS in func (arrival and step, ps;
``build/clockcheck/final/clock_tree.txt``)::

   latest   clock pin          29.0   29.0  pclk (port)
   latest   OCC gate           50.7   21.7  u_pclk_occ.u_gate/u_cell
   latest   OCC multiplexer   101.1   50.4  u_pclk_occ.u_mux/_4_
   latest   delay buffer      166.3   65.2  delaybuf_1_pclk
   latest   root              203.3   37.0  clkbuf_0_pclk_core
   latest   branch            223.0   19.7  clkbuf_1_1__f_pclk_core
   latest   other             241.0   18.0  ...g_slot[1].u_clock_gate/delaybuf_0_pclk
   latest   clock gate        258.9   17.9  ...g_slot[1].u_clock_gate/u_cell
   latest   root              280.8   21.9  clkbuf_0_...g_slot[1].slot_clock
   latest   branch            327.3   46.5  clkbuf_1_0_0_...g_slot[1].slot_clock
   latest   leaf              425.1   97.8  clkbuf_leaf_1_...g_slot[1].slot_clock
   latest   sink              431.3    6.2  ...request_entries[239]$_DFF_P_/CLK
   earliest clock pin          29.0   29.0  pclk (port)
   earliest OCC gate           50.7   21.7  u_pclk_occ.u_gate/u_cell
   earliest OCC multiplexer   101.1   50.4  u_pclk_occ.u_mux/_4_
   earliest root              181.6   80.5  clkbuf_0_pclk_core_regs
   earliest branch            219.0   37.4  clkbuf_1_0_0_pclk_core_regs
   earliest branch            248.4   29.4  clkbuf_2_0_0_pclk_core_regs
   earliest branch            280.6   32.2  clkbuf_3_0_0_pclk_core_regs
   earliest branch            310.7   30.1  clkbuf_4_0__f_pclk_core_regs
   earliest branch            342.1   31.4  clkbuf_split_2
   earliest sink              342.4    0.3  ...read_data[103]$_DFFE_PP_/CLK

Against the budget of the specification (Clock trees), the latest path
spends 65.2 ps on the trunk through the builder's delay buffer (the trunk
has 65) and 97.8 ps on one leaf stage, where the leaf and its wire have 55: the net from the slot's branch
buffer to that leaf is the cause, as ``runs/clock_trees.rst`` (``cts10``)
shows.

Sign-off
--------

The chain's last command, ``signoff run signoff/pollock_pfe.toml -j 8``,
printed::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    4 of 4 items passed, 41 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  bench        15 of 15 items passed, 129 s
   PASS  crossings    24 of 24 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 200 s
   PASS  macros       7 of 7 items passed, 261 s
   PASS  equiv        6 of 6 items passed, 299 s
   PASS  lvs          7 of 7 items passed, 308 s
   PASS  parasitics   3 of 3 items passed, 465 s
   PASS  electrical   19 of 19 items passed, 466 s
   PASS  slack        54 of 54 items passed, 468 s
   PASS  corners      14 of 14 items passed, 468 s
   PASS  power        5 of 5 items passed, 556 s
   PASS  rtl          7 of 7 items passed, 574 s
   PASS  ir           2 of 2 items passed, 819 s
   PASS  clocks       27 of 27 items passed, 1110 s
   PASS  constrained  26 of 26 items passed, 1110 s
   PASS  exceptions   3 of 3 items passed, 1110 s
   PASS  sdc          32 of 32 items passed, 1110 s
   PASS  gatesim      18 of 18 items passed, 1122 s
   PASS  routing      6 of 6 items passed, 1227 s
   PASS  mutants      2 of 2 items passed, 1457 s
   PASS  drc          3 of 3 items passed, 1526 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pollock_pfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` compared the run's figures with ``runs/signoff.csv``, written by
the sign-off of ``reset_r2b``, and found them within 2%; they are equal.
``lock`` had nothing to compare in a clone outside the project's folder;
in the project's folder, ``signoff lock`` passes.

Main figures from the sign-off report: setup slack +5.7 ps (func and
capture at SS), +180.8 ps in shift; hold slack +0.02 ps at FF in every mode
and +19.7 ps at SS; clock-pin slew 58.239 ps at TT; power 113.2 mW; IR drop
1.71% (VSS, the larger rail); 84,317 logic cells; cell area 14,244 um2;
wire length 987,501 um; 0 router and 0 DRC violations.

Checks run afterwards on this build
-----------------------------------

In the same clone, after the chain:

- ``make occ-netlist``: on the OCC cells cut from the routed netlist, 2
  pulses in every capture of the selected OCC and none in the other, both
  OCCs, ``PASS: OCC simulation of the netlist in 19 s``.
- ``make model-ports`` on the views of this run, one corner to a session,
  5.76 fF on each ``ho_valid`` and ``ho_data`` port (ps from the ``pclk``
  edge at the block's pin)::

     Corner  Model                ho_data, ho_valid to output  ho_credit setup    ho_credit hold
     SS      pollock_pfe_SS.lib   452.0 to 607.5               -231.5             279.9
     TT      pollock_pfe_TT.lib   344.1 to 452.8               -197.2             234.5
     FF      pollock_pfe_FF.lib   285.7 to 367.9               -181.4             212.3

  The outputs come 63 to 131 ps later at SS than in the models of
  ``release_1_0`` (389.4 to 476.9 ps), whose figures the integration notes
  give. Part of that is the later ``pclk`` tree (431.3 ps of insertion
  against 378.0 ps) and part is the views' func constraints, which now set a
  rising case on the OCC gate enables so that the port budgets refer to the
  tree's registers; how the two shares split was not measured. The latest
  output, 607.5 ps at SS, is within the cycle of 853.3 ps.

Open
----

- ``pclk`` skew and insertion at SS (``clock_tree`` in ``signoff/pending``).
- Hold at FF has 0.02 ps of margin; the swap stage holds hold at zero, not
  above it.
- No release was cut from this run; the integration notes keep the figures
  of ``release_1_0``.
