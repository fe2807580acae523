Pollock-PFE integration notes
=============================

``pollock_pfe`` is the payload prefilter of one 100GbE port. It takes payload
beats from the MAC on ``lclk``, looks their n-grams up in a table of 16 SRAM
banks on ``pclk``, and sends a 64-bit candidate for each beat with a hit over
a credited link to the filter-VM cluster. Software reaches it through a
request and acknowledge port on ``rclk``. The block is hardened once, flat, in
ASAP7 and you place it four times on the capture-card ASIC, one instance per
100GbE port. Its outline is an L, a rectangle whose northeast corner is left
free for the VM cluster's SRAMs. :doc:`interface` defines what is seen at the
ports and :doc:`plan` gives the implementation.

Every layout figure below comes from run ``release_1_1``, the layout of
release 1.1, built by one ``make signoff`` from a clean checkout, unless it
names another run. The sign-off command read ``SIGNOFF PASS`` on it in every
mode and corner. The one target of the project's own checks that it misses
is the ``pclk`` tree at SS, whose insertion delay is 431.3 ps against the
specification's 350 ps and whose skew is 88.9 ps against 80 ps (see
`Clocks`_). Its outline, pins and power grid are those of release 1.0, so
your floorplan needs no change. :doc:`release_notes` lists what changed.
Release 1.0 must not be used, because its RTL has three reset faults.
Software must follow the rule of the section Registers of :doc:`interface`
on a table write that meets ``prst_n``.

Outline and abstract
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die (LEF ``SIZE``)
     - 304.344 x 210.060 um
   * - Core
     - 302.184 x 207.900 um, 1.08 um inside the die
   * - Notch of the core
     - 120.852 x 72.900 um at the northeast corner
   * - Region left free in the abstract
     - x from 182.412 um and y from 136.080 um to the die corner
       (121.932 x 73.980 um)

The free region is larger than the core's notch by the 1.08 um margin on the
north and east sides, because the die edge there belongs to the notch.

LEF has no outline other than ``SIZE``, so the abstract's ``SIZE`` is the
bounding rectangle and covers the notch. The ASAP7 technology LEF has its
OVERLAP layer commented out, so the L cannot be given by an OVERLAP
obstruction either. The abstract gives it by obstructions instead. Each of
its 15 layers (the six threshold implants and M1 to M9) is blocked by the
same two rectangles, ``0 0 304.344 136.080`` below the notch and
``0 136.080 182.412 210.060`` west of it. Pad is left free, so that your
grid can reach the M9 supply pins. No pin and no obstruction of the
abstract lies in the notch.

The block's database marks the notch with a hard placement blockage over
the free region and with routing obstructions on M1 to M9 and Pad that start
0.1 um inside it. Its rows are cut at the notch, and its power grid stops
short of it. The DEF that the flow writes (``6_final.def``) keeps only the
placement blockage.

Your placer must therefore accept an overlap of the block's bounding
rectangle with the VM cluster's macros in the notch. Most placers and
placement checks treat ``SIZE`` as the footprint, so place the block and the
VM cluster's SRAMs as fixed instances from a script and keep that overlap out
of the placement check. The obstructions are what keep the routers apart.
The block brings no rows, rails or straps into the notch, so your floorplan
must supply them for whatever you put there.

Nothing of yours can be routed over the L on any layer, so leave channels
between the four instances for the chip's wiring. Place the block in R0,
MX, MY or R180. A rotation by 90 degrees would turn its wiring against the
preferred direction of each layer.

Pins
----

The 334 signal pins are on M4 on the edges that run north to south and on M5
on the edges that run east to west. Each is a 0.024 um by 0.240 um shape
that ends at its edge. On the notch's two sides the pins lie just inside the
L, so they stay clear of the block's notch obstructions and touch the
free region.

The table was read from the routed database of run ``route_r3``, and the
LEF of run ``release_1_1`` has the same pins. From and To
are the centres of the first and last pin of each row along the edge, y on
the edges that run north to south and x on the others, from the die's
lower-left corner.
The lowest bit of each bus is at From. The West rows face the MAC, the two
notch sides face the VM cluster, and the south edge faces the system
controller, the core PLL and the tester.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Dir
     - From, um
     - To, um
     - Faces
   * - West
     - M4
     - ``in_valid``
     - in
     - 5.580
     - 5.580
     - MAC (ingress)
   * - West
     - M4
     - ``in_sop``
     - in
     - 6.540
     - 6.540
     - MAC (ingress)
   * - West
     - M4
     - ``in_eop``
     - in
     - 7.548
     - 7.548
     - MAC (ingress)
   * - West
     - M4
     - ``in_empty[3:0]``
     - in
     - 8.508
     - 11.436
     - MAC (ingress)
   * - West
     - M4
     - ``in_flow[23:0]``
     - in
     - 12.444
     - 35.004
     - MAC (ingress)
   * - West
     - M4
     - ``in_data[63:0]``
     - in
     - 35.964
     - 97.740
     - MAC (ingress)
   * - West
     - M4
     - ``lclk``
     - in
     - 98.748
     - 98.748
     - MAC (ingress)
   * - West
     - M4
     - ``lrst_n``
     - in
     - 99.708
     - 99.708
     - MAC (ingress)
   * - West
     - M4
     - ``in_data[127:64]``
     - in
     - 100.716
     - 162.492
     - MAC (ingress)
   * - Notch, west side
     - M4
     - ``ho_data[31:0]``
     - out
     - 137.532
     - 164.556
     - filter-VM cluster (hand-off link)
   * - Notch, south side
     - M5
     - ``ho_data[63:32]``
     - out
     - 183.852
     - 209.628
     - filter-VM cluster (hand-off link)
   * - Notch, south side
     - M5
     - ``ho_valid``
     - out
     - 210.444
     - 210.444
     - filter-VM cluster (hand-off link)
   * - Notch, south side
     - M5
     - ``ho_credit``
     - in
     - 211.308
     - 211.308
     - filter-VM cluster (hand-off link)
   * - South
     - M5
     - ``reg_req``
     - in
     - 9.708
     - 9.708
     - system controller (register port)
   * - South
     - M5
     - ``reg_we``
     - in
     - 10.908
     - 10.908
     - system controller (register port)
   * - South
     - M5
     - ``reg_addr[15:0]``
     - in
     - 12.108
     - 30.348
     - system controller (register port)
   * - South
     - M5
     - ``reg_wdata[31:0]``
     - in
     - 31.548
     - 69.276
     - system controller (register port)
   * - South
     - M5
     - ``reg_ack``
     - out
     - 70.476
     - 70.476
     - system controller (register port)
   * - South
     - M5
     - ``reg_rdata[31:0]``
     - out
     - 71.676
     - 109.356
     - system controller (register port)
   * - South
     - M5
     - ``rclk``
     - in
     - 110.604
     - 110.604
     - system controller (register port)
   * - South
     - M5
     - ``rrst_n``
     - in
     - 111.804
     - 111.804
     - system controller (register port)
   * - South
     - M5
     - ``scan_in[7:0]`` and ``scan_out[7:0]``, alternating
     - in, out
     - 117.900
     - 162.924
     - tester
   * - South
     - M5
     - ``test_mode``
     - in
     - 165.900
     - 165.900
     - tester
   * - South
     - M5
     - ``scan_en``
     - in
     - 168.924
     - 168.924
     - tester
   * - South
     - M5
     - ``test_capture_sel``
     - in
     - 171.900
     - 171.900
     - tester
   * - South
     - M5
     - ``tclk``
     - in
     - 174.924
     - 174.924
     - tester
   * - South
     - M5
     - ``prst_n``
     - in
     - 180.012
     - 180.012
     - core reset, shared with the VM cluster
   * - South
     - M5
     - ``pclk``
     - in
     - 182.412
     - 182.412
     - core PLL

The ``pclk`` pin sits on the south edge directly below the inner corner of
the L, so that the tree reaches both legs from the middle. The ``pclk`` and
``lclk`` pins each feed an on-chip clock controller (OCC) beside the pin,
and ``rclk`` passes a scan clock multiplexer to ``tclk``.

The power pins are described under `Power grid`_.

Port budgets
------------

The block was timed in the func and capture modes with the budgets below.
Each budget counts from the mean arrival of its clock at the registers that
the port reaches, as explained under `Clocks`_. Each input is driven by a
``BUFx4_ASAP7_75t_R``. In the shift mode all ports are timed on ``tclk`` with
the 4.0 ns budgets and a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
     - Load
   * - ``in_*`` (ingress)
     - ``lclk``
     - 576 ps and 40 ps
     -
     - 5 fF
   * - ``ho_credit``, ``ho_valid``, ``ho_data`` (hand-off link)
     - ``pclk``
     - 300 ps and 300 ps
     - 300 ps and 0 ps
     - 5 fF
   * - ``reg_*`` (register port)
     - ``rclk``, ``tclk`` in capture
     - 5.0 ns and 5.0 ns
     - 5.0 ns and 0 ns
     - 10 fF
   * - ``scan_*``, ``test_mode``
     - ``tclk``
     - 4.0 ns and 4.0 ns
     - 4.0 ns and 0 ns
     - 10 fF

The resets are asynchronous at the pin and are bounded to one period of the
clock that they enter. ``test_capture_sel`` is bounded to one ``pclk``
period, because it is held for a whole test pattern.

Clocks
------

Each OCC adds a clock gate and a multiplexer between the pin and the
register tree, and the insertion delay is counted from the pin through them
to every flip-flop and SRAM clock pin. The table gives the plain arrivals
(no derate, no uncertainty) of run ``release_1_1`` in the func mode, from
the project's clock check on its own extraction of the final database. The
capture mode gives the same figures. The mean arrival, from which the port
budgets count, is measured by the sign-off timing midway between the early
and late arrival under the 5% derates, over all registers except the SRAMs.
The specification allows 80 ps of skew and 350 ps of insertion delay, both
of which ``pclk`` misses at SS.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest, ps
     - Latest (insertion), ps
     - Skew, ps
     - Mean arrival, ps
   * - ``lclk``
     - SS
     - 239.4
     - 282.3
     - 42.9
     - 258.1
   * - ``lclk``
     - TT
     - 178.7
     - 214.7
     - 36.0
     - 194.2
   * - ``lclk``
     - FF
     - 147.0
     - 178.9
     - 31.9
     - 160.4
   * - ``pclk``
     - SS
     - 342.4
     - 431.3
     - 88.9
     - 363.3
   * - ``pclk``
     - TT
     - 261.4
     - 336.6
     - 75.2
     - 279.3
   * - ``pclk``
     - FF
     - 218.6
     - 295.5
     - 76.9
     - 236.1

The latest ``pclk`` sink at SS is a request-store flip-flop of slot 1,
below that slot's clock gate, a branch buffer and a leaf stage of 97.8 ps.

Hand-off link
~~~~~~~~~~~~~

``pclk`` is shared with the VM cluster, and the 300 ps budgets of the link
count from the moment the edge reaches the block's registers on average, not
from the ``pclk`` pin. The VM cluster gets its full 300 ps for its side of
the link only if the edge reaches its hand-off registers at that same
moment, that is, later than at the block's ``pclk`` pin by the mean arrival
of the table (363.3 ps at SS). Balance your tree to that point. Each
picosecond by which the VM cluster's edge comes earlier is taken from its
setup budget on ``ho_data`` and ``ho_valid`` and from the hold margin of
``ho_credit``, and each picosecond by which it comes later does the
opposite. The same holds
for the MAC on the ingress, against the mean ``lclk`` arrival.

The timing models show how much of the cycle the block itself uses at the
pins. The figures below are relative to the ``pclk`` edge at the block's pin,
read by ``make model-ports`` from the models of run ``release_1_1``, one
corner to a session, with 5.76 fF set on each output. OpenSTA adds the
model's own output pin capacitance (up to 9.4 fF on ``ho_valid``) to that
load, as your timing tool will.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``ho_data``, ``ho_valid`` clock to output, ps
     - ``ho_credit`` setup, ps
     - ``ho_credit`` hold, ps
   * - SS
     - 452.0 to 607.5
     - -231.5
     - 279.9
   * - TT
     - 344.1 to 452.8
     - -197.2
     - 234.5
   * - FF
     - 285.7 to 367.9
     - -181.4
     - 212.3

At SS the outputs settle 244 ps after the mean arrival, within the 300 ps
budget, and ``ho_credit`` may change from 279.9 ps after the pin's edge and
must be settled 231.5 ps after the next one. The outputs switch 63 to 131
ps later than in the models of release 1.0. Part of that is the
later tree (mean arrival 363.3 ps against 326.0 ps at SS) and part is
the change to the models' func constraints that the release notes give;
how the two shares split was not measured. Rely on the 300 ps budgets, not
on the models' margin.

Test
----

The test modes, the OCC sequence and the tester's rules are given in the
section Test modes of :doc:`interface`, and the OCC timing in the section
Clocks, modes and test of :doc:`plan`. In short, your tester must do the
following.

.. list-table::
   :header-rows: 1

   * - Signal
     - Rule
   * - ``test_mode``
     - 1 for the whole test session, 0 in functional operation
   * - ``test_capture_sel``
     - held for a whole pattern, 0 captures on ``lclk`` and 1 on ``pclk``
   * - ``scan_en``
     - 1 to shift and 0 to capture, falling only while ``tclk`` is low and
       staying low for at least 20 ns in each capture
   * - ``tclk``
     - 100 MHz in shift, and low from the last shift edge until ``scan_en``
       rises and for at least 20 ns after it rises
   * - ``lclk``, ``pclk``
     - running whenever ``scan_en`` changes, because each OCC takes
       ``scan_en`` through a synchronizer on its functional clock
   * - ``lrst_n``, ``prst_n``, ``rrst_n``
     - held high through test, as in the project's scan shift simulation,
       because the specification gives them no rule in test mode

After ``scan_en`` falls, the chosen OCC launches on the sixth edge of its
functional clock (at least 6.40 ns for ``lclk`` and 4.27 ns for ``pclk``) and
captures one period later. The other domain holds.

The two-pulse simulation of each OCC passes on the RTL (``make occ``) and
on the OCC cells cut from the routed netlist of run ``release_1_1``, where
the OCC gates are ICGx4 cells (``make occ-netlist``). Both give exactly 2
pulses in every capture of the selected OCC and none in the other, for both
values of ``test_capture_sel``.

All flip-flops are on eight chains from ``scan_in[n]`` to ``scan_out[n]``,
except the five flip-flops inside each OCC. ``scan_out`` is driven low in
functional operation. Position 0 of a chain is next to its
``scan_in``. Each scan flip-flop inverts, so a chain of odd length gives its
data back inverted. The lengths are those of run ``release_1_1``, where the
scan shift simulation passed on all eight chains. Chains 2 to 7 are each
one flip-flop longer than in release 1.0, so their polarity is the
opposite of that release's.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Clock tree
     - Lockup latches
     - ``scan_out`` against ``scan_in``
   * - 0
     - 1390
     - ``lclk``
     - 0
     - true
   * - 1
     - 1389
     - ``lclk``
     - 0
     - inverted
   * - 2
     - 1344
     - ``rclk``, then ``pclk``
     - 1, after position 89
     - true
   * - 3
     - 1343
     - ``pclk``
     - 0
     - inverted
   * - 4
     - 1343
     - ``pclk``
     - 0
     - inverted
   * - 5
     - 1344
     - ``pclk``
     - 0
     - true
   * - 6
     - 1343
     - ``pclk``
     - 0
     - inverted
   * - 7
     - 1343
     - ``pclk``
     - 0
     - inverted

A load therefore takes 1390 ``tclk`` cycles. Chain 2 starts with the 90
``rclk`` flip-flops of the register bridge and its reset synchronizer and
enters the ``pclk`` tree through ``scan_lockup_2``. The order of the chains is written by the flow
to ``scan_chains.txt`` beside the routed database (chain, position,
instance, cell), and ``make views`` copies it to
``pollock_pfe_scan_chains.txt``.

Resets
------

The three resets are active low and asynchronous at the pin, and each enters
a three-flop synchronizer on its own clock. A reset takes effect on the third
rising edge of that clock after the pin falls, so the clock must run while
the reset is asserted. The section Resets of :doc:`interface` gives what each
reset clears and how they combine.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
   * - ``lrst_n``
     - ``lclk``
     - 16 cycles (20.5 ns)
   * - ``prst_n``
     - ``pclk``
     - 48 cycles (41 ns)
   * - ``rrst_n``
     - ``rclk``
     - 4 cycles (40 ns)

The resets may be asserted in any order, alone or together. The beat FIFO
is emptied only when ``lrst_n`` and ``prst_n`` overlap. The VM cluster's
receiver must be reset with ``prst_n``, so that its staging buffer is empty
whenever the block's count of uncredited words is zero.

Power grid
----------

The block's grid runs from the M1 and M2 rails through M5 to M7 straps up to
a mesh of 1.6 um straps at a pitch of 16.2 um on M8 (east to west) and M9
(north to south). Its M9 straps are the supply pins of the abstract.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps on M9
     - Centres, x
     - Extent, y
   * - ``VDD``
     - 11
     - 6.280 to 168.280 um
     - 1.071 to 208.989 um
   * - ``VDD``
     - 8
     - 184.480 to 297.880 um
     - 1.071 to 135.180 um
   * - ``VSS``
     - 11
     - 3.080 to 165.080 um
     - 1.071 to 208.989 um
   * - ``VSS``
     - 8
     - 181.280 to 294.680 um
     - 1.071 to 135.180 um

The pins stop 1.071 um short of the die edges and M9 is the top metal of the
block, so your grid reaches them from above, through V9 from straps on Pad.
The abstract leaves Pad free over the whole block for that.

The static IR drop of run ``release_1_1`` is 1.51% on ``VDD`` and 1.71% on
``VSS``, against the specification's 3% per rail. It was solved with ideal
supplies at the M9 pins, at 0.7 V, with the power of the workload run at TT
(113.2 mW), and the worst point is at the SRAM of bank 11 in the southeast
corner. Drops add through the hierarchy, so the 3% is shared between the
block and your grid. The block takes half of it on ``VDD`` and 57% on
``VSS``, which leaves your grid, from the bumps to the block's M9 pins, at
most 1.49% (10.5 mV) on ``VDD`` and 1.29% (9.0 mV) on ``VSS`` at each of the
four instances with all four drawing current.

What the views leave out
------------------------

``fakeram_256x64`` has only a typical view (0.7 V, 25 C), so the model of
each corner times the 18 SRAMs with typical data and a 10% derate each way.
Timing figures of paths through an SRAM, and the power and IR drop, are
estimates.

The kit's extraction rules hold a single process corner, so one extraction
serves all three corners, and the three SPEF files carry the same parasitics.
Your slow and fast analyses see the same wires.

Each timing model is written in a session that loads only its own corner,
because a session with several corners gives all models the slow corner's
clock to output. The models describe the func mode only. ``test_mode``,
``scan_en`` and ``test_capture_sel`` have no arcs, and the shift and capture
modes are given only by their SDC files. The models already carry the func
derates (5% on cells and nets, 10% on the SRAMs), so derating them again
counts the variation twice.

The func SDC of the hand-off sets a rising case value on the enable of each
OCC gate. ``test_mode`` holds those enables at 1, which in OpenSTA would
disable the gate's clock arc and leave the registers behind it unclocked,
so the port budgets count from the trees' registers as in sign-off. Keep
the two case values if you read that file into another timer.

Hand-off files
--------------

``make views`` writes the views from the routed database
``build/flow/results/asap7/pollock_pfe/base/6_final.odb`` and its GDS into
``build/views/`` (``VIEWS_OUT`` moves them), one OpenROAD session at a time
on 2 threads, and then reads the abstract and the models back. From an empty
folder it took about 10 minutes on the layout of run ``release_1_1``. The session logs
are in ``build/views/logs/``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``pollock_pfe.gds``
     - layout, a copy of the flow's final GDS
   * - ``pollock_pfe.lef``
     - abstract with the notch left free, signal pins on M4 and M5, supply
       pins on M9
   * - ``pollock_pfe.v``
     - netlist without taps, fillers and decaps
   * - ``pollock_pfe_pg.v``
     - netlist with every cell and its supply connections, for LVS
   * - ``pollock_pfe_SS.lib``, ``pollock_pfe_TT.lib``, ``pollock_pfe_FF.lib``
     - timing model, one corner each (SS at 0.63 V and 100 C, TT at 0.70 V
       and 25 C, FF at 0.77 V and 0 C)
   * - ``pollock_pfe_SS.spef``, ``pollock_pfe_TT.spef``,
       ``pollock_pfe_FF.spef``
     - parasitics of the routed block, one extraction
   * - ``pollock_pfe_func.sdc``, ``pollock_pfe_shift.sdc``,
       ``pollock_pfe_capture.sdc``
     - constraints of each mode as the timer read them, with the clock-gating
       checks of the OCC cells
   * - ``pollock_pfe_scan_chains.txt``
     - order of the eight scan chains (chain, position, instance, cell)

The run record Hand-off views gives the checks that the views pass and what
was not checked.
