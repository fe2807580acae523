Static IR drop, flow report against sign-off
============================================

The block's grid (``flow/pdn.tcl``) has M1 and M2 rails, M5, M6 and M7
straps, and an M8 and M9 mesh of 1.6 um straps at a 16.2 um pitch. The M9
straps are the block's supply pins, 19 a rail. On the layout of run
``route_r3`` (flow variant ``base``, the same database as ``noeco``) the
final report of the flow and the sign-off ``ir`` check disagree by nearly a
factor of two. This record finds the cause from the two tools' own scripts
and logs, and from run ``ir_r3``, which repeated the analysis with one
setting changed at a time.

The tools' lines
----------------

The flow's final report (``6_report.log`` of variant ``base``)::

   Net              : VDD
   Corner           : slow
   Total power      : 1.36e-01 W
   Supply voltage   : 6.30e-01 V
   Worstcase IR drop: 1.85e-02 V
   Percentage drop  : 2.93 %
   Net              : VSS
   Worstcase IR drop: 1.90e-02 V
   Percentage drop  : 3.02 %

Sign-off's ``ir`` check (``signoff run`` of the same database, logs
``ir/VDD.log`` and ``ir/VSS.log``)::

   Net              : VDD
   Corner           : default
   Total power      : 1.12e-01 W
   Supply voltage   : 7.00e-01 V
   Worstcase IR drop: 1.05e-02 V
   Percentage drop  : 1.51 %
   Net              : VSS
   Worstcase IR drop: 1.20e-02 V
   Percentage drop  : 1.71 %

The figure of 2.91% that had been quoted for ``route_r3`` is the VDD line of
the ``eco_r3`` report, which analysed the ECO's database (1,137,238 wires
extracted against 1,136,304). The final report of ``route_r3`` reads 2.93% on
VDD and 3.02% on VSS, so its VSS figure is over 3%.

How each tool sets up the analysis
----------------------------------

Both run OpenROAD's ``analyze_power_grid`` on the routed database and report
the worst node of each rail as a percentage of their own supply voltage.

.. list-table::
   :header-rows: 1

   * - Setting
     - Flow final report
     - Sign-off ``ir``
   * - Activity
     - none annotated, so OpenSTA's default activity
     - the testbench's workload run on the final netlist (17.7 us)
   * - Liberty
     - ``slow`` corner (SS)
     - TT
   * - SRAM power
     - the ``fakeram_256x64`` model alone, 2.06 mW each
     - the model (3.28 mW) plus the 1.5 mW of ``[power] macro_mw``, 4.78 mW
       each
   * - Total power
     - 136.4 mW (logic 99.3 mW, SRAMs 37.1 mW)
     - 111.7 mW (logic 25.3 mW, SRAMs 86.4 mW)
   * - Supply voltage
     - 0.63 V (the platform's ``WC_VOLTAGE``)
     - 0.7 V
   * - Feed
     - the 19 M9 pins of the rail, as pdngen placed them
     - the same 19 M9 boxes joined into one pin (no ``power.sources`` set)
   * - M1 to M7, V1 to V8
     - the platform's ``setRC.tcl`` (M1 1.268, M7 0.401 ohm a square, V1 to
       V3 17.2, V8 6.3 ohm a cut)
     - the same values
   * - M8, M9
     - 0.336 and 0.356 ohm a square (``flow/layer_rc.tcl``, 8.4e-3 and
       8.9e-3 times the 0.04 um width)
     - 0.401 ohm a square both
   * - Percentage of
     - 0.63 V, both rails
     - 0.7 V, both rails

``set_layer_rc`` also writes the resistance into the database's layers, so
``6_final.odb`` carries the flow's values. Sign-off overwrites them with its
own table before it solves.

Effect of each difference
-------------------------

Run ``ir_r3`` read sign-off's copy of the layout in a fresh OpenROAD session
a case (1 thread, about 80 s each). The power of each instance was set with
``psm::set_inst_power``, from sign-off's list or from a session that loaded
the design as the final report does (both corners' Liberty, ``6_1_fill.sdc``,
``6_final.spef`` and propagated clocks). A third session annotated the
workload's activity on that setup to give the workload power at SS. With
sign-off's settings it gave 1.51% (10.54 mV) on VDD and 1.71% (11.99 mV) on
VSS, and with the flow's settings 2.93% (18.46 mV) and 3.02% (19.05 mV),
which are both tools' figures to the digit. Each row below changes one
setting of one of those two cases (VDD).

.. list-table::
   :header-rows: 1

   * - Change
     - Sign-off's case (1.51%) with the flow's setting
     - Flow's case (2.93%) with sign-off's setting
   * - Power of every instance
     - 2.42% (16.96 mV)
     - 1.83% (11.50 mV)
   * - 1.5 mW per SRAM only
     - 1.04% (7.25 mV)
     - 2.93% (18.46 mV)
   * - Liberty corner only, workload power at SS
     - 1.50% (10.51 mV)
     - not run
   * - Supply voltage
     - 1.86% (11.71 mV)
     - 2.37% (16.61 mV)
   * - M8 and M9 resistance
     - 1.48% (10.35 mV)
     - 2.99% (18.85 mV)
   * - Feed
     - 1.51% (10.54 mV)
     - 2.93% (18.46 mV)

The power moves the figure most. Without a workload, OpenSTA's default
activity puts 99 mW into the logic, four times the 25 mW of the workload
run, and the worst node of the flow's case lies in the cell rows at
(122.8 um, 31.6 um). With the workload, the SRAMs carry most of the current
and the worst node is the supply pin of bank 11's SRAM on the east edge at
(294.9 um, 22.3 um). The 1.5 mW per SRAM moves sign-off's figure by 0.47% but
leaves the flow's worst node, which is not at an SRAM, unchanged. The SS and
TT Liberty give nearly the same power for the same activity (108.9 mW
against 111.7 mW), so the corner matters only through its voltage. At
0.63 V the same power draws 11% more current and is divided by a smaller
voltage, which together add 0.35%. The flow's lower M8 and M9 resistance
takes 0.03% off, and the feed is the same in both tools.

With every setting of sign-off but at SS and 0.63 V (workload power at SS
plus 1.5 mW per SRAM), the check reads 1.85% (11.68 mV) on VDD and 2.11%
(13.28 mV) on VSS.

Conclusion
----------

The two figures differ because the flow's final report loads the grid with
default activity and no SRAM allowance, and divides by 0.63 V. It is not a
check of the specification, and it is kept only to follow a trend from one
layout to the next. The grid is held to sign-off's ``ir`` figure, which is
the specification's check, with the workload's activity and 1.5 mW per SRAM
on top of the model.

That figure covers only the block. Sign-off feeds every M9 strap along its
whole length, and the chip's grid adds its own drop between the bumps and
these pins out of the same 3% per rail. The block takes 1.51% on VDD and
1.71% on VSS of that budget at TT with the workload's activity, which leaves
the chip's grid 1.49% and 1.29%. At SS and 0.63 V the block takes 1.85% and
2.11%, both at the SRAM of bank 11 on the east edge. The integration notes
give these shares to the chip team.

What was not checked
--------------------

- The chip's grid and bumps were not analysed.
- The SRAM power rests on the ``fakeram_256x64`` abstract model, so every
  figure here is an estimate.
- Only VDD was run one setting at a time. VSS was run for the two
  reproductions and the SS case.
- The Liberty corner was not changed alone in the flow's case. Activity was
  not changed on its own, and its effect is what remains of the power row
  once the SRAM allowance and the corner are taken out.
- Current density and dynamic drop were not judged.
- The ``eco_r3`` layout was not analysed beyond its report line.
