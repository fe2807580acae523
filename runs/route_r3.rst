Clock trees, routing and ECO of the frozen RTL
==============================================

The RTL of commit ``bb541be`` (one named register per event counter, the
last RTL change) was synthesized, floorplanned and placed with
``make -f flow/flow.mk flow-place`` on 8 threads (run ``place_r3``, about 35
minutes with synthesis). Its placed database was then taken through three
clock-tree variants, global and detailed routing. Figures of the tree come
from ``flow-report-cts`` at SS on placement estimates with
``constraints/flow.sdc``, whose derates widen the early and late sides (the
project's own clock check uses plain arrivals).

Clock-tree variants
-------------------

Each variant swaps all 26 clock gates (the two OCC gates, the request
store's 8 slot gates and the beat FIFO's 16 entry gates) from ICGx1 RVT to
ICGx4 SLVT, and gives each of the 18 SRAM clock pins a buffer of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - lclk skew, ps
     - pclk skew, ps
     - pclk mean, ps
     - pclk latest sink
   * - ``cts_r3a``
     - BUFx12 beside the SRAM pin, builder's own clusters (size 30, 50 um)
     - 40.1
     - 94.7
     - 416.2
     - SRAM of bank 10, 470.6 ps
   * - ``cts_r3b``
     - as ``cts_r3a``, clusters of up to 40 sinks within 70 um
     - 22.8
     - 89.4
     - 403.3
     - SRAM of bank 10, 467.8 ps
   * - ``cts_r3c``
     - as ``cts_r3b``, BUFx16f beside the nearest leaf buffer
     - 22.8
     - 92.5
     - 403.0
     - SRAM of bank 8, 470.9 ps

Larger sink clusters cut the register tree from 473 to 135 leaves and one
level. In ``cts_r3a`` the SRAM buffer sat at the far end of a 100 um branch
of the leaf's input net and took 87 ps to drive the 25 fF clock pin. Beside
the leaf buffer in ``cts_r3c`` the buffer took 59 ps, and the wire to the pin
31 ps. The six SRAMs of the east side share one leaf whose input net runs
90 um from its driver, so they stay the latest sinks of pclk in every
variant. ``cts_r3c`` went on.

The tree step's own lines for ``cts_r3c``::

   cts_setup: 26 clock gates swapped to ICGx4_ASAP7_75t_SL
   cts_done: before repair, slow setup -182.9 ps, hold -114.1 ps
   cts_done: after repair, slow setup 0.8 ps, hold 15.9 ps
   cts_done: after repair, fast setup 288.2 ps, hold 9.4 ps

Global route
------------

``make -f flow/flow.mk flow-grt`` buffered the 17 scan ports in its pre hook
(``global_route_setup: 17 scan ports buffered``), routed with no overflow on
any layer (22.7% of the resources used), and repaired in 1,005 s. The hook's
slack at SS was ``lclk`` +519.3 ps setup and +16.6 ps hold, ``pclk`` +117.3
and +19.9 ps, ``rclk`` +648.1 and +38.1 ps, and ``tclk`` +42.9 and +19.9 ps.

Detailed route
--------------

``make -f flow/flow.mk flow-route`` routed ``cts_r3c`` in 2,747 s (peak
19.8 GB) to 0 violations (36,428 after the first pass). Run ``route_r3``.

Signed off as routed, without the ECO
-------------------------------------

The routed database was finished (fill, final report, GDS) as flow variant
``noeco`` and signed off whole with
``signoff run signoff/pollock_pfe.toml -D variant=noeco -j 6`` (about 40
minutes). Verdict SIGNOFF FAIL, 23 checks passed. Against run ``route_r1``:

- ``rtl`` passes: every register of the register file now has its RTL
  partner.
- ``sdc`` passes but for three pending rows that no longer fail: the
  ``scan_in`` budgets in func and the register port budgets in capture hold
  at every corner.
- The 17 scan ports have their buffers, and shift-mode output hold on
  ``reg_rdata`` meets.
- Func setup misses by -56.5 ps at SS, no longer on the ``scan_in`` ports but
  on bank 15's grant lane to read bit (113 endpoints, the same in capture).
  Hold misses by -1.9 ps at FF on 3 shift paths.
- 66 data pins exceed the 0.32 ns slew limit at SS (worst 0.392 ns).
- Clock slew at TT reaches 122.5 ps on 644 of 10,844 clock pins (request
  store slot 2 leader flops), against 60 ps, where ``route_r1`` had 15 pins
  over. The leaves of up to 40 sinks within 70 um are the cause: the larger
  clusters took a level off the tree but load each leaf's routed wire
  beyond the limit.
- ``crossings`` failed on one configuration entry that named the register
  port's output flops in capture, which now time on tclk and cross nothing;
  the entry was narrowed to the input ports.
- Power 111.7 mW at TT.

ECO
---

``make -f flow/flow.mk flow-eco`` (``flow/eco.tcl``, 8 threads, run
``eco_r3``) read the routed database, extracted it, and repaired under
``constraints/flow.sdc`` at the slow and fast corners. Its lines::

   eco: before, slow setup -56.5 ps, hold 15.9 ps
   eco: before, fast setup 290.6 ps, hold -17.4 ps
   eco: before, 66 slew and 0 capacitance violations
   eco: repaired, slow setup 0.0 ps, hold 20.6 ps
   eco: repaired, fast setup 290.6 ps, hold 7.0 ps
   eco: repaired, 0 slew and 0 capacitance violations
   eco: 400 cells added, 35 resized or moved, 0 removed, 910 nets touched, 102042 wires removed
   eco: after, slow setup -84.3 ps, hold 21.0 ps
   eco: after, fast setup 261.6 ps, hold 7.1 ps
   eco: after, 21 slew and 0 capacitance violations

The slow-corner figures before the repair equal sign-off's (-56.5 ps, 66
slew pins), so the ECO's extraction and constraints read the layout as
sign-off does. A first trial of the stage on the ``route_r1`` layout removed
only the wires of the 573 touched nets: the router took every net that kept
a guide as unrouted, laid new wires over the kept ones and reported 4.8
million violations after its first pass, so that trial was stopped. The
stage as run removes every signal wire and routes again from the guides,
which took about 45 minutes and ended with 0 violations. The new wires
differ from those that the repair was made on, so setup came out 84.3 ps
short at SS although the repair had reached 0.0 ps: the stage repairs hold
and most of the slew, and loses setup. A route that keeps the untouched
wires, or a setup margin in the repair, is still to be found.

The ECO's result was finished (fill, final report, GDS) and a whole
``signoff run`` was started on it. It was stopped after 20 minutes, once
these checks had ended: setup missed in func and capture at SS by -84.3 ps
(bank 7's read bit to hit value, 33 endpoints, -0.29 ns in all), hold met in
every mode and corner, 21 data pins stayed over the slew limit at SS (13 at
TT, 14 at FF), and ``lvs`` failed on ``gds/wires``: 13 wires, vias or pins on
M2 of the database were missing from the GDS. The cause of the missing
shapes was not traced; the stage's detailed route ran without the via-in-pin
and PDN-via arguments that the stock route stage passes. Checks that had not
ended (drc, clocks, sdc, constrained, exceptions, mutants and others) were
not judged on this layout.

Because its GDS lost wires and its setup got worse, the ECO stage was taken
out of the chain that ``make signoff`` runs, and the routed layout without it
(flow variant ``base``, the same database as ``noeco``) is the one signed
off in ``runs/signoff.rst``. ``make -f flow/flow.mk flow-eco`` still runs the
stage on its own.
