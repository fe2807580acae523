Clock tree and cell checks
==========================

The specification's skew, insertion delay and SLVT targets are not measured
by sign-off, so three project scripts cover them. You run them on the final
layout with::

   make -f scripts/signoff_checks.mk clock-tree-check cells-check

``scripts/check_clock_tree.py`` starts one OpenROAD session (2 threads) for
each mode and corner, which runs ``scripts/clock_tree_arrivals.tcl`` with the
libraries of that corner only. ``scripts/check_cells.py`` counts the cells by
threshold voltage. Output is placed under ``build/clockcheck/``.

Method
------

Each session reads the database, the mode's constraints
(``constraints/func.sdc`` or ``constraints/capture.sdc``), sets every clock
propagated and loads parasitics. The SPEF written by sign-off
(``build/signoff/pollock_pfe/parasitics/CORNER.spef``) is read when it
exists and is newer than the database. Otherwise the make target extracts
the final layout once with OpenRCX (``rcx_patterns.rules``, the platform's
only rule set, so all three corners share it). A SPEF that leaves a driver
unannotated fails the check. Without either, the report says "placement
estimates".

A sink is every edge-triggered flop clock pin except the ICGs, and the 18
``fakeram_256x64`` pins ``clk``. The arrival is that of the rising clock edge
at the sink, counted from the clock port. Skew is the latest minus the
earliest arrival over all sinks of one clock, and insertion delay is the
latest arrival. The target is judged on plain arrivals, after
``unset_timing_derate``, and clock uncertainty never enters an arrival. The
table also gives the figures with the constraints' 5% derates (earliest
early arrival, latest late arrival, and the spread of the late arrivals,
which is the figure of ``flow/report_clock_tree.tcl``). The OCC's own flops
(``pulse_count`` and the ``scan_en`` synchronizer) are counted with their
clock, although they sit on the raw clock ahead of the OCC gate.

In ``func`` the case analysis on ``test_mode`` makes each OCC gate enable a
constant 1, and OpenSTA then disables the ICG's CLK to GCLK arcs
(``report_disabled_edges`` lists them as "constant ENA=1 SE=0"), so every
register behind the OCC appears unclocked. The script lifts the case
analysis from ``test_mode`` and puts 0 on the output of each OCC's
``shift_select`` instead. Both multiplexers still pass their functional
clock and the gate enable follows the pulse logic. In ``func`` this leaves
the rclk multiplexer free, so the rclk registers also see tclk. rclk is not
judged, and the script checks that tclk reaches no lclk or pclk sink.

``capture.sdc`` holds the OCC synchronizer outputs at 0, which selects the
functional clock in both multiplexers, and leaves ``test_capture_sel`` free.
Both gate enables therefore stay free, both OCCs pass their clock, and one
session covers lclk and pclk. The value of ``test_capture_sel`` changes only
the enable and not the clock path, so a run per value would give the same
arrivals.

A session also fails when an OCC gate output carries no edge of its clock,
when a sink has no clock, when fewer than 18 SRAM clock pins are on pclk,
or when an arrival tag cannot be parsed.

Development database
--------------------

``build/cts/results/asap7/pollock_pfe/base/4_cts.odb`` is the first tree of
the placed database of commit ``2489572`` (ICGx1 RVT OCC gates, see the
clock tree run record). It has no SPEF, so every figure rests on placement
estimates, and every SRAM figure rests on its typical-only model. Figures
are in ps, and "d" marks the derated figures:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Clock
     - Sinks
     - Min
     - Max
     - Skew
     - Insertion
     - d min
     - d max
     - d skew
     - Verdict
   * - func
     - SS
     - lclk
     - 2,780
     - 371.8
     - 510.5
     - 138.8
     - 510.5
     - 340.4
     - 536.1
     - 145.7
     - fail
   * - func
     - SS
     - pclk
     - 7,985
     - 532.2
     - 657.6
     - 125.5
     - 657.6
     - 491.1
     - 690.5
     - 131.7
     - fail
   * - func
     - TT
     - lclk
     - 2,780
     - 267.0
     - 395.1
     - 128.2
     - 395.1
     - 244.7
     - 414.9
     - 134.6
     - fail
   * - func
     - TT
     - pclk
     - 7,985
     - 376.4
     - 510.8
     - 134.5
     - 510.8
     - 345.2
     - 536.4
     - 141.2
     - fail
   * - func
     - FF
     - lclk
     - 2,780
     - 211.7
     - 336.7
     - 125.0
     - 336.7
     - 194.4
     - 353.5
     - 131.2
     - fail
   * - func
     - FF
     - pclk
     - 7,985
     - 290.8
     - 436.6
     - 145.7
     - 436.6
     - 267.2
     - 458.4
     - 153.0
     - fail

Capture mode gives the same figures in every row. The latest sink in both
clocks is the OCC's ``pulse_count[0]`` flop. In the pclk OCC its raw clock
runs through 35 ``delaybuf_*_pclk`` buffers (about 17 ps each at SS) that
the tree builder added to balance it. Without the OCC flops, pclk spans 532.2 to 631.9 ps at
SS (99.8 ps) and lclk 371.8 to 421.5 ps (49.7 ps). The latest tree sink of
pclk is the clock pin of bank 11.

Every session of this database also fails because 8 OCC flops have no
clock::

   FAIL: func SS: 8 sinks without a clock, first ['u_lclk_occ.pulse_count[1]$_SDFFE_PP0P_/CLK',
   'u_lclk_occ.pulse_count[2]$_SDFFE_PP0P_/CLK', 'u_lclk_occ.u_scan_en_sync/first_stage$_SDFF_PP0_/CLK',
   'u_lclk_occ.u_scan_en_sync/q$_SDFF_PP0_/CLK']

Their ``CLK`` pins are not connected to any net in the database, in both
OCCs (``pulse_count[1]``, ``pulse_count[2]`` and both synchronizer stages).
The later tree below has them connected.

Later tree
----------

``build/flow/results/asap7/pollock_pfe/base/4_cts.odb`` holds the tree with
the OCC gates strengthened (the rerun in the clock tree run record), built
after commit ``0c5f0fa``. Capture gives the same figures:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Sinks
     - Skew
     - Insertion
     - d skew
     - d max
     - Verdict
   * - SS
     - lclk
     - 2,784
     - 69.0
     - 363.8
     - 72.5
     - 381.9
     - fail
   * - SS
     - pclk
     - 7,989
     - 111.2
     - 497.2
     - 116.8
     - 522.0
     - fail
   * - TT
     - lclk
     - 2,784
     - 60.3
     - 279.8
     - 63.3
     - 293.7
     - pass
   * - TT
     - pclk
     - 7,989
     - 95.1
     - 384.2
     - 99.9
     - 403.4
     - fail
   * - FF
     - lclk
     - 2,784
     - 57.0
     - 237.1
     - 59.8
     - 249.0
     - pass
   * - FF
     - pclk
     - 7,989
     - 86.4
     - 324.2
     - 90.7
     - 340.4
     - fail

The derated SS figures equal those of the clock tree run record (360.1 ps
and 522.0 ps late arrivals, 268.4 ps and 350.0 ps early), which checks the
sink set and the arrivals. The lclk OCC flops arrive 21 ps after the last
lclk tree sink, which sets the lclk insertion at SS.

A session takes 37 to 60 s, most of it in reading the database and the
libraries, so the six sessions take about 5 minutes.

SLVT share
----------

``scripts/check_cells.py`` reads a database or a netlist. Taps, fillers and
decaps are left out of every count, and the 18 macros as well. The target
is judged on the cells that the sign-off size check counts (its "logic
cells"), which also leaves out buffers and ties. A buffer is a cell whose
Liberty gives one input and one output equal to that input (``BUFx*`` and
``HB*``). A cell without a Vt suffix or without Liberty fails the check.

.. list-table::
   :header-rows: 1

   * - Design
     - Standard cells
     - SLVT share
     - Logic cells
     - SLVT share
   * - development tree ``4_cts.odb``
     - 102,255
     - 11.55%
     - 85,111
     - 12.14%
   * - synthesized netlist ``1_2_yosys.v``
     - 95,619
     - 16.52%
     - 84,245
     - 11.78%

Starting utilization
--------------------

``scripts/check_floorplan.py`` already measures the utilization of the
floorplan database over the L-shaped core (core area less the notch, with
macros and taps counted) and fails outside 48% by more than 1.5 points.
The run record of the floorplan check shows it failing on a target of 55%.

Failing inputs
--------------

Each check was run on a bad input and failed:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``--spef-dir`` on an empty folder
     - ``FAIL: .../SS.spef is missing`` for each corner, exit 1
   * - a SPEF with one net
     - ``FAIL: func TT: 103319 drivers without parasitics in the SPEF``
   * - ``--extract`` on the unrouted development tree
     - ``RCX-0107 Nothing is extracted``, no SPEF, exit 1
   * - the development tree
     - 8 sinks without a clock in every session
   * - ``--skew-limit 50`` on the later tree, func TT
     - ``FAIL: func TT: lclk skew 60.3 ps over 50 ps``
   * - a session that stopped on a Tcl error (the script was edited while it ran)
     - ``FAIL: capture FF: session failed (exit 1)``
   * - ``check_cells.py --limit 10`` on the development tree
     - ``FAIL: SLVT is 12.14% of logic cells, over 10%``
   * - the netlist with ``NAND2x1_ASAP7_75t_R`` renamed to a ``_Q`` flavour
     - ``FAIL: 3724 cells of unknown flavour or without Liberty``

The later tree passes at func TT with ``--skew-limit 120
--insertion-limit 550`` (exit 0), so the checks also pass where the figures
allow.

Not checked
-----------

No routed database exists yet, so the final layout, the sign-off SPEF and
extraction of a routed layout were not run. rclk and tclk are not judged.
The shift mode is outside the target. Clock slew is measured by sign-off
and not here.

Drivers without loads
---------------------

The check counts a driver without parasitics only where its net has a load.
On the final layout of run ``route_r1`` with the sign-off SPEF at SS, the
session listed 865 drivers without parasitics, all 865 without loads (863
clock-tree dummy loads and the unread ``reg_addr[0]`` and ``reg_addr[1]``),
and the parasitic count no longer failed; the skew and insertion misses of
that layout still did. On a bad input, the same SPEF cut after its first
40,000 nets, the check failed with ``62972 drivers without parasitics in the
SPEF`` (63,837 listed, 865 of them without loads) and exit 1.
