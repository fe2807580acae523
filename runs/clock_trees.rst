Clock trees designed from the floorplan
=======================================

The trees of run ``route_r3`` missed two targets: ``pclk`` insertion was
420.4 ps at SS against 350 ps, and clock-pin slew at TT reached 122.5 ps on
644 of 10,844 pins against sign-off's 60 ps. The project's clock check now
lists the stages from the clock pin to the latest and the earliest sink of
each tree (``make own-checks``, ``build/clockcheck/final/clock_tree.txt``).
On ``route_r3`` at SS, from the sign-off SPEF, the latest ``pclk`` sink
(the SRAM of bank 8) read::

   clock pin        pclk                          29.2
   root             clkbuf_0_pclk                 53.5
   branch           clkbuf_1_0__f_pclk            70.6
   OCC gate         u_pclk_occ.u_gate/u_cell      85.6
   OCC multiplexer  u_pclk_occ.u_mux/_4_         123.1
   trunk repeater   wire25660                    160.5
   root             clkbuf_regs_1_pclk           190.8
   root             clkbuf_0_pclk_core_regs      210.5
   branch           clkbuf_1_1_0_pclk_core_regs  239.0
   branch           clkbuf_2_2_0_pclk_core_regs  267.3
   branch           clkbuf_3_5_0_pclk_core_regs  294.2
   branch           clkbuf_4_10__f_pclk_core_regs 324.3
   SRAM buffer      sram_clkbuf_16               389.5
   sink             ...g_bank[8]...u_macro/clk   420.4

Causes
------

- The builder gave the raw clock net a root buffer and a second level ahead
  of the OCC gate (41 ps), although the gate stands beside the pin.
- The register tree's root hung below a buffer of fanout one
  (``clkbuf_regs_1_pclk``, 30 ps with its share of the trunk), which the
  gated subtrees did not have, so the register leaves were the late ones.
- The SRAM buffer and its wire took 89 ps after the level that feeds the
  leaves, where a leaf and its wire took 45 ps.
- The OCC's own flops were balanced by a chain of 19 delay buffers to the
  tree as built, which leaves them late once the tree is shortened.
- Slew: a leaf of 40 flops over 22 by 16 um had 17.6 ps of slew at its
  buffer and 107 ps at its farthest flop at TT, after 33 ps of wire delay.
  The leaf's wire, not its driver, sets the slew.

Fixes in ``flow/cts_done.tcl``
------------------------------

- Each OCC gate's clock pin is joined to its clock port, and the two raw
  buffers are removed.
- A trunk buffer that drives a single buffer is bypassed (the delay
  buffers, which balance subtrees, stay).
- Each leaf whose flops span more than 24 um of half perimeter is split at
  the median of its longer side into two leaves of the same buffer on the
  same input net, each placed at the centre of its flops. The tree keeps
  its depth.
- The OCC's own flops lose delay buffers until they arrive within half a
  buffer of the tree's mean at SS.

Variants
--------

Each variant starts from the placed database of ``place_r3`` and was timed
at SS on placement estimates with clock wires on M5, after the post hook
and before repair. Figures are late arrivals, derated by 5%, over every flop
and SRAM clock pin.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``pclk`` sinks, ps
     - Outcome
   * - ``cts4``
     - clusters of 30 within 45 um; raw buffers removed; trunk repeater
       moved beside the OCC multiplexer
     - mean 362.4
     - stopped during repair to take the next change
   * - ``cts5``
     - as ``cts4``, root buffer of fanout one bypassed, SRAM buffers fed one
       level above the leaf
     - 294.5 to 419.5
     - the gated slot subtrees spread from 308.8 to 394.8 ps (plain) and
       the SRAMs from 295.8 to 400.4 ps
   * - ``cts6``
     - clusters of 40 within 70 um again, 122 wide leaves split, SRAM
       buffers back at the leaf's level
     - 327.3 to 408.0
     - the moved repeater left 90 um of unbuffered trunk that took 72 ps
   * - ``cts7``
     - as ``cts6``, the trunk repeater left where repair put it
     - 335.0 to 415.3
     - routed as the final layout

``cts6`` read 7 ps earlier than ``cts7`` on these estimates. ``cts7`` went
on, because a trunk of 90 um without a repeater depends on the routed
layer, which the placement estimate does not know.

Result on the routed layout
---------------------------

``cts7`` was routed (run ``route_r4``, and ``route_r4s`` after its
threshold-voltage swaps) and signed off. The project's clock
check on the sign-off SPEF gives, in func and capture alike:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest, ps
     - Latest, ps
     - Skew, ps
     - ``route_r3`` latest and skew, ps
   * - ``pclk``
     - SS
     - 302.5
     - 372.3
     - 69.8
     - 420.4, 71.1
   * - ``pclk``
     - TT
     - 228.1
     - 294.9
     - 66.8
     - 334.3, 70.2
   * - ``pclk``
     - FF
     - 188.3
     - 255.1
     - 66.7
     - 290.9, 71.4
   * - ``lclk``
     - SS
     - 242.1
     - 278.0
     - 35.9
     - 343.3, 65.8

The clock check lists the stages of the latest and earliest ``pclk`` sink
at SS (run ``route_r4s``, whose trees equal ``route_r4``'s; arrival and step
in ps)::

   SS  pclk  latest   clock pin            28.4    28.4   pclk (port)
   SS  pclk  latest   OCC gate             50.1    21.7   u_pclk_occ.u_gate/u_cell (ICGx4_ASAP7_75t_SL)
   SS  pclk  latest   OCC multiplexer      88.6    38.5   u_pclk_occ.u_mux/_4_ (AO21x2_ASAP7_75t_SL)
   SS  pclk  latest   trunk repeater      126.1    37.5   wire25660 (BUFx12f_ASAP7_75t_SL)
   SS  pclk  latest   root                160.7    34.6   clkbuf_0_pclk_core_regs (BUFx16f_ASAP7_75t_SL)
   SS  pclk  latest   branch              191.9    31.2   clkbuf_1_0_0_pclk_core_regs (BUFx12_ASAP7_75t_SL)
   SS  pclk  latest   branch              223.5    31.6   clkbuf_2_1_0_pclk_core_regs (BUFx12_ASAP7_75t_SL)
   SS  pclk  latest   branch              252.5    29.0   clkbuf_3_3_0_pclk_core_regs (BUFx12_ASAP7_75t_SL)
   SS  pclk  latest   branch              281.8    29.3   clkbuf_4_7__f_pclk_core_regs (BUFx16f_ASAP7_75t_SL)
   SS  pclk  latest   SRAM buffer         348.6    66.8   sram_clkbuf_13 (BUFx16f_ASAP7_75t_SL)
   SS  pclk  latest   sink                372.3    23.7   u_conflict_window.g_bank[5].u_table_bank.u_sram.u_macro/clk (fakeram_256x64)
   SS  pclk  earliest clock pin            28.4    28.4   pclk (port)
   SS  pclk  earliest OCC gate             50.1    21.7   u_pclk_occ.u_gate/u_cell (ICGx4_ASAP7_75t_SL)
   SS  pclk  earliest OCC multiplexer      88.6    38.5   u_pclk_occ.u_mux/_4_ (AO21x2_ASAP7_75t_SL)
   SS  pclk  earliest trunk repeater      126.1    37.5   wire25660 (BUFx12f_ASAP7_75t_SL)
   SS  pclk  earliest root                160.7    34.6   clkbuf_0_pclk_core_regs (BUFx16f_ASAP7_75t_SL)
   SS  pclk  earliest branch              189.3    28.6   clkbuf_1_1_0_pclk_core_regs (BUFx12_ASAP7_75t_SL)
   SS  pclk  earliest branch              218.9    29.6   clkbuf_2_3_0_pclk_core_regs (BUFx12_ASAP7_75t_SL)
   SS  pclk  earliest branch              246.9    28.0   clkbuf_3_6_0_pclk_core_regs (BUFx12_ASAP7_75t_SL)
   SS  pclk  earliest branch              269.4    22.5   clkbuf_4_13__f_pclk_core_regs (BUFx16f_ASAP7_75t_SL)
   SS  pclk  earliest branch              301.9    32.5   clkbuf_split_19 (BUFx12_ASAP7_75t_SL)
   SS  pclk  earliest sink                302.5     0.6   u_candidate_output.u_candidate_queue.stage_word[33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The stages to the latest ``pclk`` sink at SS, the SRAM of bank 5, against
the budget of the specification (Clock trees):

.. list-table::
   :header-rows: 1

   * - Segment
     - Measured, ps
     - Budget, ps
   * - clock pin and its wire
     - 28.4
     - 30
   * - OCC gate
     - 21.7
     - 15
   * - OCC multiplexer
     - 38.5
     - 40
   * - trunk repeater and root, with the trunk wire
     - 72.1
     - 90
   * - four branch levels
     - 121.1
     - 120
   * - SRAM buffer and its wire
     - 90.5
     - 55
   * - total
     - 372.3
     - 350

Every segment ahead of the leaves is within a few picoseconds of its
budget. The SRAM buffer and its wire take 35 ps more than a leaf, so the
SRAMs of the north and east legs are the latest sinks, and ``pclk``
insertion still misses at SS by 22.3 ps. A remedy not yet tried is to feed each SRAM buffer from the level
above its leaf but place it beside the SRAM pin, so that the long wire is
driven by a tree buffer of the level above and the SRAM buffer drives only
its pin.

Leaves split again until narrow (``cts8``)
------------------------------------------

Run ``reset_r1`` showed a second cause of late and slow sinks. A leaf of a
request-store slot clock (``clknet_leaf_2`` of ``g_slot[4]``) still had 20
flip-flops spread over 69 by 29 um after the split, because the tree builder
had left that gated leaf 138 um wide and the split halves a leaf only
once. Its clock pins read up to 133.4 ps of slew at TT, and 56 of 10,868
clock pins were over 60 ps.

Variant ``cts8`` split every leaf again until each spans 24 um or less (at
least 4 flip-flops), on the placed database of ``reset_r1``. It was stopped
after the tree and before its repair, and judged on the placement
estimates:

.. list-table::
   :header-rows: 1

   * - Tree
     - Leaves split
     - ``pclk`` at SS, ps
     - Tree mean, ps
   * - ``reset_r1`` (one split)
     - 123
     - 347.0 to 436.8
     - 371.9
   * - ``cts8`` (split until narrow)
     - 559
     - 346.2 to 463.4
     - 382.4

Each split puts one more buffer on the net above the leaf, and the 436
extra ones slowed those nets more than the shorter leaf wires gained, so the
latest sink came 26.6 ps later. The change was not kept. Its clock-pin
slew was not measured, because the variant was not routed. A split that
adds a level below the leaf, with the new buffers fed from the old leaf
buffer instead of its parent, was not tried.

Wide halves split again, SRAM buffers halfway (``cts9``)
--------------------------------------------------------

Two changes to ``flow/cts_done.tcl``, both aimed at the wire that a clock
driver sees, were run on the placed database of ``reset_r1`` (variant
``cts9``, 6 threads, through the tree's repair):

- After the first split, each leaf half that still spans more than 48 um of
  half perimeter, twice the first limit, with at least 4 flip-flops, is
  split again, until none does. On this placement 89 leaves or halves
  spanned more than 40 um after one split, 62 more than 48 um, and the
  widest request-store leaf 141.8 um. The second pass split 121 halves
  against the 436 extra splits of ``cts8``.
- Each SRAM clock buffer stands halfway between its leaf buffer and the
  SRAM's clock pin, not beside the leaf buffer, so the leaf's input net and
  the SRAM buffer each drive half of the distance. With the new halves as
  candidates the nearest leaves of the 18 SRAMs are 4.6 to 44.5 um away,
  against up to 51.8 um in ``reset_r1``.

Clock-pin slew at TT on placement estimates comes from
``flow/report_clock_slew.tcl`` (typical libraries, clock wires on M5, the
flow constraints) on each tree's database:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock pins over 50 ps
     - Over 60 ps
     - Worst, ps
     - Worst SRAM clock pin, ps
     - Routed result
   * - ``release_1_0``
     - 30
     - 14
     - 71.8
     - 58.2
     - 0 over 60 ps, worst 58.8 ps
   * - ``reset_r1``
     - 49
     - 14
     - 90.6
     - 90.6
     - 56 over 60 ps, worst 133.4 ps (``swaptest``)
   * - ``cts9``
     - 0
     - 0
     - 49.1
     - 42.4
     - 1 over 60 ps, 77.9 ps, before the clock-pin ECO (``reset_r2``)

The estimate does not rank the routed results in full: ``release_1_0`` and
``reset_r1`` both read 14 pins over 60 ps here and ended at 0 and 56 after
routing. It does show that ``cts9`` removes the tail that both had.

At SS on the same estimates, after the post hook and before repair:

.. list-table::
   :header-rows: 1

   * - Tree
     - ``pclk`` sinks, ps
     - ``pclk`` tree mean, ps
     - ``lclk`` sinks, ps
     - Hold buffers of the tree's repair
   * - ``reset_r1``
     - 347.0 to 436.8
     - 371.9
     - 264.0 to 295.2
     - 5,893
   * - ``cts9``
     - 346.9 to 429.5
     - 375.2
     - 259.2 to 295.2
     - 5,882

The 121 extra buffers on the nets above the leaves moved the tree's mean
3.3 ps later, and the latest sink came 7.3 ps earlier. The changes went into
run ``reset_r2``, whose clock tree stage, on the same placement, printed the
same figures.

Routed (``reset_r2``, ``runs/reset_r2.rst``), the tree left one clock pin
over 60 ps at TT, on a leaf of two flip-flops 77 um apart that the second
split had left (a half of three sinks is below its floor of four), which the
clock-pin ECO moved to a nearer leaf of the same level. The own clock check
then read ``pclk`` at SS from 342.4 to 431.3 ps, so skew (88.9 ps) joins
insertion (431.3 ps) among the misses; in ``release_1_0`` routing took 30 to
37 ps off both ends of the estimate, here 4.5 ps off the earliest sink and
nothing off the latest. The latest sink is a request-store flip-flop of
slot 1, whose subtree spends 46.5 ps on its branch and 97.8 ps on one leaf
stage: the nets above the split leaves reach buffers spread over the slot's
whole span. The tree of ``reset_r1``, built by the same scripts with one
split, read 347.0 to 436.8 ps on the same estimates and was never routed
to a clock check, so how much of the spread the second split adds is not
measured.

Wide branches split, delay buffers trimmed (``cts10``)
------------------------------------------------------

The per-branch arrivals of ``reset_r2b`` (the own check's SPEF against the
placement estimate of the same database, SS libraries, flow constraints,
late arrivals with the flow's derate) show where the late tail comes from.
Grouped by the buffer that drives a leaf's input net, the 20 latest branches
are the 16 branches of the request-store slot subtrees and four of the
register tree's last level. The slot branches, and the one of those four that
feeds the eight east SRAM buffers, each drive 12 to 22 leaf buffers over 145
to 185 um of half perimeter (the four latest):

.. list-table::
   :header-rows: 1

   * - Branch buffer
     - Loads
     - Span, um
     - Latest sink, SPEF, ps
     - Latest sink, estimate, ps
   * - ``clkbuf_1_0_0`` of slot 1
     - 18
     - 78.0 x 86.7
     - 452.9
     - 421.3
   * - ``clkbuf_4_11__f_pclk_core_regs``
     - 22
     - 117.1 x 39.7
     - 440.6
     - 429.8
   * - ``clkbuf_1_1_0`` of slot 1
     - 12
     - 87.0 x 58.3
     - 437.5
     - 420.2
   * - ``clkbuf_1_1_0`` of slot 2
     - 15
     - 118.5 x 56.4
     - 436.9
     - 400.4

On the slot 1 branch the routed net to the farthest leaf took 54.6 ps and
reached it at 177 ps of slew, where the estimate read 29.6 ps and 115 ps;
the wide nets above the leaves are where the estimate is most optimistic.
Only the slot 1 clock gate has a delay buffer of the builder's ahead of it
(17.8 ps), so slot 1 ends latest.

Three changes were judged on the tree of ``cts9`` (its database after the
tree's repair, SS, clock wires on M5, placement estimates):

.. list-table::
   :header-rows: 1

   * - Change
     - ``pclk`` sinks, ps
     - Mean, ps
   * - none (``cts9``)
     - 347.0 to 429.8
     - 375.6
   * - a level of buffers below each net above the leaves over 80 um,
       groups within 40 um (78 buffers)
     - 347.0 to 429.8
     - 379.1
   * - each such net over 100 um with 8 loads or more split between its
       buffer and a copy on the same input net (22 nets)
     - 344.6 to 413.2
     - 373.0
   * - the split, then the delay buffer on the latest sink's path taken out
       where every sink below it stays after the tree's earliest
     - 344.6 to 401.9
     - 372.3

The extra level costs a buffer delay that the shorter wires do not repay on
the estimate, and was dropped. The split and the trim went into
``flow/cts_done.tcl`` and were run on the placed database of ``reset_r1``
through the tree's repair (variant ``cts10``, 6 threads):

- 22 nets split, the slot 1 delay buffer removed, no other delay buffer on a
  latest path;
- ``pclk`` at SS on placement estimates after the post hook: 345.2 to
  402.0 ps (``cts9``: 346.9 to 429.5); ``lclk`` 259.2 to 295.2 ps (same);
- before repair 792 hold endpoints below zero (``cts9``: 1,056), and the
  repair inserted 5,311 hold buffers (5,882);
- after repair, setup -0.5 ps at SS and hold +7.6 ps at FF (``cts9``: -0.4
  and -2.0 ps).

The whole chain then ran from a clean checkout of that commit (run
``clean_r4``, 8 threads, beside ``clean_r3`` for most of it). Global route
read ``pclk`` setup +54.0 ps at SS and inserted 501 hold buffers (``clean_r3``
+60.4 ps and 779), and detailed routing ended with 0 violations after 37
minutes. After the route fix and the swaps, setup was +3.1 ps at SS and hold
-1.1 ps at FF (``clean_r3``: +5.8 and 0.0), with 15 slew pins and 2 clock
pins over 60 ps at TT: the same request-store pin as in ``reset_r2``
(77.97 ps) and a beat-FIFO pin at 60.048 ps with no nearer leaf. The clock
check on that database (its own extraction, func) read:

.. list-table::
   :header-rows: 1

   * - Run
     - ``pclk`` SS, ps
     - Skew SS, ps
     - ``pclk`` TT, ps
     - ``pclk`` FF, ps
     - ``lclk`` SS, ps
   * - ``clean_r3`` (``cts9`` tree, final database)
     - 342.4 to 431.3
     - 88.9
     - 261.4 to 336.6
     - 218.6 to 295.5
     - 239.4 to 282.3
   * - ``clean_r4`` (``cts10`` tree, swapped database)
     - 323.3 to 406.7
     - 83.4
     - 245.2 to 316.5
     - 204.4 to 270.0
     - 240.4 to 281.9

The latest sink came 24.6 ps earlier. It is the request-store pin 56.8 um
from its leaf that the clock-pin ECO moves, so the figure after that ECO is
not known. The earliest sink came 19.1 ps earlier as well: it sits below
``clkbuf_4_12__f_pclk_core_regs``, a branch of the register tree whose
sinks were not late and which the split made faster, which the estimate
(earliest 345.2 ps) did not show. A split limited to branches whose sinks
are late would keep the early end.

The clock-pin ECO then stopped in its detailed route with DRT-1231 (no
access point on the scan-enable pin of a table-bank flip-flop, a net that
the ECO had not touched), so ``clean_r4`` ended there. The tree change was
taken back out, since the chain did not finish on it and hold at FF was
below zero after the swaps; ``clean_r3`` is the sign-off of the flow as it
stands. What the next attempt needs:

- the split kept to branches whose latest sink is in the late tail;
- the ECO's detailed route to recover from DRT-1231 by routing the named
  pin's net again as well;
- a hold repair on the routed database for the last picoseconds at FF.

Late branches only (``cts11``)
------------------------------

Variant ``cts11`` keeps the split of ``cts10`` to the branches that are late,
and leaves the others as the builder made them. It moves the split after the
constraints are read again, so that each candidate net's sinks have arrivals
(SS, placement estimates), and splits a net only when its latest sink is
15 ps or more after the tree's mean and either its earliest sink is 20 ps
or more after the tree's earliest or its latest sink is within 15 ps of the
tree's latest. It ran on the placed database of ``reset_r1`` through the
tree's repair (8 threads), from a scratch copy of the flow that was not
committed:

- ``pclk`` mean 375.3 ps and earliest 346.8 ps before the split; 17 nets
  split; 5 wide nets kept, among them ``clkbuf_4_12__f_pclk_core_regs``
  (sinks 354.3 to 381.1 ps), whose split set the earliest routed sink of
  ``clean_r4``, and two slot branches whose sinks start within 20 ps of
  the earliest and end over 25 ps before the latest;
- the delay buffer ahead of the slot 1 clock gate taken out as in
  ``cts10``;
- ``pclk`` at SS on placement estimates after the post hook: 346.9 to
  405.8 ps (``cts9``: 346.9 to 429.5; ``cts10``: 345.2 to 402.0);
- 5,425 hold buffers; after repair, setup -0.1 ps at SS and hold +7.4 ps
  at FF.

On the estimate the early end stays where it was and the late end falls by
23.7 ps. The variant then went through global route (8 threads: no
overflow, ``pclk`` setup +58.4 ps at SS, 555 hold buffers) and detailed
route (12 threads, 28 minutes, 0 violations). The clock check on that
routed database (its own extraction, func, SS), before any ECO, read::

   mode     corner clock  sinks      min      max     skew   insert
   func     SS     lclk    2784    242.8    283.6     40.8    283.6
   func     SS     pclk    7993    340.7    405.0     64.2    405.0

   latest   clock gate        243.8   21.0  ...g_slot[2].u_clock_gate/u_cell
   latest   root              266.1   22.3  clkbuf_0_...g_slot[2].slot_clock
   latest   branch            354.5   88.4  clkbuf_branch_13
   latest   branch            400.2   45.7  clkbuf_split_93
   latest   sink              405.0    4.8  ...request_entries[632]$_DFF_P_/CLK
   earliest branch            306.3   32.0  clkbuf_4_14__f_pclk_core_regs
   earliest branch            340.2   33.9  clkbuf_split_20
   earliest sink              340.7    0.5  ...u_candidate_queue.head[0]$_SDFF_PP0_/CLK

Against ``clean_r3`` (342.4 to 431.3 ps) the earliest sink stays within
1.7 ps and the latest comes 26.3 ps earlier, so ``pclk`` skew at SS is
64.2 ps, within the 80 ps target, and insertion 405.0 ps, still over
350 ps. The latest path now spends 88.4 ps between a slot's root and one
split branch buffer, where the builder's two branch buffers of that slot
reach the new copies over the whole slot: the nets from the slot roots are
next.

The procedures are in ``flow/cts_branches.tcl``, taken from the variant's
scratch copy with its two loops over the sinks' arrivals joined in one
procedure. Sourced on the tree of ``cts9`` (SS, placement estimates), that
file split 17 nets, kept the same 5 and took out the slot 1 delay buffer,
as ``cts11`` did. No stage reads it yet:
the tree has not been through the ECO stages, views and sign-off, and
``clean_r4`` showed that a new tree can leave hold and clock pins for the
ECO that it then has to clear.

Slot clock gates cloned beside their flops (``cts12``, ``cts13``)
------------------------------------------------------------------

Every tree so far kept the request store's eight slot clock gates whole.
Each drives 329 flip-flops spread over the whole core, so below its gate
the builder needs a root, one or two branch levels and long leaves, and
it matches the register tree to that depth with delay buffers. The clock
tree stage can now clone each slot gate before the builder runs
(``PFE_GATE_SINKS`` in ``flow/cts_setup.tcl``): the gate's flip-flops are
split at the median of their longer side, each half on a copy of the gate
at its centre, until no copy drives more than ``PFE_GATE_SINKS``. Every
copy shares the gate's clock, enable and test enable, and the builder sees
the copies as sinks of the trunk beside their flip-flops. Variant ``cts12``
(at most 40 flip-flops, 120 copies) and ``cts13`` (at most 20, 192 copies)
ran on the placed database of ``reset_r1`` with the flow of the ``cts11``
tree through the tree's repair, from a scratch copy of the flow (4
threads). On placement estimates at SS (max arrivals; hold buffers and
slack from the stage's own lines):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts11``
     - ``cts12``
     - ``cts13``
   * - ``pclk`` earliest, ps
     - 346.9
     - 360.6
     - 360.2
   * - ``pclk`` latest, ps
     - 405.8
     - 406.4
     - 406.0
   * - skew, ps
     - 58.9
     - 45.8
     - 45.8
   * - latest sink
     - a slot 6 flip-flop
     - SRAM of bank 11
     - SRAM of bank 11
   * - leaves split, halves split again
     - 123, 121
     - 52, 26
     - 52, 26
   * - hold buffers
     - 5,425
     - 5,355
     - 5,412
   * - after repair, setup at SS; hold at FF
     - -0.1 ps; +7.4 ps
     - -0.4 ps; +9.4 ps
     - -0.2 ps; -4.4 ps

The clock paths of ``flow/report_clock_tree.tcl`` (``make flow-report-cts``,
SS, placement estimates; arrival and step, ps) show where the time went.
In ``cts11`` the latest sink is a slot flip-flop below the whole gate::

   pclk (in)                                          30.9   30.9
   u_pclk_occ.u_mux/_4_                              117.2   63.3
   delaybuf_1_pclk                                   183.3   66.2
   clkbuf_0_pclk_core                                219.2   35.9
   clkbuf_1_0__f_pclk_core                           240.1   20.9
   g_slot[6].u_clock_gate/u_cell                     261.6   21.5
   clkbuf_0_...g_slot[6].slot_clock                  284.8   23.3
   clkbuf_1_0_0_...g_slot[6].slot_clock              330.2   45.3
   clkbuf_leaf_1_...g_slot[6].slot_clock             400.2   70.0
   request_entries[1419]/CLK                         405.9    5.8

In ``cts12`` the slot flip-flops are now the earliest sinks, one leaf level
below a copy of the gate, and the latest sink is an SRAM on the register
tree::

   earliest                                       latest
   u_pclk_occ.u_mux/_4_           121.5  67.6     u_pclk_occ.u_mux/_4_           121.5  67.6
   clkbuf_0_pclk_core             207.0  85.6     clkbuf_0_pclk_core_regs        206.1  84.6
   clkbuf_1_0_0_pclk_core         239.8  32.8     clkbuf_1_1_0_pclk_core_regs    236.3  30.2
   clkbuf_2_1__f_pclk_core        265.0  25.1     clkbuf_2_2_0_pclk_core_regs    261.7  25.4
   clkbuf_leaf_3_pclk_core        301.2  36.3     clkbuf_3_5_0_pclk_core_regs    294.2  32.5
   g_slot[7]...u_cell_clone108    323.2  21.9     clkbuf_branch_2                355.5  61.3
   clkbuf_0_..._clone108_gclk     342.1  19.0     sram_clkbuf_4                  394.6  39.1
   clkbuf_1_1__f_..._clone108     361.5  19.4     g_bank[11]...u_macro/clk       406.5
   request_entries[1639]/CLK      361.8   0.4

The copies did what they were meant to: the gated flip-flops sit at the
depth of the register tree's leaves, the builder's delay buffer on the
trunk is gone, and the spread of the tree falls by 13 ps. Insertion does
not fall, because the register tree itself takes the latest path: 85 ps of
unbuffered trunk wire from the OCC multiplexer to the tree's root, four
levels, and the branch split's buffer and the SRAM buffer to bank 11's
clock pin. The smaller copies of ``cts13`` change nothing on the tree and
leave hold at -4.4 ps at FF after repair, so only ``cts12`` went on.

``cts12`` went through global route (7 threads: no overflow, ``pclk``
setup +51.9 ps at SS against +58.4 ps for ``cts11``, 509 hold buffers
against 555) and detailed route (7 threads, 48 minutes beside other runs,
0 violations). The clock check on that routed database (its own
extraction, func), before any ECO, read::

   mode     corner clock  sinks      min      max     skew   insert
   func     SS     lclk    2784    239.1    280.7     41.6    280.7
   func     SS     pclk    7993    335.3    397.8     62.5    397.8
   func     TT     pclk    7993    256.9    308.2     51.3    308.2
   func     FF     pclk    7993    216.3    262.3     45.9    262.3

   latest   OCC multiplexer    96.4   45.6  u_pclk_occ.u_mux/_4_
   latest   root              181.4   85.0  clkbuf_0_pclk_core
   latest   branch            219.4   38.0  clkbuf_1_1_0_pclk_core
   latest   branch            249.2   29.8  clkbuf_2_3__f_pclk_core
   latest   delay buffer      282.0   32.8  delaybuf_1_pclk
   latest   leaf              312.1   30.1  clkbuf_leaf_14_pclk_core
   latest   clock gate        333.7   21.6  ...g_slot[7].u_clock_gate/u_cell_clone106_clone115_clone117
   latest   root              352.3   18.6  clkbuf_0_..._clone117_gclk
   latest   branch            377.4   25.1  clkbuf_1_1__f_..._clone117_gclk
   latest   sink              397.8   20.4  ...request_entries[1715]$_DFF_P_/CLK
   earliest root              179.6   83.2  clkbuf_0_pclk_core_regs
   earliest branch            335.0   31.7  clkbuf_split_0 (four levels before it)
   earliest sink              335.3    0.3  ...read_data[103]$_DFFE_PP_/CLK

Against ``cts11`` routed (340.7 to 405.0 ps at SS, skew 64.2 ps; after its
ECO stages 56.1 ps at TT and 52.8 ps at FF, run ``cts11_eco`` in
``runs/runs.csv``), ``cts12`` is 7.2 ps earlier at the latest sink and has
less skew at every corner, so it is the tree that the flow takes
(``PFE_GATE_SINKS = 40`` in ``flow/config.mk``). Insertion is still 47.8 ps
over the target. Both roots sit at the end of 83 to 85 ps of unbuffered
trunk from the OCC multiplexer, and the builder still puts a delay buffer
on the trunk of the gated copies.

Through the whole chain (run ``clean_r6``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``cts12`` tree went through one clean ``make signoff`` of commit
``e41bb8d`` (``runs/release_1_1.rst``). The clock-pin ECO moved the latest
routed sink, 35.8 um from its copy's branch buffer and 63.9 ps of slew at
TT, to a nearer leaf, which took 14.4 ps off the tree's latest arrival. The
clock check on the final database read::

   mode     corner clock  sinks      min      max     skew   insert
   func     SS     pclk    7993    335.3    383.4     48.1    383.4
   func     TT     pclk    7993    256.9    298.0     41.2    298.0
   func     FF     pclk    7993    216.4    255.1     38.7    255.1

against 342.4 to 431.3 ps (88.9 ps), 75.2 ps and 76.9 ps of skew for the
tree of ``clean_r3``, and 340.7 to 405.0 ps for ``cts11`` after its ECO
stages. Setup, hold, slew and every other check passed, but ``record``
failed on the count of clock-gating endpoints (23,350 against 23,110),
which the gate copies raise and ``runs/signoff.csv`` held exactly. So
release 1.1 was cut from the flow of ``clean_r3`` (run ``release_1_1``),
and ``cts12`` stays the head's tree, recorded but not yet signed off from a
clean checkout. The latest path still spends 85.0 ps on the unbuffered
trunk from the OCC multiplexer to the root and 32.8 ps on a builder delay
buffer ahead of the gate copies, which is where the next 33.4 ps of
insertion must come from.
