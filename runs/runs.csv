run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth_w4,synthesis,,,,,,26197,"107119 cells at REORDER_DEPTH 4, 12143 flops"
synth_w3,synthesis,,,,,,25496,"102085 cells at REORDER_DEPTH 3"
synth_w2,synthesis,,,,,,24684,"95538 cells at REORDER_DEPTH 2, chosen"
place_d2,detailed placement,-65.0,-1297.5,38.3,5.74% tiles,0,26154,"depth 2 at c845cec, pclk setup at SS, ideal clocks, before timing repair"
place_d2_repair,placement repair,-2.8,-4.3,38.3,5.74% tiles,0,26157,"3_6 setup repair: 36 resizes (32 Vt), 6 buffers removed, 33 hold buffers"
place_d2_notd,detailed placement,-533.4,-383181.8,,,0,,"GPL_TIMING_DRIVEN=0: global placement 99 s against 318 s, stopped in repair"
place_d2_nort,detailed placement,-60.3,-452.0,37.9,not estimated,0,,"GPL_ROUTABILITY_DRIVEN=0: global placement 246 s, no congestion control, not adopted"
ci_d2,global and detailed placement,-65.0,,,,0,26154,"make ci-place from empty: 16 min 43 s, early sign-off PARTIAL with 5 passed"
place_r2,detailed placement,-74.1,-2529.4,39.4,5.27% tiles,0,26149,"RTL 2489572 (reset left out of the read-data load), before timing repair"
place_r2_repair,placement repair,+2.1,0.0,39.4,5.27% tiles,0,26150,"15 resizes (14 Vt), 2 buffers, 13 hold buffers"
cts_r2,clock tree and repair,-0.6,-0.6,9.7,,0,,"3_place of 2489572: pclk insertion 663.5 ps and skew 104.8 ps at SS, 5916 hold buffers, 620 s"
grt_r2,global route and repair,-4.8,-4.8,9.7,0,,27074,"no overflow with 0.45 M2, 0.35 M3, 0.10 above; RSZ-0062 on the pclk OCC gate enable, 895 s"
cts_r2_occ,clock tree and repair,+0.1,0.0,9.5,,0,27008,"OCC gates ICGx4 SLVT and locked beside the pins: pclk insertion 522.0 ps and skew 116.8 ps at SS, 5629 hold buffers, 534 s"
grt_r2_occ,global route and repair,+0.4,0.0,,0,,,"stopped with DPL-0033 after repair: a resized inverter of the locked lclk OCC overlapped its flop, 814 s"
route_r1,detailed route and GDS,-3776,,-3.3,0,0,,"whole sign-off FAIL: rtl, slack, clocks, electrical, sdc; DRC, LVS, IR 1.7% pass; worst setup from scan_in ports, 5620 s to GDS"
place_r3,detailed placement,,,,,0,26823,"RTL bb541be (one named register per event counter), 48.1% starting utilization over the L, about 35 minutes with synthesis"
cts_r3a,clock tree and repair,+2.9,0.0,9.6,,0,,"every clock gate ICGx4 SLVT, BUFx12 beside each SRAM pin: lclk skew 40.1 ps, pclk skew 94.7 ps and mean 416.2 ps at SS on placement estimates"
cts_r3b,clock tree and repair,+3.2,0.0,9.6,,0,,"as cts_r3a with clusters of up to 40 sinks within 70 um: lclk skew 22.8 ps, pclk skew 89.4 ps, mean 403.3 ps"
cts_r3c,clock tree and repair,+0.8,0.0,9.4,,0,,"as cts_r3b with a BUFx16f beside the nearest leaf for each SRAM: pclk skew 92.5 ps, mean 403.0 ps; taken on"
grt_r3,global route and repair,+42.9,0.0,9.9,0,,,"17 scan ports buffered, no overflow, 1005 s"
eco_r3,routed-database ECO,-84.3,,7.1,,0,,"repair reached 0.0 ps setup and 0 slew pins on the routed parasitics; the full reroute ended at -84.3 ps and 21 slew pins, and the GDS lost 13 M2 wires (lvs); left out of the chain"
route_r3,detailed route and GDS,-56.5,-1127,-1.9,0,0,13979,"whole sign-off OPEN, 25 passed; open: slack, clocks (slew 122.5 ps at TT, 644 pins), electrical (66 slew pins); rtl, sdc, crossings, port buffers now pass; pclk insertion 420.4 ps at SS; detailed route 2747 s"
cts4,clock tree and repair,,,,,,,"clusters of 30 within 45 um, raw buffers ahead of the OCC gates removed, trunk repeater beside the multiplexer: pclk mean 362.4 ps derated at SS on placement estimates; stopped during repair"
cts5,clock tree and repair,+2.8,,9.5,,,,"as cts4 with the fanout-one root buffer bypassed and SRAM buffers one level up: pclk 294.5 to 419.5 ps derated, slot subtrees and SRAMs spread; 5128 hold buffers"
cts6,clock tree and repair,,,,,,,"clusters of 40 within 70 um, 122 wide leaves split, SRAM buffers at the leaf level: pclk 327.3 to 408.0 ps derated; unbuffered 90 um trunk took 72 ps; 5068 hold buffers"
cts7,clock tree and repair,+0.2,,-9.6,,,,"as cts6 with the trunk repeater kept in place: pclk 335.0 to 415.3 ps derated, lclk 271.9 to 299.6 ps; 4863 hold buffers, fast hold left at -9.6 ps for global route"
grt7,global route and repair,+65.0,0.0,9.6,0,,26902,"repair margins 65 ps setup, 25% slew, 20% capacitance: 144 slew buffers, 1252 hold buffers, 1134 s of repair; no overflow"
route_r4,detailed route and GDS,+0.2,0.0,-3.4,0,1,14058,"cts7 and grt7 routed in 2979 s with one M6 marker at the notch edge; whole sign-off 24 passed, open: slack (hold), clocks (60.017 ps on 1 pin), electrical (9 slew pins), routing (1 marker); pclk insertion 372.3 ps at SS"
r4swap,threshold-voltage swaps,+0.2,0.0,+0.4,,,,"flow/eco_swap.tcl on route_r4: 7 cells slower for hold, 1 driver faster for slew, no wire changed; extracted after: setup +0.2 ps, fast hold +0.4 ps, 0 slew pins"
route_r4s,fill and GDS after the swaps,+0.2,0.0,+0.5,0,1,14058,"whole sign-off 24 passed; slack and electrical pass once the closed rows left pending; open: clocks (60.017 ps on 1 pin at TT), routing (1 marker); pclk insertion 372.3 ps at SS"
swap5,threshold-voltage swaps,+0.2,0.0,+0.4,,,,"flow/eco_swap.tcl with the clock-pin slew step at TT on route_r4: as r4swap, then clkload19 from SLVT to RVT took the worst clock pin at TT from 60.017 to 59.824 ps"
swap6,threshold-voltage swaps,+5.9,0.0,+0.4,,,,"as swap5 with a 3 ps setup margin at SS: one cell sped up, setup +0.2 to +5.9 ps"
fix4,route fix and swaps,+5.9,0.0,+0.5,0,0,14058,"route_r4 with the marker's one net routed again (13 min, 0 violations), then the committed swap stage, fill and GDS; signoff --only slack,electrical,clocks,routing,lvs: every measured item passes, FAIL only on two stale pending rows; clock-pin slew 59.824 ps at TT"
release_1_0,whole make signoff from a clean checkout,+7.1,0.0,+0.2,0,0,14065,"8 threads, 3 h 18 min, commit 97a1d73 moved to 5d913f2 before the own checks; SIGNOFF OPEN, 27 passed, open: electrical (1 pin at 321.1 ps at SS); 5313 hold buffers at the tree, route fix 2 nets, 36 swaps; clock-pin slew 58.839 ps at TT; pclk insertion 378.0 ps at SS (own check open)"
eco_rel,slew ECO on the release database,+7.1,0.0,+0.1,0,0,14066,"flow/eco.tcl with PFE_ECO_REPAIR=design on release_1_0's routed database: 1 buffer, 2 nets routed in 8.6 min with 0 violations; fill, GDS and whole sign-off: every measured item passes, data slew worst 317.1 ps at SS, hold +0.14 ps at FF"
eco_rel2,slew ECO with nothing to repair,+7.1,0.0,+0.0,,,,"the same stage on eco_rel's result: 0 nets touched, no routing"
reset_r1,whole make signoff from a clean checkout (to the swap stage),-3.9,-5.3,-3.5,0,86,,"8 threads, commit d999384 (reset fixes) moved to dc6d94b during routing; pclk 347.0 to 436.8 ps at SS on placement estimates, 5893 hold buffers at the tree; +34.8 ps at global route (FIFO read path); detailed route 126 min with 3 markers beside g_ram[1], route fix 5 nets and 86 markers; setup and hold are the swap stage's extracted figures before it; the swap stage aborted in OpenSTA after one setup swap (path ends read after the graph update, since fixed); sign-off not reached"
cts8,clock tree,,,,,,,"on the placed database of reset_r1, every leaf split until it spans 24 um or less: 559 splits, pclk 346.2 to 463.4 ps at SS on placement estimates against 347.0 to 436.8 ps with one split; stopped before repair, not kept"
swaptest,threshold-voltage swaps,+5.6,,-0.7,,86,,"the fixed flow/eco_swap.tcl on reset_r1's route fix database: 6 swaps for setup, 7 for hold, 4 for clock slew; 56 of 10868 clock pins over 60 ps at TT, worst 133.4 ps; 36 slew pins over"
rescue,route fix of a window,,,,,3,,"reset_r1's filled database with every net whose guides touch (175,129)-(185.5,138.5) um routed again (259 nets): 631 violations after the first pass, 2 at iteration 45, 3 at iteration 60 of 64 when recorded, all on spacing to g_ram[1]'s edge at x = 182.4 um near the notch corner"
cts9,clock tree,-0.4,,-2.0,,,,"on the placed database of reset_r1, halves over 48 um split again (121) and SRAM buffers halfway to their pins: pclk 346.9 to 429.5 ps at SS on placement estimates (reset_r1 347.0 to 436.8), clock pins at TT on placement estimates 0 over 50 ps, worst 49.1 ps (reset_r1 49 and 90.6 ps); 5882 hold buffers; kept"
reset_r2,whole make signoff from a clean checkout,-15.0,-15.0,+0.02,0,0,14244,"8 threads, commit 84d210d (corner slot blocked before global route, second leaf split, SRAM clock buffers halfway) moved to 074c134 during detailed routing; pclk +60.4 ps at global route; detailed route 39 min ending with 0 violations; swaps took setup to +5.8 ps and hold to 0.0 ps; the slew ECO's long-wire buffer then made setup -15.0 ps and left 12 pins over 0.32 ns at SS; SIGNOFF FAIL (crossings entry, stale routing row, slack, electrical, record), clocks open on 1 pin at 77.9 ps; own clock check pclk at SS 342.4 to 431.3 ps"
reset_r2b,second pass of reset_r2 from its swap stage,+5.7,0.0,+0.02,0,0,14244,"a copy of reset_r2's clone and build/flow at 4837989 to 5785d77: swaps as before; clock-pin ECO moved 1 pin (77.9 ps at TT) to a leaf 2.5 um away, kept; slew ECO split the one 47-load net over the limit, 0 slew violations, kept; signoff run -j 8 --record by hand in place of the chain's last command: SIGNOFF PASS, 27 passed; own checks pass but clock_tree (pclk at SS 342.4 to 431.3 ps, skew 88.9 ps), which is pending"
cts10,clock tree,-0.5,,+7.6,,,,"on the placed database of reset_r1, nets above the leaves with 8 loads or more over 100 um split (22) and the delay buffer ahead of the latest sink's path taken out where the sinks below it stay after the earliest (1): pclk 345.2 to 402.0 ps at SS on placement estimates (cts9 346.9 to 429.5); 5311 hold buffers (5882); routed in clean_r4"
clean_r3,whole make signoff from a clean checkout,+5.7,0.0,+0.02,0,0,14244,"8 threads, commit 0ee9118, empty HOME, 190 min 30 s, clone unchanged; every figure equals reset_r2b's; SIGNOFF PASS, 28 passed (record included); own checks pass but clock_tree (pclk at SS 342.4 to 431.3 ps, skew 88.9 ps), which is pending"
clean_r4,whole make signoff from a clean checkout,+3.1,,-1.1,0,0,,"8 threads, commit 1a60e62 (cts10 tree), beside clean_r3; global route pclk +54.0 ps, 501 hold buffers; detailed route 37 min, 0 violations; after swaps 15 slew pins and 2 clock pins over 60 ps at TT; own clock check on the swapped database pclk at SS 323.3 to 406.7 ps (skew 83.4 ps); stopped in the clock-pin ECO's detailed route on DRT-1231; tree change taken out again"
cts11,clock tree,-0.1,,+7.4,,,,"on the placed database of reset_r1, the cts10 split kept to late branches (latest sink 15 ps after the mean, and earliest 20 ps after the tree's earliest or latest within 15 ps of the tree's latest): 17 nets split, 5 kept, slot 1 delay buffer removed; pclk 346.9 to 405.8 ps at SS on placement estimates; 5425 hold buffers; global route no overflow, pclk +58.4 ps, 555 hold buffers; detailed route 28 min on 12 threads, 0 violations; own clock check on the routed database pclk at SS 340.7 to 405.0 ps (skew 64.2 ps), lclk 40.8 ps; procedures in flow/cts_branches.tcl, not read by the flow"
cts12,clock tree,-0.4,,+9.4,,,,"on the placed database of reset_r1 with the cts11 tree, each slot clock gate cloned beside its flops until no copy drives more than 40 (120 copies): pclk 360.6 to 406.4 ps at SS on placement estimates (cts11 346.9 to 405.8); latest sink the SRAM of bank 11 on the register tree; 52 leaves split; 5355 hold buffers (5425)"
cts13,clock tree,-0.2,,-4.4,,,,"as cts12 with at most 20 flops a copy (192 copies): pclk 360.2 to 406.0 ps at SS on placement estimates; 5412 hold buffers; hold -4.4 ps at FF after repair; not routed"
eco_access,clock-pin ECO on clean_r4's swapped database,+3.1,,-1.1,,0,,"8 threads; first try stopped on DRT-1231 at the SE pin of a request flop and listed its net, second try routed it with the 2 changed nets, 0 violations, 36 min for both; 1 of 10868 clock pins over 60 ps at TT (2 before), kept"
cts11_eco,ECO stages on cts11's routed database,+4.3,,+1.3,0,0,,"route fix, swaps with the 2 ps hold margin, clock-pin and slew ECOs from a scratch copy of the flow, 7 threads; swaps: 6 for setup, 17 for hold, hold -6.2 to +1.4 ps at FF; clock-pin ECO moved 7 pins (worst 102.1 ps at TT), 6 nets routed with 0 violations, 0 pins over 60 ps, worst 57.503 ps, kept; slew ECO 2 cells, 6 nets, 0 violations, 21 slew pins to 0, kept; own clock check pclk at SS 340.7 to 405.0 ps (skew 64.3 ps), TT 56.1 ps, FF 52.8 ps"
release_1_1,whole make signoff from a clean checkout,+5.7,0.0,+0.02,0,0,14244,"8 threads, commit 1047227 (the flow of clean_r3 with the DRT-1231 recovery and the new bench checks), empty HOME, 222 min 40 s beside clean_r6; every figure equals clean_r3's; SIGNOFF PASS, 28 passed (record included); mutants 29 of 30 and 19 of 20; own checks pass but clock_tree (pclk at SS 342.4 to 431.3 ps, skew 88.9 ps), which is pending; release 1.1"
clean_r6,whole make signoff from a clean checkout,+4.3,0.0,+2.12,0,0,14289,"8 threads, commit e41bb8d (cts12 tree, 2 ps hold margin in the swaps), empty HOME, 207 min 33 s beside release_1_1; clock-pin ECO moved the latest sink to a nearer leaf; SIGNOFF FAIL, 27 passed, record failed on excepted_endpoints 23350 against 23110; own clock check pclk at SS 335.3 to 383.4 ps (skew 48.1 ps), TT 41.2 ps, FF 38.7 ps; power 114.1 mW; then --record on its build"
clean_r7,whole make signoff from a clean checkout,+4.3,0.0,+2.12,0,0,14289,"8 threads, commit 2496ac8 (the flow of clean_r6), empty HOME, 202 min 10 s; SIGNOFF PASS with 28 checks and record; every figure of runs/signoff.csv and of the clock check equals clean_r6; own checks pass but clock_tree (pclk at SS 335.3 to 383.4 ps)"
