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

![Routed pollock_pfe, cell density: 16 table banks along the north and east edges, the queue pair at the notch corner](runs/final.png)

The block is **not signed off**. The whole chain has run once, from the
placed database through the clock trees, routing, fill and GDS to a whole
`signoff` run, and the verdict was SIGNOFF FAIL (`runs/signoff.rst`, run
`route_r1`). DRC, LVS, routing, equivalence, crossings, gate-level
simulation, power and IR drop pass. Timing, clock slew, data slew, port
budgets and the RTL comparison fail, and every miss stands in
`signoff/pending` with its figure. The hand-off views (GDS, LEF with the
notch left free, netlists, Liberty and SPEF for SS, TT and FF, and the SDC of
each mode) are built by `make views` and described in `runs/views.rst`.
RTL freeze is not declared, because the RTL comparison calls for one more
change to the register file's counters.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput on random payload | at most 1.5 `pclk` cycles per beat | 1.500 | `signoff` bench, run `route_r1` |
| Beats lost on random payload | 0 | 0 | `signoff` bench, run `route_r1` |
| Setup at SS, every mode | slack of 0 or more | missed: func -3.78 ns from `scan_in` ports (functional paths +141 ps), capture -70 ps, shift +181 ps | `runs/signoff.rst`, run `route_r1` |
| Hold at SS and FF, every mode | slack of 0 or more | missed: -3.3 ps at SS on two shift paths, -0.3 ps at FF; shift output hold -61 ps on `reg_rdata` | `runs/signoff.rst`, run `route_r1` |
| Latency from FIFO read to the port | at most 18 `pclk` cycles | 11 cycles, worst and best, isolated and at line rate | `make latency` (RTL) |
| Skew within `lclk` and `pclk` | 80 ps | missed: `pclk` 99.9 ps at SS and 83.2 ps at TT, `lclk` 83.8 ps at SS; met at FF (sign-off SPEF, plain arrivals, func and capture alike) | `make own-checks`, run `route_r1` |
| Insertion delay, pin through OCC | 350 ps | missed: `pclk` 474.9 ps at SS and 368.4 ps at TT, `lclk` 359.7 ps at SS; met at FF | `make own-checks`, run `route_r1` |
| Routing | no overflow, no violation | 0 overflow, 0 violations after detailed routing | run `route_r1` |
| Static IR drop per rail | 3% | 1.51% on VDD, 1.71% on VSS | `signoff` ir, run `route_r1` |
| Starting utilization over the L | 48% | 48.0% | `scripts/check_floorplan.py`, run `route_r1` |
| SLVT share of cells | at most 32% | 12.2% of logic cells (11.6% of all standard cells) | `scripts/check_cells.py`, run `route_r1` |
| Scan shift through every chain | every chain shifts its length | 8 of 8 chains pass (1,342 to 1,390 flops) | `make scan`, run `route_r1` |
| OCC pulses per capture | exactly 2 | 2 in every capture, both OCCs (RTL) | `make occ` |
| Size | 100,000 cells planned by the limits | 84,245 cells in the final netlist, buffers and ties aside | `signoff` size, run `route_r1` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93%) and 19 of 20 (95%) | `signoff` mutants, run `route_r1` |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff` coverage, run `route_r1` |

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
| `make latency` | latency from the FIFO read to the port, conflict-free |
| `make xcheck` | four-state check that no control output is unknown after the resets |
| `make model` | the two Murphi models (outside CI) |
| `make -f model/model.mk queueing` | the queueing study, one million beats per configuration |
| `make -f flow/flow.mk flow-place` | synthesis, floorplan and placement into `build/flow` |
| `make -f flow/flow.mk flow-place-repair flow-report-place` | setup repair at placement and the slack report |
| `make signoff` | the whole chain: layout to GDS, hand-off views, the project's own checks, then `signoff run` |
| `make own-checks` | scan shift, four-state reset check, OCC pulses, latency, clock skew and insertion, SLVT share and utilization on the final layout |
| `make views` | GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode into `build/views` |
| `make -f flow/flow.mk flow-cts flow-grt flow-route flow-finish` | each layout stage in turn, a database saved after each |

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

## Sign-off and open items

`make signoff` runs the whole chain (about 95 minutes of layout on 8
threads, then about 20 minutes of `signoff run`). The project's own checks
(`make own-checks`) cover the targets that `signoff` does not measure. Each
exits 1 on a missed target, and a miss passes only while `signoff/pending`
lists its key (`scan_shift`, `reset_xcheck`, `occ_pulses`, `latency`,
`clock_tree`, `slvt_share`, `utilization`). Any other failure fails the
target.

Open items, each with its figure in `signoff/pending`:

- Setup in func fails only on the `scan_in` ports, which func.sdc times
  into the scan flops' SI pins although `scan_en` holds them out of use.
  Capture setup misses by 70 ps at SS on bank 9, because the flow repairs
  against its own constraints and never against capture's.
- Hold misses by a few picoseconds on shift paths, and shift-mode output
  hold by 61 ps on `reg_rdata`.
- Clock slew on request store slot 0 (136 ps at TT, 15 pins) and data slew
  (155 pins over 0.32 ns at SS) need repair on the routed parasitics.
- The scan ports have no port buffer, because scan is stitched after the
  flow's port buffering.
- capture.sdc times the `reg_*` ports on `rclk` while those flops run on
  `tclk` in capture, which fails the port budget check.
- The RTL comparison finds 63 counter registers of the register file
  different from the RTL. Synthesis splits the unpacked array of seven
  32-bit counters into `counter[0][0..127]` and `counter[1][0..95]`, so
  the comparison pairs registers by a name that now holds another
  counter. The fix is one named register per counter in the RTL, which
  needs a new synthesis and layout. Gate-level simulation of the final
  netlist passes.
- The clock trees miss the insertion delay and skew targets
  (`runs/cts_grt.rst` traces the `pclk` path). Hung on a register leaf,
  two SRAM clock pins load the leaf to 115 fF and arrive 40 to 60 ps after
  its flops at SS, so the next tree gives each SRAM clock pin a buffer of
  its own on the leaf's parent net. That change has not been run.
- Three mutants survive the bench, each because the specification leaves
  its effect invisible at the ports: a bank's service order between slots
  (stated as free), a FIFO clock gate's test enable (flip-flop contents
  after shift are not specified), and a table access repeated in its bank
  while the request is held (it rewrites the same word and costs only bank
  cycles).
- The cell count is almost twice the architecture's estimate of 50,000.
  The grant multiplexers of the crossbar are most of the difference.
