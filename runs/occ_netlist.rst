OCC pulses on the routed netlist
================================

The two on-chip clock controllers (``u_lclk_occ`` and ``u_pclk_occ``) were
simulated on their cells in the routed netlist of run ``route_r3``
(``build/flow/results/asap7/pollock_pfe/base/6_final.v``, written at 18:50
UTC on 24 December 2026), with the files of this record on top of commit
``0b9048d``. The layout differs from the RTL in three ways that the RTL
bench cannot see: the OCC logic is mapped to ASAP7 cells, each OCC clock
gate is swapped from ``ICGx1_ASAP7_75t_R`` to ``ICGx4_ASAP7_75t_SL`` before
clock tree synthesis, and the clock tree adds buffers ahead of each OCC.

You run it with::

   make occ-netlist OCC_NETLIST=<netlist>

``OCC_NETLIST`` defaults to the flow's final netlist. The target exits with
a nonzero status when a pulse count or width is wrong, and also when the
netlist, a Liberty file or a cell's statetable is missing.

How the OCCs are cut
--------------------

``tests/occ/cut_occ.tcl`` reads the netlist into Yosys with the slow
Liberty files as blackboxes and starts from every cell whose name begins
with ``u_lclk_occ.`` or ``u_pclk_occ.``. It follows the input cone of these
cells back to the block pins and moves the cone into a module of its own
(``lclk_occ_cut``, ``pclk_occ_cut``). Synthesis left the pulse counter's
next-state logic and the gate enable decode without the instance prefix
(for example ``_178621_``, which drives ``u_pclk_occ.gate_enable``), and
the cone picks these cells up from the counter flops and the gate.

The clock tree buffers and pin buffers between the pins and the OCC are
kept, so each cut has the block pins as inputs and the multiplexer output
(``lclk_core``, ``pclk_core``) as its only output. The tree below the
multiplexer is left out. The runner fails when a cut has any other port
or does not hold exactly one clock gate of its own OCC.

.. list-table:: Cells in each cut
   :header-rows: 1

   * - Group
     - ``lclk_occ_cut``
     - ``pclk_occ_cut``
   * - Named ``u_<clock>_occ.`` (5 flops, gate, multiplexer, ties, repeaters)
     - 24
     - 16
   * - Counter and enable logic without the prefix
     - 16
     - 16
   * - Repeaters and placement buffers on the control nets
     - 23
     - 0
   * - Pin buffers (``scan_en``, ``test_mode``, ``test_capture_sel``)
     - 4
     - 4
   * - Clock tree buffers from the functional clock pin
     - 22
     - 25
   * - Clock tree buffers from ``tclk``
     - 2
     - 2
   * - Total
     - 91
     - 63

Both clock gates are ``ICGx4_ASAP7_75t_SL``. The cuts use 33 masters in
LVT, RVT and SLVT.

Cell models
-----------

Every master is modelled without delay from the slow Liberty files, with
``tests/scan/cell_models.py`` for logic and flops. The clock gate is built
by ``tests/occ/netlist_models.py`` as a latch from its Liberty statetable
(``CLK ENA SE`` to ``IQ``, five rows) and its ``GCLK`` state function
``CLK & IQ``. Each row is checked against the
``latch_posedge_precontrol`` type of the cell, the table must cover every
input level, and an unknown input that no row matches makes ``IQ``
unknown. The PDK's Verilog models are not used.

Stimulus and result
-------------------

The netlist run compiles ``tests/occ/occ_tb.sv`` with ``NETLIST`` defined,
which swaps the two RTL instances for the cuts and leaves the stimulus and
the checks as they are. The bench checks 64 ns of functional mode, then 12
captures with ``test_capture_sel`` alternating from 0, each between six
``tclk`` shift pulses, and functional mode again. Every pulse and low phase
must be at least 45% of its clock period.

The last run passed in 22 s of wall time on one thread, 20 s of it in the
Yosys cut (the first took 30 s)::

   lclk OCC: 91 cells, 24 named u_lclk_occ., clock gate u_lclk_occ.u_gate/u_cell
   pclk OCC: 63 cells, 16 named u_pclk_occ., clock gate u_pclk_occ.u_gate/u_cell
   33 cell models written to /var/cache/pollock_build/occ_netlist/cell_models.v
     ICGx4_ASAP7_75t_SL is a latch from its 5-row statetable
     functional: lclk OCC 50 pulses, pclk OCC 75 pulses in 64 ns
     functional after test: lclk OCC 50 pulses, pclk OCC 75 pulses in 64 ns
     launch at least 5.20 functional periods after scan_en fell
     switch to tclk at most 2.400 ns after scan_en rose
     OCC PASS
   captures on lclk: (lclk OCC, pclk OCC) pulses [(2, 0)]
   captures on pclk: (lclk OCC, pclk OCC) pulses [(0, 2)]
   PASS: OCC simulation of the netlist in 22 s

.. list-table:: Pulses per capture, netlist run
   :header-rows: 1

   * - ``test_capture_sel``
     - Captures
     - ``lclk_core`` pulses
     - ``pclk_core`` pulses
   * - 0 (capture on ``lclk``)
     - 6
     - 2 in each
     - 0 in each
   * - 1 (capture on ``pclk``)
     - 6
     - 0 in each
     - 2 in each

The RTL bench (``run_occ.py`` without ``--netlist``) gave the same counts,
the same launch margin of 5.20 periods and the same switch time of 2.4 ns.

Runs on bad inputs
------------------

Each bad netlist below was a copy of the final netlist in
``build/occ_netlist/bad``, edited with ``sed``.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
     - Exit
   * - Final netlist
     - 2 pulses per capture on the selected OCC, 0 on the other, no errors
     - 0
   * - Enable of the ``lclk`` gate forced high (repeater ``wire30814``
       replaced by ``OR2x2`` with one input at ``1'b1``)
     - 16 or 17 ``lclk_core`` pulses in every capture, launch 1.1 to 1.9
       periods after ``scan_en`` fell, a pulse of 0 ns, 36 errors
     - 1
   * - Gate model without the latch (``GCLK = CLK & (ENA | SE)``), cuts of the
       final netlist, compiled by hand
     - 3 ``lclk_core`` and 4 ``pclk_core`` pulses per capture, with pulses
       of 0 ns, 36 errors
     - ``OCC FAIL``
   * - ``lclk`` gate replaced by ``AND2x2_ASAP7_75t_SL``
     - ``FAIL: lclk OCC cut has clock gates []``
     - 2
   * - ``OCC_NETLIST=/nonexistent/6_final.v``
     - ``FAIL: netlist /nonexistent/6_final.v not found``
     - 2
   * - Platform without the SLVT sequential Liberty file
     - ``no SEQ SLVT Liberty file under ...``, then ``FAIL: netlist cut``
     - 2
   * - ``ICGx4_ASAP7_75t_SL`` without its statetable
     - ``FAIL: cell models: ICGx4_ASAP7_75t_SL has no statetable``
     - 2

With the enable forced, the ``lclk`` OCC passes its clock for the whole
capture window, in the ``pclk`` captures as well::

   capture 1 on pclk: lclk OCC 17 pulses, pclk OCC 2 pulses
   ERROR at 294.290 ns: capture 1: expected 0 lclk and 2 pclk pulses
   FAIL: OCC simulation (36 errors, exit code 0)

Without the latch, the enable that the counter raises just after a clock
edge reaches the output while the clock is still high. Each window then
gains a pulse of no width at its start and at its end::

   ERROR at 162.230 ns: lclk OCC pulse of 0.000 ns
   capture 0 on lclk: lclk OCC 3 pulses, pclk OCC 0 pulses
   ERROR at 259.157 ns: pclk OCC pulse of 0.000 ns
   capture 1 on pclk: lclk OCC 0 pulses, pclk OCC 4 pulses

What is not checked
-------------------

The models have no delays, so the run shows the logic of the mapped cells
and their connections, not pulse widths through the real gate, multiplexer
and tree. Those come from the sign-off timing (minimum pulse width and the
clock-gating checks). The clock tree below ``lclk_core`` and ``pclk_core``
is not simulated, and the flops' scan inputs are not part of the cut.
Because every cell switches without delay, a glitch at the multiplexer
from its select changing close to a clock edge would not show. Only the
slow Liberty files were read, and the typical and fast statetables were not
compared with them.

Final netlist
-------------

``make occ-netlist`` ran again on the routed netlist of run ``route_r4s``,
whose OCC gates take their clock pins directly and whose OCC flops have
fewer delay buffers (``runs/clock_trees.rst``). It passed in 23 s: 2 pulses
in every capture of the selected OCC and none in the other, for both values
of ``test_capture_sel``, 50 ``lclk`` and 75 ``pclk`` pulses in 64 ns of
functional operation, the launch at least 5.20 functional periods after
``scan_en`` fell and the switch to ``tclk`` at most 2.4 ns after it rose.

On the routed netlist of run ``release_1_0`` (``make occ-netlist`` after
the release run, with ``base`` pointing at that run's results) it passed
in 18 s with the same figures: 2 pulses in every capture of the selected
OCC and none in the other, for both selects, 50 ``lclk`` and 75 ``pclk``
pulses in 64 ns of functional operation, the launch at least 5.20
functional periods after ``scan_en`` fell and the switch to ``tclk`` at
most 2.4 ns after it rose.
