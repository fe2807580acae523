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

![Placed pollock_pfe: 16 table banks along the north and east edges, the queue pair at the notch corner](runs/placed.png)

The block is **not signed off**. It has been synthesized at full size,
placed on its floorplan, given its clock trees and routed globally with no
overflow. Detailed routing, GDS and the whole sign-off run are the next
work.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput on random payload | at most 1.5 `pclk` cycles per beat | 1.500 | bench `test=workload`, commit 7f2bf34 |
| Beats lost on random payload | 0 | 0 | bench `test=workload`, commit 7f2bf34 |
| Setup at SS, every mode | slack of 0 or more | after the tree and its repair `pclk` +122.6 ps, `lclk` +412.5 ps, and -10.7 ps on the gating check of the `pclk` OCC multiplexer (flow constraints, placement parasitics); not yet timed by `signoff` | `runs/cts_grt.rst`, run `cts_r2_occ`, RTL 2489572 |
| Hold at SS and FF, every mode | slack of 0 or more | +10.4 ps at SS and +8.2 ps at FF after the tree (5,629 hold buffers); not yet timed by `signoff` | `runs/cts_grt.rst`, run `cts_r2_occ` |
| Latency from FIFO read to the port | at most 18 `pclk` cycles | 11 cycles, worst and best, isolated and at line rate | `make latency`, commit a2d1238 |
| Skew within `lclk` and `pclk` | 80 ps | missed: `lclk` 50.6 ps, `pclk` 116.8 ps at SS (90.7 ps at FF), placement parasitics | `runs/cts_grt.rst`, run `cts_r2_occ` |
| Insertion delay, pin through OCC | 350 ps | missed: `lclk` 360.1 ps, `pclk` 522.0 ps at SS (239.3 and 340.4 ps at FF) | `runs/cts_grt.rst`, run `cts_r2_occ` |
| Global routing overflow | none | 0 on M2 to M7 | `runs/cts_grt.rst`, run `grt_r2` |
| Starting utilization over the L | 48% | 48.0% | `scripts/check_floorplan.py` in `make ci` |
| SLVT share of cells | at most 32% | 10.0% after placement | `runs/place_depth2.rst` |
| Static IR drop per rail | 3% | not measured by `signoff`; 0.59% in a vectorless flow estimate without the SRAMs' power | flow estimate, not a result |
| OCC pulses per capture | exactly 2 | 2 in every capture, both OCCs (RTL) | `make occ` |
| Size | 100,000 cells planned by the limits | 95,538 cells synthesized at `REORDER_DEPTH` 2 | `runs/synth_depth.rst`, commit c845cec |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93%) and 19 of 20 (95%) | `make test`, commit 847fe12 |
| Coverage | 90% of lines and branches | 100% and 100% | `make test`, commit 847fe12 |

The block is one flat level, so its timing in `signoff` is already flat
timing.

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
| `make latency` | latency from the FIFO read to the port, conflict-free |
| `make xcheck` | four-state check that no control output is unknown after the resets |
| `make model` | the two Murphi models (outside CI) |
| `make -f model/model.mk queueing` | the queueing study, one million beats per configuration |
| `make -f flow/flow.mk flow-place` | synthesis, floorplan and placement into `build/flow` |
| `make -f flow/flow.mk flow-place-repair flow-report-place` | setup repair at placement and the slack report |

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
| `doc/` | specification, interface and design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | reference model tests, OCC simulation, test inputs |

## Open items

- Detailed routing, GDS and the hand-off views (LEF, Liberty, SPEF and the
  SDC of each mode) are not built yet, and `make signoff` does not exist
  yet.
- The clock trees miss the insertion delay target for `pclk` and `lclk`
  and the skew target for `pclk`. `runs/cts_grt.rst` traces the `pclk`
  path to the farthest east-leg bank and gives the next fixes.
- The whole `signoff` run has not been made, so timing, crossings,
  equivalence, power, IR drop, DRC and LVS are unjudged.
- The project's own scripts for skew and insertion delay, the SLVT share
  and the scan shift through every chain are not written yet. The latency
  and four-state checks run on the RTL only.
- Three mutants survive the bench, each because the specification leaves
  its effect invisible at the ports: a bank's service order between slots
  (stated as free), a FIFO clock gate's test enable (flip-flop contents
  after shift are not specified), and a table access repeated in its bank
  while the request is held (it rewrites the same word and costs only bank
  cycles).
- The cell count is almost twice the architecture's estimate of 50,000.
  The grant multiplexers of the crossbar are most of the difference.
