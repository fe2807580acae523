# Pollock-PFE

Pollock-PFE is the payload prefilter of one 100GbE port of a packet-capture
ASIC. It takes 128-bit payload beats from the MAC on `lclk`, hashes the 16
four-byte n-grams that end in each beat, looks each hash up as one bit of a
256-Kbit table held in 16 SRAM banks, and writes a 64-bit resume point for
every beat with a hit into a 512-entry candidate queue. The queue drains over
a credited link to the filter-VM cluster on `pclk` (1171.875 MHz). The block
is hardened flat in ASAP7 with OpenROAD-flow-scripts, on an L-shaped outline
whose northeast notch holds the VM cluster's SRAMs, and is placed four times
on the chip.

![Routed pollock_pfe of run route_r3, cell density: 16 table banks along the north and east edges, the queue pair at the notch corner](runs/final.png)

The block is **not signed off**. The RTL is frozen (see below), and the
whole chain ran again on it: synthesis, placement, clock trees, global and
detailed routing, fill and GDS, then a whole `signoff` run
(`runs/route_r3.rst`, `runs/signoff.rst`, run `route_r3`). The verdict was
SIGNOFF OPEN: 25 checks pass, and every miss (setup, hold, clock slew and
data slew) stands in `signoff/pending` with its figure, beside the `pclk`
insertion delay that the project's own clock check finds. The
hand-off views (GDS, LEF with the notch left free, netlists, Liberty and
SPEF for SS, TT and FF, and the SDC of each mode) are built by `make views`
and described in `runs/views.rst`.

RTL freeze is declared at commit `bb541be`, which gave each event counter of
the register file a register of its own name so that the RTL comparison
pairs every register. The RTL has not changed since. Coverage (100% of lines
and branches) runs in CI with `make ci`.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput on random payload | at most 1.5 `pclk` cycles per beat | 1.500 | `signoff` bench, run `route_r3` |
| Beats lost on random payload | 0 | 0 | `signoff` bench, run `route_r3` |
| Setup at SS, every mode | slack of 0 or more | missed: -56.5 ps in func and capture on the table banks' grant lane to read bit (113 endpoints); shift meets | `runs/signoff.rst`, run `route_r3` |
| Hold at SS and FF, every mode | slack of 0 or more | missed: -1.9 ps at FF on 3 shift paths; met at SS and TT, and output hold met in every mode | `runs/signoff.rst`, run `route_r3` |
| Latency from FIFO read to the port | at most 18 `pclk` cycles | 11 cycles, worst and best, isolated and at line rate | `make latency` (RTL) |
| Skew within `lclk` and `pclk` | 80 ps | `pclk` 71.1 ps and `lclk` 65.8 ps at SS, at most 71.4 ps at any corner (sign-off SPEF, plain arrivals, func and capture alike) | `make own-checks`, run `route_r3` |
| Insertion delay, pin through OCC | 350 ps | missed: `pclk` 420.4 ps at SS; met at TT (334.3 ps) and FF; `lclk` 343.3 ps at SS | `make own-checks`, run `route_r3` |
| Clock-pin slew at TT | 60 ps | missed: 122.5 ps, 644 of 10,844 pins over | `signoff` clocks, run `route_r3` |
| Data slew | 0.32 ns | missed: 66 pins over at SS (worst 0.392 ns), 31 at TT and FF | `signoff` electrical, run `route_r3` |
| Routing | no overflow, no violation | 0 overflow, 0 violations after detailed routing | run `route_r3` |
| Static IR drop per rail | 3% | 1.51% on VDD, 1.71% on VSS | `signoff` ir, run `route_r3` |
| Starting utilization over the L | 48% | 48.1% | `scripts/check_floorplan.py`, run `route_r3` |
| SLVT share of cells | at most 32% | 12.5% of logic cells (11.2% of all standard cells) | `scripts/check_cells.py`, run `route_r3` |
| Scan shift through every chain | every chain shifts its length | 8 of 8 chains pass (1,342 to 1,390 flops) | `make own-checks`, run `route_r3` |
| OCC pulses per capture | exactly 2 | 2 in every capture, both OCCs (RTL) | `make occ` |
| Size | 100,000 cells planned by the limits | 84,515 cells in the final netlist, buffers and ties aside | `signoff` size, run `route_r3` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93%) and 19 of 20 (95%) | `signoff` mutants, run `route_r3` |
| Coverage | 90% of lines and branches | 100% and 100% (533 lines, 215 branches) | `signoff` coverage, run `route_r3` |

The block is one flat level, so its timing in `signoff` is already flat
timing. `signoff` times the SRAM paths on the macro's typical view only.

## Using it

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and
Python 3 with pytest. The protocol models need Rumur (`apt-get install
rumur`).

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs `signoff run signoff/pollock_pfe.toml --only lock,design,bench,mutants,coverage`,
the reference model tests, the OCC simulation and the flow through global and
detailed placement. That last step fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply,
runs `signoff run --early` on the placed database, and holds the placement
to the floorplan and scan targets with `scripts/check_floorplan.py`. It takes
about 25 minutes on 15 cores.

| Command | What it does |
|---|---|
| `make bench` | lock, design description and the nine bench runs |
| `make test` | the same with mutants and coverage |
| `make model-test` | tests of the reference model |
| `make occ` | two pulses per capture in each OCC |
| `make occ-netlist` | the same two-pulse test on the OCC cells cut from the routed netlist |
| `make latency` | latency from the FIFO read to the port, conflict-free |
| `make depth` | the bench's workload at `REORDER_DEPTH` 2, 4 and 8, cycles per beat and beats lost |
| `make reset-cases` | two reset cases of the bench that the frozen RTL fails (listed in `signoff/pending`) |
| `make xcheck` | four-state check that no control output is unknown after the resets |
| `make model` | the two Murphi models (outside CI) |
| `make -f model/model.mk queueing` | the queueing study, one million beats per configuration |
| `make -f flow/flow.mk flow-place` | synthesis, floorplan and placement into `build/flow` |
| `make -f flow/flow.mk flow-place-repair flow-report-place` | setup repair at placement and the slack report |
| `make signoff` | the whole chain: layout to GDS, hand-off views, the project's own checks, then `signoff run` |
| `make own-checks` | scan shift, four-state reset check, OCC pulses, latency, clock skew and insertion, SLVT share and utilization on the final layout |
| `make views` | GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode into `build/views` |
| `make -f flow/flow.mk flow-final-image` | the layout picture of the final design (`runs/final.png`) |
| `make -f flow/flow.mk flow-cts flow-grt flow-route flow-eco flow-finish` | each layout stage in turn, a database saved after each |

`build/` may be a link to a folder outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `pollock_pfe` |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model, queueing study, Murphi models |
| `constraints/` | SDC of the `func`, `shift` and `capture` modes, and the flow's |
| `flow/` | ORFS configuration, hooks, floorplan generator, power grid and scan |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | reference model tests, OCC simulation, depth and reset-case runs, test inputs |

## Sign-off and open items

`make signoff` runs the whole chain: about 35 minutes to placement, 8 for
the clock trees, 17 for global routing, 46 for detailed routing and 8 for
fill and GDS on 8 threads, then the hand-off views, the project's own
checks and about 40 minutes of `signoff run`. The project's own checks
(`make own-checks`) cover the targets that `signoff` does not measure. Each
exits 1 on a missed target, and a miss passes only while `signoff/pending`
lists its key (`scan_shift`, `reset_xcheck`, `occ_pulses`, `latency`,
`clock_tree`, `slvt_share`, `utilization`). Any other failure fails the
target.

The flow's stages after placement are these (`runs/route_r3.rst`):

- Clock trees: the OCC cells are placed beside their clock pins, every
  clock gate is swapped to ICGx4 SLVT, the SRAM clock pins are taken off the
  tree, the tree is built with sink clusters of up to 40 flops within 70 um,
  each SRAM clock pin gets a BUFx16f beside its nearest leaf buffer, the
  constraints are read again so that the port budgets follow the tree, and
  setup and hold are repaired at the slow and fast corners.
- Global route: the scan ports get their port buffers, then routing and
  repair on the global-route parasitics.
- Detailed route, fill and GDS.

A routed-database ECO (`make -f flow/flow.mk flow-eco`, `flow/eco.tcl`)
extracts the routed wires and repairs slew, setup and hold at both corners,
legalizes the changed cells with the rest locked, and routes again from the
guides. It is not part of the signed-off chain: in run `eco_r3` its repair
reached 0.0 ps of setup on the routed parasitics, but routing every net
again undid part of it (-84.3 ps at SS), and the GDS of its result lost 13
wires, so `lvs` failed on it. The router took every net that kept a guide
as unrouted, so removing only the touched nets' wires laid new wires over
the old ones (4.8 million violations after one pass).

Open items, each with its figure in `signoff/pending`:

- Setup misses at SS in func and capture by 56.5 ps on the table banks'
  grant lane to read bit paths, which the global-route estimates saw with
  margin and the routed wires do not meet. The ECO stage repairs them on the
  routed parasitics but loses the repair in its new route (see above).
- Hold misses by 1.9 ps at FF on 3 shift paths.
- Data slew: 66 pins over 0.32 ns at SS, because no repair runs on the
  routed parasitics in the signed-off chain.
- Clock slew at TT: up to 122.5 ps on 644 clock pins against 60 ps. The
  sink clusters of up to 40 flops within 70 um took a level off the tree and
  cut `lclk` skew, but their routed leaf wires break the slew limit; the
  first layout, with the builder's own clusters, had 15 pins over.
- The `pclk` tree misses the insertion target at SS (420.4 ps against
  350 ps, key `clock_tree`); skew and every `lclk` figure meet, as does
  every figure at TT and FF. The `pclk` path spends about 160 ps before its
  register tree: two buffers ahead of the OCC gate, the gate, the OCC
  multiplexer and a repair buffer on its long wire to the tree's root. The
  six SRAMs of the east side hang beside a leaf whose input net runs 90 um
  from its driver, and arrive last.
- Three mutants survive the bench, each because the specification leaves
  its effect invisible at the ports: a bank's service order between slots
  (stated as free), a FIFO clock gate's test enable (flip-flop contents
  after shift are not specified), and a table access repeated in its bank
  while the request is held (it rewrites the same word and costs only bank
  cycles).
- The cell count is almost twice the architecture's estimate of 50,000.
  The grant multiplexers of the crossbar are most of the difference.
