Hold buffers of the clock-tree repair
====================================

The clock-tree stage of run ``route_r3`` inserted 5,113 hold buffers
(``RSZ-0032``) and global routing 739 more, so its final netlist holds 5,826
instances named ``hold*``. A script on the routed database
(``6_final.odb`` of ``route_r3``) followed each chain of hold buffers from the
cell that drives it to the pins that it feeds, and named the clock tree of
each flop at either end by tracing its clock pin back to the OCC or ``rclk``
multiplexer.

.. list-table:: Hold-buffer chains of ``route_r3`` by source and load
   :header-rows: 1

   * - From
     - To
     - Chains
   * - ``lclk`` flop
     - ``SI`` of an ``lclk`` flop
     - 2,389
   * - ``pclk`` flop
     - ``SI`` of a ``pclk`` flop
     - 1,472
   * - ``pclk`` flop
     - logic (inverters, NAND, AOI and others)
     - 236
   * - ``lclk`` flop
     - logic
     - 95
   * - ``rclk`` flop (register bridge)
     - logic
     - 81
   * - ingress input ports
     - logic
     - 22
   * - logic
     - logic
     - 283
   * - logic
     - ``D`` pins
     - 71
   * - logic
     - SRAM ``ce_in``, ``we_in`` and ``wd_in``
     - 26

The 4,675 chains hold 5,826 buffers. Of the chains, 3,861 (83%) end on a
scan input. These are the links of the eight chains, ``Q`` straight to the
next flop's ``SI``. They are live in shift, where sign-off's shift mode
times them, so their repair stays.

The flow's constraints leave ``test_mode`` and ``scan_en`` free, so ``tclk``
reaches every flop and times every ``D`` pin from ``tclk`` to ``tclk``,
across the ``lclk``, ``pclk`` and ``rclk`` trees alike. The modes do not
time those paths in that way. In shift ``scan_en`` holds every chained flop
on ``SI`` (the function of ``SDFH`` selects ``SI`` while ``SE`` is high). In
capture ``tclk`` clocks only the register bridge's flops, whose paths among
themselves are the same ``rclk`` paths of func through the same tree after
the ``rclk`` multiplexer. Func has no ``tclk`` on a flop. In a sample of
3,001 scan-flop ``D`` pins timed in sign-off's shift mode at FF on
``route_r3``, 440 carried a hold check, none of them negative. Which flops
these are was not traced, and sign-off's shift mode still checks them.

Runs ``cts5`` to ``cts7`` dropped ``tclk``-to-``tclk`` hold at the ``D``
pins of the flops whose ``SE`` pin ``scan_en`` reaches, in
``constraints/flow.sdc``. The exception names 10,800 pins, and OpenSTA
writes it into the text of every path tag that starts on ``tclk``, so each
measurement of the clock arrivals, which the port budgets read through the
tags, took minutes: the global-route hook of ``cts7`` had not finished
reading the constraints after 9 minutes, where it took 69 s in
``route_r3``. The exception was taken out again. The clock-tree repair of
``cts7`` ran with it, and global routing onwards without it (the written
constraints of ``cts7`` were cut back to the committed ones), so global
routing repairs those paths as before.

Before and after
----------------

The clock trees changed between these runs as well (``runs/clock_trees.rst``),
so the figures of ``cts4``, which kept the old constraints, stand beside
those of ``cts6`` and ``cts7`` on nearly the same tree. Worst hold is before
repair, at the slow and fast corners, on placement estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow constraints at the clock tree
     - Worst hold before repair, SS and FF
     - Hold buffers after the tree
   * - ``cts_r3c`` (``route_r3``)
     - ``tclk`` hold on every ``D`` pin
     - -114.1 ps, -92.1 ps
     - 5,113
   * - ``cts4``
     - ``tclk`` hold on every ``D`` pin
     - -104.1 ps, -100.4 ps
     - stopped during repair
   * - ``cts6``
     - ``tclk`` hold dropped at chained ``D`` pins
     - -44.3 ps, -58.8 ps
     - 5,068
   * - ``cts7``
     - ``tclk`` hold dropped at chained ``D`` pins
     - -39.1 ps, -54.9 ps (814 endpoints below zero)
     - 4,863

Over the whole layout, ``route_r3`` holds 5,852 hold buffers (5,113 after
the tree and 739 at global route) and ``route_r4`` 6,115 (4,863 after the
tree of ``cts7`` and 1,252 at global route, where the exception was gone
and the paths it had hidden were repaired). So no area was freed in the
crossbar region, and the setup gain of ``route_r4`` comes from the repair
margins at global route (``runs/estimate_error.rst``), not from fewer hold
buffers.

With the exception, the worst paths before repair, from the register
bridge into ``pclk`` logic, were gone, but the count of hold buffers hardly
moved, because the scan links make up most of it and stay. The freed area
would have been small, so the exception was not worth its cost in run
time.

What was not checked
--------------------

- The classification counts chains by their first load outside the chain;
  a chain that feeds logic was not followed to the flop that captures it.
- Which of the 440 shift-mode ``D`` checks in the sample belong to flops
  outside the chains was not traced.
