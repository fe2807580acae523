Clean run of the reset fixes
============================

Run ``reset_r1`` is one ``make signoff`` in a fresh clone with an empty
``build/`` and an empty ``HOME``, on 8 threads, of commit ``d999384``, the
first with the reset fixes of design review rows D1, D3 and P6. It started
at 09:02:36 UTC. At 11:52, during detailed routing, the clone was
fast-forwarded to commit ``dc6d94b``, which changes only the bench, the
reset-case script, documents and the model-port report, so no file that a
layout stage reads differs.

The RTL change is small (a reset term on two registers of each table bank,
one more synchronizer in the register bridge, and three gates and three
flip-flops in the beat FIFO), but synthesis and placement start from a new
netlist, so the layout is a new one.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - ``reset_r1``
     - ``release_1_0``
   * - synthesis to detailed placement
     - 13 min
     - HPWL 756,386 um
     - HPWL 725,778 um
   * - clock trees and repair
     - 14 min
     - ``pclk`` 347.0 to 436.8 ps at SS on placement estimates, tree mean 371.9 ps; 5,893 hold buffers
     - 335.0 to 415.3 ps, mean 356.8 ps; 5,313 hold buffers
   * - global route and repair
     - 42 min
     - no overflow; ``pclk`` setup +34.8 ps, 928 hold buffers
     - 27 min; +63.8 ps, 856 hold buffers
   * - detailed route
     - 126 min
     - 3 markers
     - 68 min, 1 marker
   * - route fix
     - 28 min
     - 5 nets routed again, 86 markers
     - 18 min, 2 nets, 0 markers
   * - threshold-voltage swaps
     - 12 min
     - aborted in the setup step after one swap
     - 6 min, 35 swaps

Global route
------------

The setup repair at global route reached +60.9 ps against its 65 ps
margin, and the hold repair after it took ``pclk`` to +34.8 ps. The worst
paths now run from the FIFO read pointer through the 16-entry read
multiplexer into the beat reader's data registers::

   Startpoint: u_beat_input.u_beat_fifo.read_binary[1]$_SDFFE_PP0P_
   Endpoint: u_beat_input.u_beat_reader.read_data[29]$_DFFE_PP_
                      378.3  378.3   clock network delay (propagated)
      3    4.3   26.5  130.3  792.9 v place26738/Y (BUFx16f_ASAP7_75t_SL)
                      329.3 1182.7   clock network delay (propagated)
                              34.8   slack (MET)

The read pointer's clock arrives 49 ps after that of the data registers,
and one buffer of its fanout tree drives a long wire (130 ps). In
``release_1_0`` the same paths had +73.1 ps at global route and +74.0 ps
after extraction, so this class loses little to detailed routing.

Detailed route and route fix
----------------------------

Detailed routing took 126 minutes and ended with 3 markers on M2 at
(182.3, 135.3) to (182.5, 136.1) um, beside the candidate queue's SRAM
``g_ram[1]`` at the inner corner of the L, on ``ho_data[1]``,
``ho_data[29]`` and two other nets::

   violation type: Metal Spacing
   	srcs: inst:u_candidate_output.u_candidate_queue.g_ram\[1\].u_sram.u_macro net:ho_data[1]
   	bbox = (182.3920, 135.3420) - (182.4070, 135.3600) on Layer M2

The marker of ``release_1_0`` stood at the same place, (182.4, 136.0) um,
and its route fix cleared it. Here the route fix routed the 5 nets again
for 64 iterations and ended with 86 markers between x = 177.5 and 182.5 um,
so the hand-off wires of the ``ho_data`` pins at that corner compete for
the few M2 tracks between the SRAM and the notch. The extracted timing
before the swap stage read::

   eco: before, slow setup -3.9 ps, hold 15.7 ps
   eco: before, fast setup 283.0 ps, hold -3.5 ps
   eco: before, 38 slew and 0 capacitance violations

Swap stage
----------

The swap stage stopped the chain. Its setup step swapped one cell and then
aborted in OpenSTA::

   eco: _104414_ AND3x1_ASAP7_75t_R to AND3x1_ASAP7_75t_L
   ... Assertion '__n < this->size()' failed.
   7# sta::Properties::getProperty(sta::PathEnd*, ...)

The step read each path's endpoint from the list that ``find_timing_paths``
returned, after the first swap had already updated the timing graph and
freed those path ends. On ``route_r4`` the step made its one swap on the
last path it read, so the fault did not show. ``flow/eco_swap.tcl`` now
reads every path's endpoint and cells before the first swap.

The fixed stage was run on a copy of the route fix's database (variant
``swaptest``, 4 threads). It read::

   eco: 6 cells swapped for setup
   eco: 7 cells swapped for hold
   eco: round 1, 56 of 10868 clock pins over 60 ps at TT, worst 133.426 ps
   eco: after, slow setup 5.6 ps, hold 15.7 ps
   eco: after, fast setup 283.0 ps, hold -0.7 ps
   eco: after, 36 slew and 0 capacitance violations

Setup now meets with its 3 ps margin, and hold misses by 0.7 ps at FF. The
clock pins are the new miss. The worst are flip-flops of the request
store on ``clknet_leaf_2`` of slot 4, a leaf of 20 flip-flops that spans
69 by 29 um after its one split, and four SRAM clock pins read 65.8 to
80.2 ps, behind SRAM buffers placed up to 50.9 um from their leaves. The
tree of this placement is therefore worse than that of ``release_1_0``
(0 pins over, 58.839 ps), and no swap shortens a wire. The attempt to split
such leaves further is recorded as ``cts8`` in ``runs/clock_trees.rst``.

Reroute of a window at the corner
---------------------------------

The route fix routes again only the nets that the markers name. On a copy
of the filled database (variant ``rescue``, 6 threads), the same stage
was given every net whose global-route guides touch a window of 10.5 by
9.5 um around the markers, (175, 129) to (185.5, 138.5) um, 259 nets in
all. The violations fell from 631 after the first pass to 2 at iteration
45, rose to 11 and stood at 3 at iteration 60 of 64, when this record was
written with the run still going::

   violation type: Metal Spacing
   	srcs: net:clknet_4_15__leaf_pclk_core_regs inst:u_candidate_output.u_candidate_queue.g_ram\[1\].u_sram.u_macro
   	bbox = (182.3920, 135.8460) - (182.4070, 135.8640) on Layer M2
   violation type: Metal Spacing
   	srcs: obstruction: ... net:ho_data[29]
   	bbox = (182.5120, 136.1520) - (182.5130, 136.1800) on Layer M4

What is left is spacing to the SRAM's own edge at x = 182.4 um, about 1.1 um
west of the notch's inner corner at (183.5, 137.2) um, where the hand-off
wires reach the ``ho_data`` pins. Routing more nets does not widen that
channel. The cause lies in the floorplan, and a routing blockage or a
pin spacing at that corner, within the frozen slots, is the next thing to
try.

What was not reached
--------------------

The slew ECO, fill and GDS, the views, the own checks and ``signoff run``
of this run were not reached, so no sign-off figure of the fixed RTL
exists.
