Release 1.1 runs from a clean checkout
======================================

Two clean runs of ``make signoff`` ran side by side on 8 threads, each in a
fresh clone with an empty ``build/`` and an empty ``HOME``, and neither
clone was changed while it ran:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Flow
     - Start, end (UTC)
     - Verdict
   * - ``release_1_1``
     - ``1047227``
     - that of ``clean_r3``, with the ECO's recovery from DRT-1231 and the
       gate clone option left off
     - 08:35:33, 12:18:13 (222 min 40 s)
     - ``SIGNOFF PASS``, 28 passed
   * - ``clean_r6``
     - ``e41bb8d``
     - the same with the ``cts12`` tree (slot clock gates cloned, the
       branch split and delay-buffer trim) and a 2 ps hold margin in the
       swap stage
     - 09:07:32, 12:35:05 (207 min 33 s)
     - ``SIGNOFF FAIL``, 27 passed, ``record`` failed

Both commits hold the same RTL, bench (``runs/bench_checks.rst``, the
shift, burst and drop-count checks) and constraints. ``clean_r6`` was
meant to be the release and ``release_1_1`` the layout to release from if
it missed ``SIGNOFF PASS``. It missed on one item of ``record``::

   fail excepted_endpoints 23350, recorded as 23110 (within 0.02)

The 120 gate copies add 240 clock-gating endpoints, and
``runs/signoff.csv`` held the count of the tree without them. Every other
item of every check passed. Release 1.1 is therefore run ``release_1_1``,
and the git tag ``release-1.1`` marks its commit ``1047227``.

Run release_1_1
---------------

The stages' result lines (tree, global and detailed route, swaps and both
ECOs), the 117 figures of the sign-off report but the mutant share, and
the layout picture, byte for byte, equal those of ``clean_r3``
(``runs/clean_r3.rst``): the flow repeats at a fixed thread count, and the
recovery from DRT-1231 was not needed. The stages took 14 min to placement, 14 for the clock trees,
39 for global route, 41 for detailed route, 7 for the swaps, 23 for the
clock-pin ECO, 22 for the slew ECO and 6 for fill and GDS, then views, own
checks and ``signoff run`` (33 min). The clock-pin ECO moved
``request_entries[1478]`` to a leaf 2.5 um away, and the slew ECO split the
one net over the limit.

``make own-checks`` printed::

   own_check: PASS scan_shift
   own_check: PASS reset_xcheck
   own_check: PASS occ_pulses
   own_check: PASS latency
   own_check: PASS reset_cases
   own_check: OPEN clock_tree, listed in signoff/pending
   own_check: PASS slvt_share
   own_check: PASS utilization

The clock check read ``pclk`` at SS from 342.4 to 431.3 ps (skew 88.9 ps,
insertion 431.3 ps), at TT 261.4 to 336.6 ps and at FF 218.6 to 295.5 ps;
``lclk`` 239.4 to 282.3 ps at SS. The chain's ``signoff run
signoff/pollock_pfe.toml -j 8`` printed 28 passes and::

   PASS  mutants      2 of 2 items passed, 1855 s
           note: survivor 4 (all): rtl/reorder_buffer.sv:96: ...slot_older[62] stuck at 0 in '!slot_wrapped[older]'
           note: survivor 91 (control): rtl/table_access.sv:24: '!request_seen' stuck at 1 in 'table_request && !request_seen'
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pollock_pfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` had nothing to compare in a clone outside the project's folder;
in the project's folder, ``signoff lock`` passes. The mutant check caught
29 of 30 and 19 of 20 in control, where ``clean_r3`` caught 28 of 30.

Release bars
~~~~~~~~~~~~

``signoff run signoff/pollock_pfe.toml --release -j 8`` on the same build,
with its own output folder, printed::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  drc          3 of 3 items passed, 1901 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pollock_pfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run, and every check passed as in
the chain's own run, in 32 minutes.

Checks run afterwards on this build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same clone, after the chain:

- ``make occ-netlist``: on the OCC cells cut from the routed netlist, 2
  pulses in every capture of the selected OCC and none in the other, both
  OCCs, ``PASS: OCC simulation of the netlist in 21 s``.
- ``make model-ports`` on the views of this run, one corner to a session,
  5.76 fF on each ``ho_valid`` and ``ho_data`` port (ps from the ``pclk``
  edge at the block's pin)::

     Corner  Model                ho_data, ho_valid to output  ho_credit setup    ho_credit hold
     SS      pollock_pfe_SS.lib   452.0 to 607.5               -231.5             279.9
     TT      pollock_pfe_TT.lib   344.1 to 452.8               -197.2             234.5
     FF      pollock_pfe_FF.lib   285.7 to 367.9               -181.4             212.3

- ``make -f flow/flow.mk flow-final-image``: the picture equals
  ``runs/final.png`` byte for byte.

The same two commands on the ``clean_r6`` build passed the OCC test and
gave outputs from 436.5 to 582.8 ps at SS.

Run clean_r6
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 12 min
     - the same placement as ``clean_r3``
   * - clock trees and repair
     - 16 min
     - 120 slot clock gate copies; 52 leaves split and 26 halves split
       again; 3 nets above the leaves split; ``pclk`` 360.6 to 406.4 ps at
       SS on placement estimates; 5,355 hold buffers; after repair setup
       -0.4 ps at SS and hold +9.4 ps at FF
   * - global route and repair
     - 37 min
     - no overflow; ``pclk`` setup +51.9 ps at SS; 509 hold buffers
   * - detailed route
     - 42 min
     - 0 violations
   * - route fix
     - none
     - nothing to route
   * - threshold-voltage swaps
     - 7 min
     - setup -25.7 to +4.3 ps at SS (12 cells), hold -0.8 to +2.1 ps at FF
       (13 cells); no slew pin; one clock pin at 63.937 ps at TT
   * - clock-pin ECO
     - 22 min
     - ``request_entries[1715]``, then the latest ``pclk`` sink, moved from
       its copy's branch buffer 35.8 um away to a nearer leaf; 2 nets
       routed with 0 violations and no DRT-1231; 0 of 10,868 clock pins
       over 60 ps at TT, worst 57.412 ps; kept
   * - slew ECO
     - 7 min
     - nothing over a limit, no net changed

Every figure through global route equals that of variant ``cts12``
(``runs/clock_trees.rst``). The own checks printed the same eight lines as
above. The clock check on the final database (func, plain arrivals, ps)::

   corner clock  sinks      min      max     skew   insert
   SS     lclk    2784    239.1    280.7     41.6    280.7
   SS     pclk    7993    335.3    383.4     48.1    383.4
   TT     pclk    7993    256.9    298.0     41.2    298.0
   FF     pclk    7993    216.4    255.1     38.7    255.1

   latest   OCC multiplexer    96.4   45.6  u_pclk_occ.u_mux/_4_
   latest   root              181.4   85.0  clkbuf_0_pclk_core
   latest   delay buffer      282.0   32.8  delaybuf_1_pclk (two branches before it)
   latest   leaf              312.1   30.1  clkbuf_leaf_14_pclk_core
   latest   clock gate        335.2   23.1  ...g_slot[0].u_clock_gate/u_cell_clone1_clone9_clone14
   latest   root              355.4   20.2  clkbuf_0_..._clone14_gclk
   latest   branch            377.9   22.5  clkbuf_1_1__f_..._clone14_gclk
   latest   sink              383.4    5.5  ...request_entries[209]$_DFF_P_/CLK

The clock-pin ECO took 14.4 ps off the latest sink of the routed database
(397.8 ps), so skew at SS is 48.1 ps and insertion 383.4 ps, 33.4 ps over
the target.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_1``
     - ``clean_r6``
   * - setup at SS (func and capture; shift)
     - +5.7 ps; +180.8 ps
     - +4.3 ps; +171.6 ps
   * - hold at FF, every mode
     - +0.02 ps
     - +2.12 ps
   * - ``pclk`` at SS, insertion and skew
     - 431.3 ps, 88.9 ps
     - 383.4 ps, 48.1 ps
   * - ``pclk`` skew at TT and FF
     - 75.2 ps, 76.9 ps
     - 41.2 ps, 38.7 ps
   * - clock-pin slew at TT
     - 58.239 ps
     - 57.412 ps
   * - data slew at SS
     - 313.9 ps
     - 311.6 ps
   * - power
     - 113.2 mW
     - 114.1 mW
   * - IR drop, VSS
     - 1.71%
     - 1.71%
   * - cell area
     - 14,244 um2
     - 14,289 um2
   * - wire length
     - 987,501 um
     - 990,580 um

``signoff run signoff/pollock_pfe.toml -j 7 --record`` then ran on the
``clean_r6`` build, with its own output folder, and wrote the figures of
that layout to ``runs/signoff.csv``, which the head of the branch carries
for its flow. It printed::

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pollock_pfe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

That verdict is not a sign-off of the head, because ``record`` had nothing
to compare. A clean ``make signoff`` of the head is the run that would sign
the ``cts12`` tree off; it was not made.

Open
----

- ``pclk`` insertion at SS misses 350 ps in both layouts, and the skew of
  the release layout misses 80 ps at SS (``clock_tree`` in
  ``signoff/pending``).
- The release layout keeps 0.02 ps of hold at FF. The 2 ps margin of the
  swap stage is in the flow of ``clean_r6`` only.
