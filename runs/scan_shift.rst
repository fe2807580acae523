Scan shift simulation
=====================

``tests/scan/run_scan.py`` writes the gate-level netlist from a placed or
routed database, builds zero-delay cell models from the slow ASAP7 Liberty
files, and shifts a pseudo-random pattern through all eight chains in Icarus.
The SRAM and the RTL clock gate take the four-state models of the reset and
latency checks. The testbench holds ``test_mode`` and ``scan_en`` at 1,
keeps ``tclk`` low for 40 ns while both OCCs switch to it, and then runs
``tclk`` at 10 ns. ``lclk``, ``pclk`` and ``rclk`` run at their own periods,
because the OCCs take ``scan_en`` through synchronizers on the functional
clocks. The interface specification gives no rule for the reset pins in test
mode, and the reset synchronizers mask their outputs with ``test_mode``, so
the pins are held deasserted.

For each chain the script reads the order from ``scan_chains.txt``, traces
every link in the netlist back through buffers and enabled gates to the
element before it, and counts the inversions (every SDFH flop inverts, and
the links and the ``scan_out`` gate add none). ``scan_out`` is strobed while
``tclk`` is low, so a bit must appear after exactly as many shifts as the
chain has flops. The lockup latch is open while ``tclk`` is low and adds no
shift. A chain passes when the measured shift count and polarity match, no
``scan_out`` bit is unknown after the chain has flushed, every link connects
the elements that the order file names, and every clock net feeding a chain
element is 0 while ``tclk`` is low and 1 while it is high. The seed was
20260101, with 1646 shift cycles (the longest chain plus 256).

You run it on the routed database with::

   make -f tests/scan/scan.mk scan

Routed database
---------------

The run was made on a copy of
``build/flow/results/asap7/pollock_pfe/base/6_final.odb`` and its
``scan_chains.txt``, with the checkout at commit 0c5f0fa::

   python3 tests/scan/run_scan.py --odb build/scan/input/6_final.odb \
       --chains build/scan/input/scan_chains.txt --out build/scan/final

It passed in 178 s (9 s to compile, 162 s to simulate, with 102,475 logic
cells and 1,096 clock nets monitored).

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Clock trees
     - Expected shifts
     - Measured shifts
     - Polarity
     - Result
   * - 0
     - 1390
     - 0
     - ``lclk_core``
     - 1390
     - 1390
     - true
     - pass
   * - 1
     - 1389
     - 0
     - ``lclk_core``
     - 1389
     - 1389
     - inverted
     - pass
   * - 2
     - 1343
     - 1
     - ``rclk_core``, ``pclk_core``
     - 1343
     - 1343
     - inverted
     - pass
   * - 3
     - 1342
     - 0
     - ``pclk_core``
     - 1342
     - 1342
     - true
     - pass
   * - 4
     - 1342
     - 0
     - ``pclk_core``
     - 1342
     - 1342
     - true
     - pass
   * - 5
     - 1343
     - 0
     - ``pclk_core``
     - 1343
     - 1343
     - inverted
     - pass
   * - 6
     - 1342
     - 0
     - ``pclk_core``
     - 1342
     - 1342
     - true
     - pass
   * - 7
     - 1342
     - 0
     - ``pclk_core``
     - 1342
     - 1342
     - true
     - pass

No chain ends on a synchronizer's first stage. Chain 2 starts with the 88
``rclk`` flops of the register bridge, which end on the ``rrst_n``
synchronizer, and enters ``pclk`` through ``scan_lockup_2``.

Clock tree database with unclocked OCC flops
--------------------------------------------

The same script failed on every chain of the earlier clock tree database
``build/cts/results/asap7/pollock_pfe/base/4_cts.odb``. In that database
four of the five flops of each OCC (``pulse_count[1]``, ``pulse_count[2]``
and both ``u_scan_en_sync`` stages) have no net on their ``CLK`` pin. The
pins were connected in ``3_place.odb`` and lost during clock tree synthesis,
and the routed database above has them connected again. The multiplexer
select therefore never settles, and the clock trees carry an unknown value
while ``tclk`` or ``lclk`` is high::

   scan: clock net clknet_4_0__leaf_u_beat_input.u_beat_fifo.g_entry[0].entry_clock does not follow tclk
       0   1390      0     1390      313      true      true      0    0     0    142  fail
       3   1342      0     1342     1342      true      true      0    0     0    169  fail
   SCAN FAIL chains 0 1 2 3 4 5 6 7

The ``lclk`` chains shifted about 4.4 times per ``tclk`` cycle on the
unknown functional clock. The ``pclk`` chains gave the right shift count
only because a rise to an unknown value counts as a clock edge in
simulation, which is why every clock net is monitored in both phases.

Broken link
-----------

``--break 3:700`` connects the scan input of element 700 of chain 3 to the
scan input of element 699, which takes one flop out of the chain in the
written netlist copy::

   python3 tests/scan/run_scan.py --odb build/scan/input/6_final.odb \
       --chains build/scan/input/scan_chains.txt --out build/scan/break --break 3:700

The trace reported the link, and the simulation measured one shift fewer
with the opposite polarity. The run exited with 1::

   scan:   position 700 (u_conflict_window.u_request_store.request_entries[1292]$_DFF_P_) is fed by element u_conflict_window.u_request_store.request_entries[550]$_DFF_P_, not u_conflict_window.u_request_store.request_entries[1390]$_DFF_P_
       3   1342      0     1342     1341      true  inverted      0    0     1      0  fail
   SCAN FAIL chains 3

A missing database also exits with 1 (``SCAN FAIL missing /nonexistent.odb``).

Not checked
-----------

The simulation has no delays, so it does not show shift-mode hold, which the
sign-off timing covers. Capture, the OCC pulses and the switch back to
``tclk`` after a capture are not simulated. The ``scan_out`` gates are seen
only with ``test_mode`` at 1, never driving low in functional operation. The
functional ``D`` path of the scan flops and the SRAM contents are not
observed.
