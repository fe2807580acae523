Global-route estimate against extraction
========================================

Run ``route_r3`` reported pclk setup at +117.3 ps on the global-route
estimates and signed off at -56.5 ps at SS, with 113 failing endpoints and
66 data pins over the 0.32 ns slew limit. Run ``estimate_r3`` compares the two
views of that layout at SS with the flow constraints (``constraints/flow.sdc``
of commit ``0b9048d``, clocks propagated). Every session ran on one thread:

- ``5_1_grt.odb`` with ``estimate_parasitics -global_routing``, the platform's
  layer RC and ``set_wire_rc -clock -layer M5``.
- ``6_final.odb`` with sign-off's SS SPEF.

The estimate session gives the view that the global-route repair worked on.
The endpoint on which setup repair stopped has the same slack in both, first
in the global-route log and then in the session::

       final |       1 |      21 |        6 |      0 |     1 |    +0.0% |    4.587 |   -10213.4 |        0.0 |      0 | u_conflict_window.g_bank\[11\].u_table_bank.u_bank_pick.requests\[98\]$_DFF_P_/D
   u_conflict_window.g_bank[11].u_table_bank.u_bank_pick.requests[98]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1194.62 1190.03    4.59 (MET)

The +117.3 ps figure
--------------------

The global-route hook (``flow/global_route_done.tcl``) printed the first path
of ``find_timing_paths -to [get_clocks pclk] -group_path_count 1``. That call
returns one path for each path group, and the first group is the lclk to pclk
``set_max_delay`` crossing of the beat FIFO, which ignores clock latency. The
worst pclk path is in the second group::

   global_route_done: slow pclk setup 117.3 ps, hold 19.9 ps
   groups: pclk group_path_count 1 -> u_beat_input.u_beat_fifo.g_entry[0].entry_word[156]$_DFF_P_/QN to u_beat_input.u_beat_reader.read_data[13]$_DFFE_PP_/D slack 117.3
   groups: pclk group_path_count 1 -> u_beat_input.u_beat_fifo.read_binary[1]$_SDFFE_PP0P_/QN to u_beat_input.u_beat_reader.read_data[69]$_DFFE_PP_/D slack 2.7

Global route therefore left pclk at +2.7 ps (``read_data[69]`` of the beat
reader), and the real miss of the worst slack is 59 ps, not 174 ps. The hook's lclk figure (+519.3 ps) is also a
crossing, and lclk's worst path is at +293.0 ps. The hook, and the same call
in ``flow/report_clock_tree.tcl``, must take the lowest slack of the returned
paths.

Failing endpoints
-----------------

Each of the 113 endpoints that fail in sign-off was timed in both sessions on
its worst pclk path, which starts at the same register in both for 107 of
them. The error is the estimated slack minus the extracted slack:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Mean (ps)
     - p50 (ps)
     - p90 (ps)
     - p95 (ps)
     - Max (ps)
   * - All failing
     - 113
     - 33.2
     - 30.6
     - 47.2
     - 63.4
     - 86.3
   * - Grant lane to read bit or SRAM address
     - 14
     - 56.2
     -
     -
     -
     - 86.3
   * - Others (bank pick requests and grant registers)
     - 99
     - 29.9
     -
     -
     -
     - 49.9
   * - Extracted slack below 50 ps
     - 1764
     - 18.8
     - 21.2
     - 33.9
     - 37.9
     - 87.6

Over all 113 the data path is 30.4 ps slower on extraction (cell delay
+17.5 ps, net delay +12.1 ps, over the 98 endpoints whose path is pin for pin
the same). The clock reaches both ends earlier on extraction, by 25.4 ps on
average, so the latency error cancels. What remains is a skew error of
-0.1 ps mean (standard deviation 7.1 ps) and 2.0 ps less reconvergence
credit. On the grant paths the skew error is -12.0 ps mean and -20.9 ps at
worst. Bank 15's capture register, for one, hangs on a leaf net of 118 um,
67 um of it on M2.

The worst paths, with the change from estimate to extraction of the data path
and of both clock arrivals:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Estimate (ps)
     - Extracted (ps)
     - Data path (ps)
     - Launch clock (ps)
     - Capture clock (ps)
   * - bank 15 ``read_bit[4]``
     - 29.8
     - -56.5
     - +62.4
     - -20.4
     - -39.0
   * - bank 8 ``u_sram`` ``addr_in[6]``
     - 49.1
     - -35.0
     - +61.1
     - -25.2
     - -46.1
   * - bank 8 ``read_bit[2]``
     - 39.6
     - -39.2
     - +77.2
     - -25.2
     - -23.6
   * - bank 14 ``read_bit[1]``
     - 22.0
     - -50.5
     - +67.0
     - -24.4
     - -38.6
   * - bank 9 ``read_bit[2]``
     - 13.6
     - -43.7
     - +62.0
     - -33.9
     - -25.6

Bank 15, stage by stage
-----------------------

``grant_lane[7]`` is placed at x = 115 um, the select gates of this path at
x = 22 to 31 um inside the request store, and ``read_bit[4]`` at x = 278 um
beside the bank's SRAM, so the path crosses about 350 um of the block on
660 um of routed wire. The grant fans out through three buffers (6, 43 and
24 loads). Estimate against extraction, stage by stage: ``place23097``
(BUFx10, 43 loads on 189 um) 75.4 / 82.3 ps, ``place23096`` (BUFx5, 24
loads on 95 um) 85.7 / 98.6 ps, ``place17158`` (BUFx3, one load over
118 um) 77.7 / 88.9 ps with 113 / 150 ps of slew at its load, and
``_133006_`` (AOI21x1, 25 um) 67.5 / 89.1 ps. The data path from clock pin
to D reads 774.2 / 836.6 ps.

The wire is not longer than global route planned. Over the 178 nets of the
failing paths and the slew pins that have at least 20 um of global route,
the routed length is 0.92 times the global-route length (median, never
above 1.0), and the two-pin nets of bank 15's path are at most 18% longer
than their pin-to-pin distance. M4 carries about a third of the wire in both
views (31% planned, 32% routed), M2, M3, M5 and M6 the rest, and M7 under
1%. The error comes from the capacitance per length and from the weak drivers
that turn it into slew.

Layer resistance and capacitance
--------------------------------

``report_layer_rc`` shows the platform's values in use, with M8 and M9 at
zero. The table compares them with the resistance of the extraction rules
(the ``RESOVER`` tables, in kohm/um) and with the capacitance per length
of the extracted nets that run at least 90% on one layer (median of 58 nets
on M7 to 518 on M5).

.. list-table::
   :header-rows: 1

   * - Layer
     - Estimate R (ohm/um)
     - Rules R (ohm/um)
     - Estimate C (fF/um)
     - Extracted C (fF/um)
   * - M2
     - 46.2
     - 29.7
     - 0.185
     - 0.144
   * - M3
     - 36.3
     - 31.3
     - 0.154
     - 0.154
   * - M4
     - 20.3
     - 18.0
     - 0.189
     - 0.195
   * - M5
     - 19.3
     - 19.0
     - 0.172
     - 0.174
   * - M6
     - 11.9
     - 11.9
     - 0.176
     - 0.188
   * - M7
     - 12.5
     - 12.5
     - 0.147
     - 0.156

Over the whole design the extracted wire capacitance is 1.07 times what the
platform's values give on the routed lengths, and the estimate's resistance
is high on M2 to M4, not low. A per-layer average cannot follow the
neighbouring wires, which set much of the capacitance. The nets of the
failing paths, which run through the crossbar's dense wiring, extract at
0.195 fF/um (median) against 0.167 fF/um on the estimate. Their wire
capacitance is 1.17 times the estimate's on nets over 80 um (median) and up
to 1.47 times. Clock nets go the other way. Several
extract at 0.11 to 0.13 fF/um (``pclk_core`` 9.7 fF against 15.1 fF
estimated, the bank 15 capture leaf 14.8 fF against 22.8 fF), so the estimate
puts every
pclk sink late, by 23.7 ps on average (standard deviation 5.7 ps over 7,989
sinks), and its pclk skew at 107.8 ps against 74.7 ps extracted. The clock
estimate does not depend on ``set_wire_rc -clock``: with the platform's clock
RC and with M5 the bank 15 grant register's clock arrives at 420.30 ps.

Slew
----

The 66 pins over the limit sit on six nets. Global-route repair saw every one
between 279 and 312 ps, under the 320 ps limit, and ran ``repair_design``
without margins, because ORFS passes ``-slew_margin`` and ``-cap_margin`` only
when ``SLEW_MARGIN`` and ``CAP_MARGIN`` are set and the flow set neither.
Extracted slew is 1.15 times the estimate at the median, 1.24 times at p90 and
1.33 times at worst. The six nets are 87 to 147 um long, driven by x1 gates,
a BUFx6f with 45 loads (34 of the pins) and two grant registers; estimated
against extracted worst slew they read 279 to 312 ps against 335 to 392 ps.
Bank 8's grant register drives its 107 um net directly, and its clock to
output delay grows from 180 to 207 ps on extraction, the largest single stage
error of the failing paths.

Margins
-------

A repair that stops at a setup margin M on the estimate leaves an endpoint at
about M minus its error on extraction. The margin is taken from the error over
the 113 failing endpoints, not from one path:

.. list-table::
   :header-rows: 1

   * - SETUP_SLACK_MARGIN (ps)
     - Failing endpoints estimated above it
     - pclk endpoints under it on the estimate
   * - 0
     - 113
     - 0
   * - 30
     - 16
     - 345
   * - 50
     - 2
     - 1184
   * - 65
     - 0
     - 1981
   * - 90
     - 0
     - 3110

``SETUP_SLACK_MARGIN = 65`` for global-route repair covers the p95 error
(63.4 ps) and puts every failing endpoint under repair. Five grant endpoints
of banks 8, 14 and 15 have errors of 66 to 86 ps and can stay up to 21 ps
short. The slew margin follows from the worst ratio: 320 ps / 1.33 = 241 ps,
so ``SLEW_MARGIN = 25`` (percent). The wire capacitance ratio is 1.25 at p90
on the same nets, so ``CAP_MARGIN = 20``. Capacitance passes in sign-off
(worst 18.43 of 23.04 fF), so this margin only guards against the same error.
On the global-route database, ``repair_design -slew_margin 25 -cap_margin 20``
at SS found 59 slew violations, inserted 93 buffers in 51 nets and resized 8
cells (0.1% of area). The 66 pins then estimate at 164 ps at most, which
leaves room for the 1.33 ratio. The worst setup slack on the estimate moved
from +2.7 to -14.1 ps, for setup repair to take up.

Setup repair with the margin was tried on the same database at SS alone
(``repair_timing -setup -setup_margin 65 -repair_tns 100``, one thread). It
took 14 minutes and reached +65.1 ps on the estimate::

   [INFO RSZ-0094] Found 1981 endpoints with setup violations.
       final |       0 |     327 |      232 |      1 |     6 |    +0.1% |   65.142 |   -10217.7 |        0.0 |      0 | u_ngram_hash.hashed_address\[108\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 327 instances: 93 up, 0 up match, 0 down, 234 VT

Area grew from 26,823 to 26,850 um2. Neither trial was routed or extracted.

The clock tree hook repairs through the same ORFS helper, so the setup margin
must be given to the global route stage alone. The error at the clock tree
stage, on placement estimates, was not measured.

Cause and fix
-------------

The hook reported a crossing's slack, so a 2.7 ps result looked like 117 ps.
The estimate then had no margin for its own error, which is 30 ps on typical
crossbar paths, mostly because the platform's layer capacitance is an average
that the crossbar's dense wiring exceeds. The error doubles on the grant
paths, which run 350 um from the grant register through the request store to
the read register beside the SRAM, behind a three-level fanout tree and x1 to
x3 drivers on 100 um nets. The clock estimate is late by a similar
amount everywhere, so it cancels except on long leaves, where it costs up to
21 ps.

The fixes, by stage:

1. Global route hook and clock tree report: take the lowest slack of the path
   groups.
2. Global-route repair: ``SETUP_SLACK_MARGIN = 65``, ``SLEW_MARGIN = 25`` and
   ``CAP_MARGIN = 20``.
3. Grant paths: take the long wire off the weak drivers (a buffer or a larger
   cell at ``place17158``, ``_133006_`` and bank 8's grant register), and cut
   the grant fanout tree so that each slot's select gets its own copy of the
   grant lane. Neither was tried.

``scripts/compare_estimate.tcl`` measures the error again on a new layout,
once on the global-route database, then on the routed database with the
SPEF and the first run's table as reference::

   PFE_ROOT=. PFE_ESTIMATE_ODB=.../5_1_grt.odb PFE_ESTIMATE_OUT=estimate.tsv \
       openroad -no_init -no_splash -exit -threads 1 scripts/compare_estimate.tcl
   PFE_ROOT=. PFE_ESTIMATE_ODB=.../6_final.odb PFE_ESTIMATE_SPEF=.../SS.spef \
       PFE_ESTIMATE_OUT=extracted.tsv PFE_ESTIMATE_REFERENCE=estimate.tsv \
       openroad -no_init -no_splash -exit -threads 1 scripts/compare_estimate.tcl

On ``route_r3`` it prints::

   compare_estimate: 113 failing endpoints, estimate minus extraction mean 33.2 ps, p50 30.6, p90 47.2, p95 63.4, max 86.4 ps

It stops with an error on a database without global routes (``4_cts.odb``)
and when a failing endpoint is missing from the reference.

Not checked
-----------

No flow was run with the margins. The two repairs above ran on the estimate
only, without hold repair, routing or extraction, so the slack and slew that
they give after routing, the hold buffers they add and the SLVT share after
234 VT swaps are unknown. Only SS was compared, in the flow constraints, with
setup only. TT and FF slew, hold and the shift and capture modes were not. The capacitance tables of the
extraction rules were not read, and the extracted nets stand in for them. The
saved global-route database reports no global route for the clock nets,
although their estimate uses neither the platform's nor the M5 clock wire
RC. How they are estimated was not traced.
