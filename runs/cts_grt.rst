Clock tree and global route
===========================

The placed database of commit ``2489572`` (``3_place.odb``, before placement
repair) was taken through the clock tree and global routing with
``make -f flow/flow.mk flow-cts flow-grt`` on 8 threads. The tree step took
620 s (412 s of it in repair) and global routing with its repair 895 s.
Figures come from ``make -f flow/flow.mk flow-report-cts`` and
``flow-report-grt`` (``flow/report_clock_tree.tcl``), which load one corner a
session. The report reads ``constraints/flow.sdc``, because under the
functional mode's case analysis the OCC gate has its enable held at 1 and
OpenSTA then passes no rising edge to the registers behind it.

Clock tree
----------

The tree step does the following:

1. The lclk and pclk OCC cells are placed beside their clock pins. Global
   placement had put the lclk OCC at the south edge beside the tclk pin, 250 um
   of wire from lclk.
2. Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``).
3. The 18 SRAM clock pins are disconnected, the tree is built with
   BUFx12 and BUFx16f SLVT buffers, and each SRAM clock pin is then hung on
   the nearest register leaf of its own tree (5 to 27 um from the leaf
   buffer).
4. The flow constraints are read again with ``::clock_tree_built`` set, so
   that the port budgets count from the built tree, and setup and hold are
   repaired at the slow and fast corners, followed by detailed placement.

The tool's lines::

   cts_done: before repair, slow setup -375.5 ps, hold -202.6 ps
   cts_done: before repair, fast setup 109.0 ps, hold -150.1 ps
   [INFO RSZ-0040] Inserted 18 buffers.
   [INFO RSZ-0051] Resized 46 instances: 10 up, 0 up match, 0 down, 36 VT
   [INFO RSZ-0046] Found 4168 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5916 hold buffers.
   cts_done: after repair, slow setup -0.6 ps, hold 14.4 ps
   cts_done: after repair, fast setup 272.0 ps, hold 9.7 ps

The worst setup path before repair ended on the lclk OCC gate enable
(``u_lclk_occ.u_gate/u_cell/ENA``), which ``test_capture_sel`` reaches from
the south edge now that the OCC sits at the west pin. Repair buffered it.
Of the 5,916 hold buffers, 3,755 drive a scan input (SI) directly and 1,175
drive another hold buffer, so the hold work is almost all on shift paths
between neighbouring flops. Only 70 sit at SRAM inputs.

Insertion delay and skew after the tree (placement parasitics). Max is the
latest late arrival, min the earliest early arrival with the 5% derates, and
skew the spread of the late arrivals:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Min (ps)
     - Max (ps)
     - Skew (ps)
   * - lclk
     - SS
     - 2,779
     - 340.4
     - 442.6
     - 52.2
   * - pclk
     - SS
     - 8,002
     - 491.1
     - 663.5
     - 104.8
   * - rclk
     - SS
     - 88
     - 101.9
     - 123.0
     - 4.0
   * - lclk
     - FF
     - 2,779
     - 194.4
     - 273.6
     - 51.4
   * - pclk
     - FF
     - 8,002
     - 267.2
     - 390.6
     - 85.2
   * - rclk
     - FF
     - 88
     - 59.1
     - 72.3
     - 4.1

The pclk sinks include the 18 SRAM clock pins. The latest pclk sink is the
clock pin of bank 11 in the east leg. The insertion delay misses the
specification's 350 ps at SS for both clocks, and pclk skew misses 80 ps at
both corners.

Cause
-----

The clock path to bank 11 at SS, from a walk back through the tree:

.. code-block:: text

   pclk pin to the OCC gate (two BUFx16f)        77 ps
   OCC gate, ICGx1 RVT, to the multiplexer      168 ps
   multiplexer AO21x2 and its wire              109 ps
   trunk, six levels of BUFx12 and BUFx16f      234 ps
   leaf buffer and wire to the SRAM pin          76 ps

The tree builder moves the OCC multiplexer toward the centre of its sinks
(to 129, 92 um for pclk and 40, 63 um for lclk), which leaves the x1 gate
driving about 140 um of wire. The lclk tree also carries three balancing
buffers after its multiplexer (about 70 ps). The gated trees of the request
store slots and of the FIFO entries are balanced against the free branches,
which adds levels.

Fix
---

``flow/cts_setup.tcl`` now swaps the OCC gates to ICGx4 SLVT (the plan allows
SLVT in the OCCs), legalizes the OCC cells beside their pins and locks them,
so that the trunk starts at the OCC and is driven by tree buffers. The first
run above had only the move, without the swap and the lock.

The rerun of the tree step with that change took 534 s::

   cts_done: before repair, slow setup -151.7 ps, hold -168.7 ps
   cts_done: before repair, fast setup 221.7 ps, hold -134.8 ps
   [INFO RSZ-0040] Inserted 17 buffers.
   [INFO RSZ-0051] Resized 38 instances: 9 up, 0 up match, 0 down, 29 VT
   [INFO RSZ-0032] Inserted 5629 hold buffers.
   cts_done: after repair, slow setup 0.1 ps, hold 10.4 ps
   cts_done: after repair, fast setup 247.0 ps, hold 9.5 ps

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Max before (ps)
     - Max after (ps)
     - Skew before (ps)
     - Skew after (ps)
   * - lclk
     - SS
     - 442.6
     - 360.1
     - 52.2
     - 50.6
   * - pclk
     - SS
     - 663.5
     - 522.0
     - 104.8
     - 116.8
   * - lclk
     - FF
     - 273.6
     - 239.3
     - 51.4
     - 50.1
   * - pclk
     - FF
     - 390.6
     - 340.4
     - 85.2
     - 90.7

The earliest arrivals after the change are 268.4 ps (lclk) and 350.0 ps
(pclk) at SS, and 164.8 ps and 217.0 ps at FF. The OCC flops, now on a
balanced branch of the raw clock, arrive at 335.8 to 381.9 ps (lclk) and
395.5 to 449.6 ps (pclk) at SS. Slack per clock after the post-tree repair,
read by ``flow-report-cts``:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS setup (ps)
     - SS hold (ps)
     - FF hold (ps)
   * - lclk
     - +412.5
     - +10.4
     - +8.2
   * - pclk
     - +122.6
     - +19.3
     - +9.9
   * - rclk
     - +650.4
     - +39.6
     - +14.0
   * - tclk
     - -10.7
     - +10.4
     - +9.5

The tclk setup miss is the gating check on the pclk OCC multiplexer
(``u_pclk_occ.u_mux/_4_/A2``). The flow's own figure for it in the same
session as the repair was +0.1 ps, and the report reads the constraints
before it estimates parasitics, so the port budgets differ slightly.
Cell area is 27,008 um2.

Insertion delay still misses 350 ps at SS for pclk by 172 ps and for lclk by
10 ps, and pclk skew misses 80 ps at both corners. The remaining pclk delay
is the trunk to the east leg and the balancing of the gated slot trees of
the request store against the free branches. The next steps are a trunk of
our own from the OCC to each leg (``clock_tree_synthesis -clk_nets``), and
a check whether the specification's budget is meant at SS or at the typical
corner, because at FF both clocks are within it.

Global route
------------

Global routing (``flow/global_route_setup.tcl``) reads the flow constraints
again and sets the capacity adjustment to 0.45 on M2, 0.35 on M3 and 0.10 on
M4 to M7. It ended with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              793748        320084           40.33%             0 /  0 /  0
   M3             1210650        456653           37.72%             0 /  0 /  0
   M4             1259109        416046           33.04%             0 /  0 /  0
   M5             1380130        221218           16.03%             0 /  0 /  0
   M6             1156251        165494           14.31%             0 /  0 /  0
   M7             1251455         22786            1.82%             0 /  0 /  0
   Total          7051343       1602281           22.72%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1137737 um

No soft blockages over the SRAM channel mouths were needed. Repair on the
global-route parasitics inserted 28 buffers for 11 slew and 2 capacitance
violations, 17 setup buffers and 456 hold buffers, and stopped with
``RSZ-0062`` at -4.8 ps on ``u_pclk_occ.u_gate/u_cell/ENA``.

Slack by clock at the end of global routing, read by ``flow-report-grt`` on
placement estimates (route guides give no parasitics to a later session):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - lclk
     - +472.3
     - +14.4
     - +631.1
     - +9.8
   * - pclk
     - +122.7
     - +15.7
     - +420.7
     - +9.7
   * - rclk
     - +650.0
     - +39.4
     - +751.7
     - +14.0
   * - tclk
     - +10.0
     - +14.4
     - +260.8
     - +9.7

The tclk setup figure is the gating check on the pclk OCC multiplexer.
Cell area is 27,074 um2 (43% of the core) against 26,150 um2 after
placement repair.

Detailed routing
----------------

Detailed routing did not run. Global routing met both conditions for it (no
overflow, setup 4.8 ps short on the global-route parasitics), but it ended
at 08:20 and a detailed route of 102,756 cells is expected to take over an
hour, which did not fit the time left for these runs. ``make -f flow/flow.mk
flow-route`` runs it from ``5_1_grt.odb``.

Not checked
-----------

The clock nets route on M4 to M7 (``MIN_CLK_ROUTING_LAYER`` of the
platform) without a non-default rule, where the plan asks for the trunk on
M5 and above with one. M4 and M5 have nearly equal resistance, so the
estimate on M5 holds for the leaves. No extraction has run, so insertion
delay, skew and slack rest on placement estimates and are estimates, as are
all SRAM figures, which come from a typical-only view with a 10% derate.
Clock slew and the port skew that sign-off measures were not read. 

Global route of the rerun
-------------------------

The global route of the rerun with the strengthened OCC gates also ended
without overflow (22.69% usage, 0 on every layer), and its repair met setup
on the global-route parasitics (+0.4 ps after 129 resizes, 9 buffers and 479
hold buffers). It then stopped in the antenna step's placement check::

   [WARNING DPL-0005] Overlap check failed (1).
    u_lclk_occ.u_scan_en_sync/q$_SDFF_PP0_ (DFFHQNx1_ASAP7_75t_L) overlaps u_lclk_occ.u_scan_en_sync/_5_ (INVx2_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

Repair had sized up an inverter of the locked OCC, which the detailed placer
could not move. ``flow/cts_done.tcl`` now returns the OCC cells to PLACED
once the tree and its repair are done. That version has not been run, so
``5_1_grt.odb`` of the rerun does not exist and the first run's remains the
latest global-routed database.
