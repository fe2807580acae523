Routed-database ECO that routes only what it changes
====================================================

Run ``eco_r3`` showed that repair on the extracted wires of ``route_r3``
reaches 0.0 ps of setup, 0 slew pins and hold at both corners, but its
stage then routed every net again, setup came back at -84.3 ps, and the GDS
of its result lost 13 M2 wires. ``flow/eco.tcl`` was reworked on a copy of
the ``route_r3`` database (flow variant ``ecodev``) in three runs.

Causes
------

The routed database keeps the first global route's guides on every net. A
probe of ``5_3_fillcell.odb`` printed::

   102044 signal nets, 102042 with wires, 102042 with guides (1175365 guides)

and ``eco_r3``'s router logged ``DRT-0157 Number of guides: 1177615``. The
detailed router routes every net that has a guide, and lays new wires over
any that it keeps. The stage now clears the guides of every net that still
has its wires before it routes, and the router of run ``ecodev`` 2 read
15,870 guides.

Extraction inside the ECO session damaged the database. With guides on
1,046 nets only, the first run still ended its route ``with 4825743
violations``, ``Error2: bp.y() >= ep.y()`` (239 lines) and a crash. A probe
showed that ``extract_parasitics`` re-encodes the wires of 16,544 nets and
drops all 210,826 patches of the router. The stage now extracts in an
OpenROAD session of its own, from a database that has been written, before
and after the route. In run ``ecodev`` 2 the GDS carried every wire
(``lvs`` ``gds/wires`` passed).

Nets that the repair splits or loads lose their extracted wires and were
timed on wire-load models (``EST-0027``), so the repair read +10.2 ps where
the routed result read -83.7 ps. They are now estimated from placement
(``est::set_parasitics_src placement``), while every other net keeps its
extraction. ``load_design`` does not apply the project's barred cells, so
run 2 used 276 ``HB4xp67`` and 8 ``HB1xp67``, two of them on its worst
path; the stage now calls ``set_dont_use``.

Run ``ecodev`` 2 (``route_r3`` layout, 8 threads)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``noeco`` sign-off
     - ECO before
     - ECO repaired
     - ECO after
     - sign-off of the ECO
   * - setup at SS
     - -56.5 ps (113 endpoints)
     - -56.5
     - +10.2
     - -83.7
     - -83.7 ps (11 endpoints)
   * - hold
     - -1.9 ps at FF
     - -1.9 at FF
     - +10.0 at FF
     - +8.1 at FF
     - met, +2.75 ps
   * - slew pins at SS
     - 66
     - 66
     - 0
     - 9
     - 9 (0 at TT and FF)

It added 286 cells, resized or moved 67 and routed 790 nets in 22 minutes
of detailed routing. Of the 102,044 nets, 100,280 kept their geometry. The
router moved 1,279 untouched neighbours as well, and it ended with 329
violations in one patch (x 116 to 146 um, y 55 to 70 um), after it had
reached 4 by iteration 40. Sign-off failed ``routing`` (329 markers),
``drc`` (27 markers of M4.S.1, M4.S.2, M5.S.2 and V4) and ``lvs`` (18
shorts). The stage is therefore not part of ``make signoff``.

Run ``ecodev`` 3, with placement estimates for the changed nets and the
barred cells kept out, repaired to +10.2 ps and +10.0 ps of fast hold and
routed its 963 nets down to 30 violations, and it ended before its route
finished, so it has no after figures.

Run ``eco_r4`` (``route_r4`` layout, 6 threads)
-----------------------------------------------

The stage, now also routing the nets beside the route stage's last marker,
ran on a copy of ``route_r4``. Its lines::

   eco: before, slow setup 0.2 ps, hold 18.1 ps
   eco: before, fast setup 304.6 ps, hold -3.4 ps
   eco: before, 9 slew and 0 capacitance violations
   eco: repaired, slow setup 10.6 ps, hold 25.0 ps
   eco: repaired, fast setup 304.6 ps, hold 10.0 ps
   eco: repaired, 0 slew and 0 capacitance violations
   eco: 1 nets beside the route stage's markers
   eco: 249 cells added, 1 resized or moved, 0 removed, 497 nets touched

The detailed route of its 499 nets went from 803 violations to 13 in six
iterations and then rose to 30, where it stayed for the stubborn-tile
iterations, so the run was stopped. The figures before repair equal
sign-off's (+0.2 ps, -3.4 ps, 9 slew pins).

Threshold-voltage swaps
-----------------------

The last misses of ``route_r4`` are a few picoseconds of hold and a slew a
few percent over the limit, which a cell of another threshold flavour can
cover without a new wire, because LVT, RVT and SLVT cells of one function
share their footprint and pins. ``flow/eco_swap.tcl`` (``make -f
flow/flow.mk flow-eco-swap``) extracts the routed database as the ECO does,
slows the cells behind each hold miss one flavour at a time and keeps a
swap only while setup holds, speeds up the drivers of slew misses while
setup and hold hold, and writes the database with its wires unchanged.

On ``route_r4`` (flow variant ``r4swap``, 8 threads, about 6 minutes) the
stage gave::

   eco: before, slow setup 0.2 ps, hold 18.1 ps
   eco: before, fast setup 304.6 ps, hold -3.4 ps
   eco: before, 9 slew and 0 capacitance violations
   eco: u_conflict_window.g_bank\[7\].u_table_bank.read_table$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
   eco: u_conflict_window.u_request_store.request_entries\[455\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
   eco: u_conflict_window.g_bank\[13\].u_table_bank.read_bit\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
   eco: u_beat_input.u_beat_fifo.u_lrst_sync/_8_ AND2x2_ASAP7_75t_SL to AND2x2_ASAP7_75t_L
   eco: u_beat_input.u_beat_fifo.u_lrst_sync/first_stage$_SDFF_PP0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
   eco: u_beat_input.u_beat_fifo.u_ack_sync/_8_ AND2x2_ASAP7_75t_SL to AND2x2_ASAP7_75t_L
   eco: u_beat_input.u_beat_fifo.u_lrst_sync/_8_ AND2x2_ASAP7_75t_L to AND2x2_ASAP7_75t_R
   eco: 7 cells swapped for hold
   eco: place22356 BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL
   eco: 9 slew pins, 1 drivers swapped
   eco: swapped, slow setup 0.2 ps, hold 18.1 ps
   eco: swapped, fast setup 304.6 ps, hold 0.4 ps
   eco: swapped, 0 slew and 0 capacitance violations
   eco: after, slow setup 0.2 ps, hold 18.1 ps
   eco: after, fast setup 304.6 ps, hold 0.4 ps
   eco: after, 0 slew and 0 capacitance violations

The launching flop of the worst hold path, bank 7's ``read_table``, also
starts setup paths, and swapping it to RVT kept setup at +0.2 ps. The run
before it, which treated the scan flops as barred cells because ``SDF*`` is
barred for synthesis, swapped only three gates and left hold at -3.4 ps.
The swapped database was finished and signed off as run ``route_r4s``
(``runs/signoff.rst``).

Marker reroute and three more swap steps (runs ``fix4``, ``swap5``, ``swap6``)
-------------------------------------------------------------------------------

``route_r4`` ended its detailed route with one marker, and sign-off's clock
check had one pin over its bar at TT::

   violation type: Metal Spacing
           srcs: obstruction:  obstruction: ... net:_013018_
           bbox = (182.4430, 141.1200) - (182.5120, 141.1520) on Layer M6
   slew/func/TT  60.017 ps (at most 60), u_conflict_window.u_request_store.g_slot[5].mask[4]$_DFF_P_/CLK

The route's marker is a single net, so the routed-database ECO now runs
without repair (``PFE_ECO_REPAIR = 0``) as a stage of its own,
``flow-route-fix``: it destroys the wires of the nets that the route
stage's markers name, keeps guides only on them, and routes them with the
stock route arguments. On a copy of ``route_r4`` (flow variant ``fix4``, 6
threads) its lines were::

   eco: 1 nets beside the route stage's markers
   eco: 0 cells added, 0 resized or moved, 0 removed, 1 nets touched
   [INFO DRT-0199]   Number of violations = 2.      (0th iteration)
   [INFO DRT-0199]   Number of violations = 2.      (1st)
   [INFO DRT-0199]   Number of violations = 1.      (2nd)
   [INFO DRT-0199]   Number of violations = 1.      (3rd, guides tiles)
   [INFO DRT-0199]   Number of violations = 0.      (4th, stubborn tiles)
   [INFO DRT-0267] cpu time = 01:12:23, elapsed time = 00:13:04, memory = 21412.05 (MB), peak = 22301.51 (MB)
   eco: 1 nets routed, 0 routing violations, 0 antenna rounds
   eco: after, slow setup 0.2 ps, hold 18.1 ps
   eco: after, fast setup 304.6 ps, hold -3.4 ps

The clock pin over the bar is a flop 88 um from its leaf buffer: the leaf
``clknet_leaf_6`` of request-store slot 5 has its buffer (``BUFx12`` SLVT)
at (128.8, 96.7) um, fifteen flops within 8 um of (122, 99) um, and
``mask[4]`` at (182.3, 71.0) um. It sat there already in the clock-tree
database ``cts7``, so the split of leaves wider than 24 um did not reach it;
why was not traced. The leaf's driver is already SLVT, but the leaf also
carries the tree's dummy load ``clkload19`` (``CKINVDCx5p33`` SLVT), whose
input capacitance at TT is 3.955 fF in SLVT and 3.702 fF in RVT, and which
drives nothing. The swap stage therefore gained a step at the typical
corner, which its own session does not load: an OpenROAD session of its own
reads the TT libraries, the swapped database and the extraction, and lists
every register clock pin over ``PFE_CLOCK_SLEW_TT_PS`` (60 ps); on the
clock net of each, dummy loads step to the flavour with the least input
capacitance and the driver to a faster one, while setup stays met and hold
stays where the earlier swaps left it. It also gained a setup step ahead
of the hold step: cells on each path with less than
``PFE_SWAP_SETUP_MARGIN_PS`` of slack at SS (3 ps in the flow's
configuration) step one flavour faster, and a swap stays only if it raises
its endpoint's slack without lowering the worst slack or hold.

Run ``swap5`` (no setup margin) and run ``swap6`` (3 ps), each on a copy of
``route_r4`` with 4 threads, gave the same seven hold swaps and one slew
swap as ``r4swap``, and then::

   eco: round 0, u_conflict_window.u_request_store.g_slot[5].mask[4]$_DFF_P_/CLK at 60.017 ps at TT
   eco: round 0, 1 of 10862 clock pins over 60 ps at TT, worst 60.017 ps
   eco: clkload19 CKINVDCx5p33_ASAP7_75t_SL to CKINVDCx5p33_ASAP7_75t_L
   eco: clkload19 CKINVDCx5p33_ASAP7_75t_L to CKINVDCx5p33_ASAP7_75t_R
   eco: round 1, 0 of 10862 clock pins over 60 ps at TT, worst 59.824 ps
   eco: 2 cells swapped for clock-pin slew at TT

Run ``swap6`` swapped one cell for setup (``eco: 1 cells swapped for
setup``), which took the worst setup at SS from +0.2 to +5.9 ps; its
extraction after read::

   eco: after, slow setup 5.9 ps, hold 18.1 ps
   eco: after, fast setup 304.6 ps, hold 0.4 ps
   eco: after, 0 slew and 0 capacitance violations

Both stages joined ``make signoff``, route fix first. The swap stage then
ran on ``fix4``'s rerouted database with the committed settings and gave
the lines of ``swap6`` again. ``fix4`` was finished (fill, final report,
GDS) and judged by ``signoff run --only slack,electrical,clocks,routing,lvs``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_r4s``
     - ``fix4``
   * - setup at SS (func, capture)
     - +0.2 ps
     - +5.9 ps
   * - hold at FF (shift; func and capture)
     - +0.5 ps; +0.8 ps
     - +0.5 ps; +0.8 ps
   * - clock-pin slew at TT
     - 60.017 ps, 1 of 10,844 pins over
     - 59.824 ps, 0 over
   * - data slew
     - 0 pins over
     - 0 pins over; worst 0.311 ns against 0.32
   * - router markers
     - 1
     - 0 (``rules``, ``opens`` and ``shorts`` pass)
   * - ``lvs``
     - pass
     - pass, ``gds/wires``: 0 wires, vias or pins of the database missing

The verdict was SIGNOFF FAIL only because the pending rows of the clock
slew and of the M6 marker were still listed (``nothing fails under the
pending row ...: remove the row``); every measured item of the five
groups passed. The whole chain, from a clean checkout, is the release run
(``runs/release.rst``).

Slew ECO on the release database (run ``eco_rel``)
--------------------------------------------------

The release run ``release_1_0`` (``runs/release.rst``) ended with one data
pin over the slew limit at SS, ``_112632_/A`` at 321.1 ps, behind an
``AND4x1`` that is already SLVT and 92 um of wire, which no swap reaches.
The routed-database ECO gained a mode that repairs slew and capacitance
only (``PFE_ECO_REPAIR = design``), and it ran on a copy of the release
run's final routed database (flow variant ``eco_rel``, 8 threads)::

   eco: before, slow setup 7.1 ps, hold 14.1 ps
   eco: before, fast setup 317.2 ps, hold 0.1 ps
   eco: before, 1 slew and 0 capacitance violations
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   eco: 1 cells added, 0 resized or moved, 0 removed, 2 nets touched
   [INFO DRT-0199]   Number of violations = 63.     (0th iteration)
   [INFO DRT-0199]   Number of violations = 0.      (3rd)
   [INFO DRT-0267] cpu time = 01:00:23, elapsed time = 00:08:36, memory = 21626.53 (MB), peak = 22766.05 (MB)
   eco: 2 nets routed, 0 routing violations, 0 antenna rounds
   eco: after, slow setup 7.1 ps, hold 14.1 ps
   eco: after, fast setup 317.2 ps, hold 0.0 ps
   eco: after, 0 slew and 0 capacitance violations

The stage (``flow-eco-slew``) now follows the swaps in ``make signoff``,
and where nothing is over a limit it changes nothing and routes nothing.
The finished ``eco_rel`` was judged by a whole ``signoff run``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_0``
     - ``eco_rel``
   * - setup at SS
     - +7.1 ps
     - +7.1 ps
   * - hold at FF (shift; func and capture)
     - +0.18 ps; +0.29 ps
     - +0.14 ps; +0.22 ps
   * - data slew at SS
     - 1 pin, 321.1 ps
     - 0 pins; worst 317.1 ps
   * - clock-pin slew at TT
     - 58.839 ps
     - 58.849 ps
   * - router markers
     - 0
     - 0
   * - cell area
     - 14,065.5 um2
     - 14,065.6 um2

Every measured item of every check passed. The first whole run read
SIGNOFF FAIL with 28 checks passed, only because the electrical pending row
of the release was still listed (``nothing fails under the pending row
pollock_pfe:electrical:slew/*: remove the row``). With the row removed, a
second whole run (-j 12) read:

::

   SIGNOFF PASS pollock_pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is the sign-off command's verdict on the ``eco_rel`` database. The
block is still not signed off, because two of the project's own checks
miss their targets (``clock_tree`` and ``reset_cases``), and because the
stage has not yet run in a ``make signoff`` from a clean checkout.

A run of the same stage on ``eco_rel``'s own result (flow variant
``eco_rel2``, 4 threads), where nothing is over a limit, printed ``eco: no
net changed, no routing`` and left the figures as they were.

The project's own ``clock_tree`` and ``reset_cases`` checks were not run
again on ``eco_rel``. Its clock tree is that of ``release_1_0``, whose
``clock_tree`` figures stand, and ``reset_cases`` runs on the RTL.

Pins without access points (run ``eco_access``)
-----------------------------------------------

Run ``clean_r4`` stopped in its clock-pin ECO. The stage had moved one
clock pin between two leaves and touched no cell, and in the first
iteration of its detailed route the router stopped on a pin of a
scan-enable net that no change had touched::

   eco: 0 cells added, 0 resized or moved, 0 removed, 2 nets touched
   [ERROR DRT-1231] Pin u_conflict_window.g_bank\[9\].u_table_bank.u_bank_pick.requests\[101\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 365 DRT-1231

A first recovery in the same session, which routed that net again and
called the router a second time, showed why the stage must start over: by
the error the router had taken every wire out of the database, and the
second call found 103,260 nets without wires or guides. So the stage now
catches the error, writes the nets at the pins that the router names to
``${stem}_access_nets.txt`` and fails, and its make target runs it again
from its input (up to three more tries, and only while the list grows). A
try that finds the list routes those nets with the changed ones.

The stage ran again on the swapped database of ``clean_r4`` (run
``eco_access``, 8 threads, 36 minutes for both tries). The first try stopped
on the same pin and listed its net, and the second routed it with the two
changed nets::

   eco: net27158 to be routed again for pin u_conflict_window.g_bank\[9\].u_table_bank.u_bank_pick.requests\[101\]$_DFF_P_/SE
   Error: eco.tcl, 417 eco: DRT-1231 on 1 pins, nets listed in .../5_4_clock_access_nets.txt
   eco: 5_4_clock again with the nets at pins without access points
   eco: net27158 routed again for a pin without access point
   eco: 0 cells added, 0 resized or moved, 0 removed, 3 nets touched
   [INFO DRT-0199]   Number of violations = 0.
   eco: 3 nets routed, 0 routing violations, 0 antenna rounds
   eco: after, 1 of 10868 clock pins over 60 ps at TT, worst 60.048 ps
   keep: no figure worse

Setup, hold and slew stayed as the swaps left them (+3.1 ps at SS, -1.1 ps
at FF, 15 slew pins), and the one clock pin still over the bar has no
nearer leaf; that tree is not the flow's, so the run went no further.

What was not checked
--------------------

- The fast-corner hold before repair read -1.9 ps in run 2, as sign-off
  does, and -17.4 ps in run 3 and ``eco_r3``, from the same SPEF. The cause
  was not found.
- Whether the 10 ps setup margin of the ECO repair covers the rerouted
  wires was not shown.
