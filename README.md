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

![Routed pollock_pfe of run release_1_1 (the same layout as clean_r3), cell density: 16 table banks along the north and east edges, the queue pair at the notch corner](runs/final.png)

Release 1.1 is the release of the current RTL. Its run
`release_1_1` (`runs/release_1_1.rst`) is one `make signoff` in a fresh
clone of commit `1047227`, with an empty `build/` and an empty `HOME`, on 8
threads: `SIGNOFF PASS` with 28 checks passed in every mode and corner
(`lock` does not apply outside the project's folder, where `signoff lock`
passes), and `signoff run --release` on the same build read
`SIGNOFF PASS`. The project's own checks pass except the `pclk` tree
at SS (insertion 431.3 ps against 350 ps and skew 88.9 ps against 80 ps),
which stands in `signoff/pending`, so the block is **not signed off**:
that target has missed in every tree design so far, and the release goes
on from this layout with the miss listed. The git tag `release-1.1` marks
commit `1047227`. The release notes for the chip team are in
`doc/release_notes.rst`.

The head of the branch carries a better `pclk` tree, in which each slot
clock gate is cloned beside its flops (variant `cts12`,
`runs/clock_trees.rst`), and a 2 ps hold margin in the swap stage. Its
clean `make signoff` (run `clean_r7`, commit `2496ac8`, `runs/clean_r7.rst`)
read `SIGNOFF PASS` with 28 checks, `record` included, and every figure
equals that of the first clean run of this flow (`clean_r6`, commit
`e41bb8d`), whose figures `runs/signoff.csv` holds. It reads `pclk` at SS
from 335.3 to 383.4 ps (skew 48.1 ps) and hold +2.12 ps at FF. Its own
checks pass but `clock_tree`, which is open for `pclk` insertion at SS
alone. No release has been cut from it.

Release 1.0 (tag `release-1.0`, run `release_1_0`, `runs/release.rst`) is
superseded and must not be used. It read `SIGNOFF OPEN`, and its RTL has
three reset faults that the bench found (a table write met by `prst_n`, a
start after overlapping resets, and a register access raised as `prst_n`
falls; design review rows D1, D3 and P6), which commit `d999384` fixed
without a change to the pipeline, the ports or the outline.

The hand-off views (GDS, LEF with the notch and Pad left free, netlists,
Liberty and SPEF for SS, TT and FF, the SDC of each mode and the scan chain
order) are built by `make views` and described in `runs/views.rst`. The
integration notes for the chip team are in `doc/integration.rst`.

## Targets and results

Figures are those of run `release_1_1` (release 1.1, one clean `make signoff` of commit `1047227`, `runs/release_1_1.rst`), which equal those of run `clean_r3`, unless the row says otherwise. Where the head's flow differs, its runs `clean_r6` and `clean_r7` (equal figures) are given in brackets; those of release 1.0 are in `runs/release.rst`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput on random payload | at most 1.5 `pclk` cycles per beat | 1.500 | `signoff` bench |
| Beats lost on random payload | 0 | 0 | `signoff` bench |
| Line rate at every reorder depth | 1.5 cycles per beat, no loss, depths 2 to 8 | 1.500 and 0 lost at depths 2, 4 and 8 (6,583 beats each) | `make depth` (RTL) |
| Setup at SS, every mode | slack of 0 or more | met: +5.7 ps in func and capture, +180.8 ps in shift [+4.3 ps, +171.6 ps] | `signoff` slack |
| Hold at SS and FF, every mode | slack of 0 or more | met: +0.02 ps at FF in every mode (-5.7 ps before the swap stage); +19.7 ps at SS [+2.12 ps at FF] | `signoff` slack |
| Latency from FIFO read to the port | at most 18 `pclk` cycles | 11 cycles | `make latency` (RTL) |
| Skew within `lclk` and `pclk` | 80 ps | missed: `pclk` 88.9 ps at SS; met at TT (75.2 ps) and FF (76.9 ps); `lclk` 42.9 ps at SS [met: `pclk` 48.1, 41.2 and 38.7 ps] | `make own-checks` |
| Insertion delay, pin through OCC | 350 ps | missed: `pclk` 431.3 ps at SS (378.0 ps in release 1.0); met at TT (336.6 ps) and FF (295.5 ps); `lclk` 282.3 ps at SS [missed: `pclk` 383.4 ps at SS] | `make own-checks` |
| Clock-pin slew at TT | 60 ps | met: 58.239 ps on the worst of 10,850 pins, after the clock-pin ECO moved the one pin over (77.9 ps) | `signoff` clocks |
| Data slew | 0.32 ns | met: 318.7 ps at FF, 313.9 ps at SS, after the slew ECO split the one net over (12 pins, up to 0.33 ns) | `signoff` electrical |
| Routing | no overflow, no violation | 0 overflow; no marker after detailed routing | `signoff` routing |
| DRC and LVS | clean | pass | `signoff` drc, lvs |
| Static IR drop per rail | 3% | 1.51% on VDD, 1.71% on VSS | `signoff` ir |
| Starting utilization over the L | 48% | 48.1% | `scripts/check_floorplan.py` |
| SLVT share of cells | at most 32% | 13.5% of logic cells (12.4% of all standard cells) | `scripts/check_cells.py` |
| Scan shift through every chain | every chain shifts its length | 8 of 8 chains pass | `make own-checks` |
| OCC pulses per capture | exactly 2 | 2 in every capture, both OCCs, on the RTL and on the OCC cells of the routed netlist of `release_1_1` | `make occ`, `make occ-netlist` |
| Resets | as `doc/interface.rst` states | met: 4 of 4 reset cases, and the bench's nine runs; missed in 3 cases by the RTL of release 1.0 | `make reset-cases`, `signoff` bench (RTL) |
| Size | 100,000 cells planned by the limits | 84,317 cells, buffers and ties aside | `signoff` size |
| Mutants | 85% of 30, 70% of 20 in control | pass, 29 of 30 and 19 of 20, two survivors; 30 of 30 and 20 of 20 with the bench at the head (`runs/bench_checks.rst`) | `signoff` mutants |
| Coverage | 90% of lines and branches | pass | `signoff` coverage |

The block is one flat level, so its timing in `signoff` is already flat
timing. `signoff` times the SRAM paths on the macro's typical view only, so
those figures are estimates.

### Line rate at each reorder depth

`make depth` runs the bench's workload (seed 1) on the RTL at each depth,
built as sign-off builds the bench (`runs/line_rate_depth.rst`).

| `REORDER_DEPTH` | `pclk` cycles per beat | Beats lost | Beats |
|---|---|---|---|
| 2 (the layout's) | 1.500 | 0 | 6,583 |
| 4 | 1.500 | 0 | 6,583 |
| 8 | 1.500 | 0 | 6,583 |

The figure cannot go below 1.5, since beats arrive one per `lclk` cycle, so
it shows that each depth keeps up with line rate, not its headroom.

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
the reference model tests, the own-check wrapper's tests, the OCC simulation and the flow through global and
detailed placement. That last step fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply,
runs `signoff run --early` on the placed database, and holds the placement
to the floorplan and scan targets with `scripts/check_floorplan.py`. The
checks and the flow run side by side. A clean clone of commit `e2706b4`
took 17 minutes 6 s with an empty `HOME` on 15 cores, while a partial
sign-off run shared the machine; a clean clone of commit `97a1d73` took
19 minutes 1 s while a whole `make signoff` ran beside it on 8 threads, and
one of commit `dc6d94b`, with the longer reset steps in the bench, took
18 minutes 54 s beside the detailed route of run `reset_r1`.

| Command | What it does |
|---|---|
| `make bench` | lock, design description and the nine bench runs |
| `make test` | the same with mutants and coverage |
| `make model-test` | tests of the reference model |
| `make own-check-test` | the own-check wrapper judged on stand-in checks against a pending row |
| `make occ` | two pulses per capture in each OCC |
| `make occ-netlist` | the same two-pulse test on the OCC cells cut from the routed netlist |
| `make latency` | latency from the FIFO read to the port, conflict-free |
| `make depth` | the bench's workload at `REORDER_DEPTH` 2, 4 and 8, cycles per beat and beats lost |
| `make reset-cases` | the bench's four reset cases, each run alone and judged by its step |
| `make xcheck` | four-state check that no control output is unknown after the resets |
| `make model` | the two Murphi models (outside CI) |
| `make -f model/model.mk queueing` | the queueing study, one million beats per configuration |
| `make -f flow/flow.mk flow-place` | synthesis, floorplan and placement into `build/flow` |
| `make -f flow/flow.mk flow-place-repair flow-report-place` | setup repair at placement and the slack report |
| `make signoff` | the whole chain: layout to GDS, hand-off views, the project's own checks, then `signoff run` |
| `make own-checks` | scan shift, four-state reset check, OCC pulses, latency, clock skew and insertion, SLVT share and utilization on the final layout |
| `make views` | GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode into `build/views` |
| `make model-ports` | the hand-off link's clock-to-output, setup and hold read from the views' timing models, one corner to a session |
| `make -f flow/flow.mk flow-final-image` | the layout picture of the final design (`runs/final.png`) |
| `make -f flow/flow.mk flow-cts flow-grt flow-route flow-route-fix flow-eco-swap flow-finish` | each layout stage in turn, a database saved after each |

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

`make signoff` runs the whole chain on 8 threads. Run `clean_r7` took 3 h
22 min 10 s, mostly alone. Runs `release_1_1` (3 h 42 min 40 s) and
`clean_r6` (3 h 27 min 33 s), side by side on the machine's 15 cores, took
12 to 14 minutes to placement, 14 to 16 for the clock trees, 37 to 39 for
global routing with its repair margins, 41 to 42 for detailed routing, 7
for the threshold-voltage swaps, 22 to 23 for the clock-pin ECO, 7 to 22
for the slew ECO and 6 for fill and GDS, then about 25 for the hand-off
views and the project's own checks and 33 for `signoff run`. Alone, run
`clean_r3` took 3 h 10 min 30 s. The project's own checks (`make
own-checks`) cover the targets that `signoff` does not measure
(`scan_shift`, `reset_xcheck`, `occ_pulses`, `latency`, `reset_cases`,
`clock_tree`, `slvt_share`, `utilization`). Each prints a line for each
failure (`FAIL: ...` or `NAME FAIL ...`) and exits 1 on a missed target.
`scripts/own_check.py` runs each one, and a miss passes only while the row
of its key in `signoff/pending` names every failure line as an item in
brackets, written as the check prints it with the worst figure that may
stand. The target fails on a failure that no item names, a figure worse
than its item, an item that no longer fails, a row whose check passes, a
crash or any exit status but 0 and 1. `make own-check-test` runs the
wrapper on stand-in checks.

The flow's stages after placement are these:

- Clock trees (`runs/clock_trees.rst`, design in the specification's Clock
  trees section): the OCC cells stand beside their clock pins and each OCC
  gate takes its pin's net directly, every clock gate is ICGx4 SLVT, each
  request-store slot clock gate is cloned beside its flops until no copy
  drives more than 40 (`PFE_GATE_SINKS`), the tree is built with sink
  clusters of up to 40 flops within 70 um, the register tree's fanout-one
  root buffer is bypassed, leaves wider than 24 um are split and halves
  still wider than 48 um split again, each SRAM clock pin gets a BUFx16f
  halfway between its nearest leaf buffer and the pin, the constraints are
  read again so that the port budgets follow the tree, wide nets above the
  leaves of late branches are split and delay buffers on the latest path
  are taken out (`flow/cts_branches.tcl`), the OCC's own flops are brought
  to the tree's mean, and setup and hold are repaired at the slow and fast
  corners.
- Global route: the scan ports get their port buffers, the slot between
  the candidate queue's corner SRAM and the notch is blocked on the SRAM's
  blocked layers (`runs/reset_r1.rst`), then routing and
  repair on the global-route parasitics with margins of 65 ps of setup, 25%
  of slew and 20% of capacitance, derived from the estimate's error on
  `route_r3` (`runs/estimate_error.rst`).
- Detailed route.
- Route fix (`flow-route-fix`, `runs/eco.rst`): the routed-database ECO
  without repair routes again only the nets that the route stage's last
  markers name, after clearing the guides of every other net. On
  `route_r4` its one net routed clean in 13 minutes.
- Threshold-voltage swaps on the routed database (`flow/eco_swap.tcl`,
  `runs/eco.rst`), within each cell's footprint and with no wire changed:
  cells on paths with less than 3 ps of setup at SS are sped up, cells
  behind a hold miss are slowed, drivers of a slew miss are sped up, and
  on each clock net with a pin over 60 ps at TT, read in a session that
  loads the typical libraries, the tree's dummy loads step to the flavour
  with the least input capacitance. Hold is raised to a margin of 2 ps at
  both corners where a swap reaches it. A swap stays only while setup and
  hold hold.
- Clock-pin ECO (`flow-eco-clock`, `runs/reset_r2.rst`): each clock pin
  still over 60 ps at TT moves to the nearest leaf buffer on its own leaf
  buffer's input net, a buffer of the same level under the same clock gate,
  and only the changed nets are routed.
- Slew ECO (`flow-eco-slew`, `runs/eco.rst`, `runs/reset_r2.rst`): the
  routed-database ECO, repairing slew and capacitance only, first splits the
  loads of each net over the limit with a copy of its driver, each at the
  centre of its half, then buffers what remains and routes only the changed
  nets.
- The clock-pin and slew ECOs each write a verdict, and their database is
  taken on only when setup and hold stay at zero or above (or no lower than
  before), and slew and routing violations are no more than before. Where
  the router of an ECO stops on a pin without access points (DRT-1231),
  the stage lists the pin's net and runs again from its input with that
  net routed too (`runs/eco.rst`, run `eco_access`).
- Fill and GDS.

The routed-database ECO (`make -f flow/flow.mk flow-eco`, `flow/eco.tcl`,
`runs/eco.rst`) extracts the routed wires in a session of its own, repairs
slew, setup and hold at both corners, legalizes the changed cells with the
rest locked, and routes only the changed nets and those beside the route
stage's markers, after clearing the guides of every other net. On
`route_r3` it kept every GDS wire but lost setup and left 329 router
markers; on `route_r4` (run `eco_r4`) its route did not end clean either.
With repair it is therefore not part of `make signoff`; without repair it
is the route fix stage above.

Open items, each with its figure in `signoff/pending`:

- The `pclk` tree misses its targets at SS (key `clock_tree`). In the
  release layout insertion is 431.3 ps against 350 ps and skew 88.9 ps
  against 80 ps; its latest sink is a request-store flip-flop of slot 1
  whose gated subtree spends 46.5 ps on its branch and 97.8 ps on one leaf
  stage. The head's tree (`cts12`, runs `clean_r6` and `clean_r7`) meets
  skew (48.1 ps) and reads 383.4 ps of insertion, where the latest path
  spends 85 ps on unbuffered trunk from the OCC multiplexer to the tree's
  root and 32.8 ps on a builder delay buffer. Tree designs `cts4` to
  `cts13` (`runs/clock_trees.rst`) each missed insertion; release 1.0 read
  378.0 ps on the RTL before the reset fixes.
- Hold at FF is +0.02 ps in the release layout, which keeps no margin for
  a chip's flat timing ('signoff help closing' notes 4 to 6 ps worse hold
  flat). The head's swap stage keeps 2 ps where a swap reaches it (+2.12 ps
  in `clean_r6` and `clean_r7`).
- The bench of release 1.1 leaves two mutants alive (29 of 30, 19 of 20),
  which the bench at the head catches (`runs/bench_checks.rst`). The last
  step of `test=sweep` fails only when both halves of the beat FIFO's D3
  fix are removed: without the `lrst_n` term alone it fails only with
  `lclk` at 3.2 ns or slower, 2.5 times its period, and without the flush
  tail alone in none of 90 runs, because the simulated synchronizers take
  exactly two cycles.
- Design review row P3 (a one-cycle idle `STATUS`) has no test.
- The cell count is almost twice the architecture's estimate of 50,000.
  The grant multiplexers of the crossbar are most of the difference.

## Releases

| Release | Tag | Run | Verdict | Status |
|---|---|---|---|---|
| 1.1 | `release-1.1` on commit `1047227` | `release_1_1` (`runs/release_1_1.rst`) | `SIGNOFF PASS`; `--release`: `SIGNOFF PASS` | current |
| 1.0 | `release-1.0` on commit `5c2b07a`, built from `5d913f2` | `release_1_0` (`runs/release.rst`) | `SIGNOFF OPEN` | superseded, must not be used |

Release 1.1 takes its hand-off views, its layout picture, its timing
models' port figures (`make model-ports`), its OCC netlist test (`make
occ-netlist`) and every figure of `doc/integration.rst` from run
`release_1_1`. `doc/release_notes.rst` lists what changed from release 1.0.
The tag marks the commit of the run itself. The commits after it add the
head's clock tree and hold margin (commit `e41bb8d`), the records of both
runs, the release notes, the bench's newer checks and `runs/signoff.csv`
with the figures of run `clean_r6`, so `make signoff` at the head builds
the `cts12` layout, not the release (run `clean_r7`).

Release 1.0 rests on commit `5d913f2` and run `release_1_0`, one `make
signoff` from a clean checkout. The clone began at commit `97a1d73` and
was moved to `5d913f2` after its GDS was written and before its own
checks, and no file that a layout or view stage reads differs between the
two. It read `SIGNOFF OPEN`: one data pin was 1.1 ps over the 0.32 ns slew
limit at SS, which the slew ECO, added to `make signoff` after that
release, cleared on a copy of its database (run `eco_rel`,
`runs/eco.rst`). Its RTL carries the three reset faults of design review
rows D1, D3 and P6.
