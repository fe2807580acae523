Line rate against reorder depth
===============================

The specification requires one beat per 1.5 ``pclk`` cycles on random
payload, with no beat lost, at every ``REORDER_DEPTH`` from 2 to 8. The
layout uses 2 and the sign-off bench runs the top at its default, so the
other depths are measured by ``tests/depth/run_depth.py``. You run it with::

   make depth

It builds the testbench (``pollock_pfe_tb``) once for each of the depths 2,
4 and 8 and runs the workload test (``+test=workload +seed=1``) on each. The
table goes to ``build/depth/line_rate.csv`` and each run's log to
``build/depth/depthN/``.

Method
------

The build follows the sign-off bench build: Verilator 5.046 with
``--timing``, ``--x-initial unique``, ``--x-assign unique``, the same
defines and warning switches, the kit's ``fakeram_256x64`` model with its
write corrected to replace the word, and ``+period_ns=0.853333`` last on
the run line. It is compiled on 3 jobs at ``-O1``. The largest generated
file is compiled without optimization, because gcc had not finished it
after nearly four minutes at ``-O1``. That changes build time only. The
clock and reset probes that sign-off adds to its own build are left out.

The testbench instantiates ``pollock_pfe`` without parameters. Verilator's
``-G`` reaches only the simulation top, and a defparam from another module
is rejected ("Unsupported: defparam with more than one dot"). The script
therefore writes a copy of ``rtl/pollock_pfe.sv`` into the build folder
with the default of ``REORDER_DEPTH`` changed, and compiles it in place of
the original. Nothing else in the RTL or the testbench changes. A probe
(``tests/depth/depth_probe.sv``) is bound into ``conflict_window`` and
prints the depth that the window was built with, and the script fails when
it differs from the one requested.

The figures are the testbench's own lines::

   [   17157.003 ns] workload: 6583 beats sampled, 0 queued, 6576 words checked
   [   17234.297 ns] workload: 3197 candidates of beats 600 to 3800 launched in 4800 pclk cycles
   FIGURE pclk_per_beat 1.500
   FIGURE dropped_beats 0
   BENCH PASS

A depth fails when the build or the run fails or times out, when
``BENCH PASS`` is missing or an error line appears, when a figure or the
probe line is missing, or when it exceeds 1.5 ``pclk`` cycles per beat or
loses a beat.

Results
-------

.. list-table::
   :header-rows: 1

   * - ``REORDER_DEPTH``
     - ``pclk`` cycles per beat
     - Beats lost
     - Beats simulated
     - Build (s)
     - Run (s)
   * - 2
     - 1.500
     - 0
     - 6,583
     - 54
     - 0.3
   * - 4
     - 1.500
     - 0
     - 6,583
     - 57
     - 0.4
   * - 8
     - 1.500
     - 0
     - 6,583
     - 69
     - 0.7

Every depth holds line rate and loses no beat, and the testbench's
scoreboard and counter checks pass at each. Build and run times are wall
clock times, and the whole ``make depth`` took 3 minutes. Each run
simulates 17.7 us. The depth-2 figures agree with the sign-off bench run at
the default depth. Depths 4 and 8 launch one more candidate in the measured
window than depth 2 (beats 600 to 3800 against 600 to 3799), as expected
once the probe reports the requested depth.

Note that the figure cannot fall below 1.5, because the ingress delivers
one beat per ``lclk`` cycle. It shows that the core keeps pace with line
rate, not how far above it the core could run. Only the workload test
with seed 1 was run at each depth. The other testbench runs were not
repeated at depths 4 and 8.

Failure checks
--------------

Three bad inputs were given, and each exits with status 1:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``run_depth.py --depths 2 9 1``
     - ``DEPTH FAIL depths outside 2 to 8: 9 1``, nothing built
   * - ``run_depth.py --depths 2 --limit 1.4``
     - ``depth 2: FAIL 1.500 pclk cycles per beat, over 1.4``
   * - ``run_depth.py --depths 2 --run-timeout 0.1``
     - Run killed, ``no BENCH PASS line`` and every figure reported missing
