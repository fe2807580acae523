First whole sign-off
====================

The routed design of RTL commit ``2489572`` was taken from the placed
database through the clock tree, global and detailed routing, fill and GDS
with ``make -f flow/flow.mk flow-cts flow-grt flow-route flow-finish`` on 8
threads (run ``route_r1``), and then signed off whole with
``signoff run signoff/pollock_pfe.toml -j 10 --record``. The flow files were
those of commit ``0c5f0fa``. The verdict is **SIGNOFF FAIL**: 23 checks
passed, and ``rtl``, ``slack``, ``clocks``, ``electrical`` and ``sdc``
failed. Every failing item stands in ``signoff/pending``.

Layout
------

.. code-block:: text

   Log                        Elapsed/s Peak Memory/MB
   4_1_cts                          615           2987
   5_1_grt                          950           4898
   5_2_route                       2829          20449
   5_3_fillcell                      17           1257
   6_report                         369           4718

Detailed routing ended with no violation (7,055 after the first pass, 0
after the last). The slack that the global-route hook reported at SS was
``pclk`` +134.2 ps setup and +18.3 ps hold, ``tclk`` +31.6 ps setup.

Sign-off results
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - drc, lvs, routing, placement, grid
     - pass
     - no rule marker outside the classes that stock blocks break, 0 opens and 0 shorts of 102,976 nets
   * - equiv, structure, crossings, size
     - pass
     - 10,845 registers proved equal to the synthesized netlist, 84,245 cells with buffers and ties aside
   * - bench, gatesim, coverage, mutants
     - pass
     - 100% lines and branches, 28 of 30 and 19 of 20 mutants caught
   * - power, ir
     - pass
     - 116.7 mW at TT on the workload run, drop 1.51% on VDD and 1.71% on VSS
   * - rtl
     - fail
     - 63 registers of ``u_reg_file.counter`` differ from the RTL in the random-cycle comparison
   * - slack
     - fail
     - func setup -3.78 ns from ``scan_in``, capture setup -70 ps at SS, hold -3.3 ps worst, shift output hold -61 ps on ``reg_rdata``
   * - clocks
     - fail
     - clock slew 136 ps at TT on 15 pins of request store slot 0, against 60 ps
   * - electrical
     - fail
     - 155 data pins over the 0.32 ns slew limit at SS, 17 scan ports without a buffer
   * - sdc
     - fail
     - ``scan_in`` budgets 3.6 to 3.9 ns in func, register port budgets in capture

In ``func`` at SS the worst functional path meets with +141 ps (FIFO entry
to the pclk side). The worst path of each failing setup group starts at a
``scan_in`` port, which func.sdc times against tclk into a functional flop's
SI pin. The other endpoints among the 199 that miss at SS were not read one
by one. In ``capture`` setup misses at SS only, on bank 9's grant lane to
read bit path (-70 ps, 192 endpoints), which the flow never repaired because
it repairs against the flow constraints alone.

The figures of the run are in ``runs/signoff.csv``.

Not checked
-----------

The run did not check antennas (the kit has no antenna rules), faults,
frozen or rebuilt views (none are listed). The DRC deck ran on 137 of the
die's 682 windows, which is the command's own sample.
