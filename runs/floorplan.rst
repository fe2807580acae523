Outline from the first synthesis
================================

The outline follows from two facts: the width that the north-leg banks
need, and the core area that 48% utilization over the L-shaped core needs
for the synthesized cells. ``flow/floorplan.py`` holds the result as
``CORE_HEIGHT`` and prints the derivation again when you give it a
statistics file::

   python3 flow/floorplan.py --out /tmp/fp \
       --synth-stat build/flow/reports/asap7/pollock_pfe/base/synth_stat.txt

Width
-----

A table bank pair is two 16.72 um SRAMs with their pin edges facing a
10.26 um channel, 43.70 um in all. Four pairs with 2.16 um between their
backs take 181.28 um, which is the north leg, 60% of the core width. The
core is therefore 302.184 um wide, and the notch 120.852 um.

Height
------

At ``REORDER_DEPTH`` 2 (commit ``c845cec``) Yosys reports 24,684 um2
including the SRAMs, which leaves 12,301 um2 of standard cells. The
swap to scan flops adds 0.0729 um2 for each of the 10,765 flip-flops, and
taps and end caps take about 200 um2. With 12,640 um2 of SRAM (18 times
the LEF's 16.72 x 42.0 um), the cells, taps and macros come to about
25,930 um2. At 48% that asks for 54,010 um2 of L-shaped core, which is
0.86 of the core rectangle, so the core is 207.9 um tall.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 304.344 x 210.060 um (1.08 um margin all round)
   * - Core
     - 302.184 x 207.900 um
   * - Notch
     - 120.852 x 72.900 um at the northeast corner
   * - L-shaped core area
     - 54,014 um2
   * - Utilization at the floorplan, measured
     - 48.0%

The geometry also holds at this height. The 2 x 2 block of east-leg pairs
(104.16 um with its 20.25 um middle channel) stands flush with the south
and east edges and leaves 30.8 um below the notch. The north-leg strip
under the banks is 30.9 um tall, and the queue pair stands in it at the
inner corner, flush with the notch.

Before this the plan estimated 300 x 200 um from 12,000 um2 of cells at
50,000 cells. The cell count came out almost twice that, at a smaller
area per cell, and the 10.26 um channels keep the width near 300 um.

Notes
-----

Every row, including the 8.3 um rows in the pin channels, received end
cap tap cells from the platform's tapcell, so no row was left without a
tap (2,038 rows checked on a trial floorplan). The outline must be
derived again if the RTL moves the cell area by more than a few percent
before RTL freeze.
