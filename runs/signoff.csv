name,figure,value
pollock_pfe,bench_dropped_beats,0
pollock_pfe,bench_pclk_per_beat,1.5
pollock_pfe,cell_area_um2,14288.7
pollock_pfe,core_area_um2,62824.1
pollock_pfe,die_area_um2,63930.5
pollock_pfe,excepted_endpoints,23350
pollock_pfe,exceptions,31
pollock_pfe,hold_slack_ns,0.002118
pollock_pfe,max_delays_ns,28.6667
pollock_pfe,period_ns,0.853333
pollock_pfe,power_mw,114.102
pollock_pfe,setup_slack_ns,0.004342
pollock_pfe,synth_cells,95678
pollock_pfe,timed_endpoints,80732
pollock_pfe,wire_length_um,990580
