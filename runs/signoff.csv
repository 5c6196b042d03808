name,figure,value
cpr_lane,bench_cycles,2200
cpr_lane,bench_symbols_per_cycle,32
cpr_lane,cell_area_um2,5878.35
cpr_lane,core_area_um2,9256.55
cpr_lane,die_area_um2,10161.7
cpr_lane,excepted_endpoints,0
cpr_lane,exceptions,1
cpr_lane,hold_slack_ns,0.010136
cpr_lane,period_ns,0.88889
cpr_lane,power_mw,32.1292
cpr_lane,setup_slack_ns,0.015306
cpr_lane,synth_cells,40280
cpr_lane,timed_endpoints,21996
cpr_lane,wire_length_um,156640
cpr_top,bench_cycles,2200
cpr_top,bench_symbols_per_cycle,32
cpr_top,cell_area_um2,5316.32
cpr_top,core_area_um2,206467
cpr_top,die_area_um2,208555
cpr_top,excepted_endpoints,242
cpr_top,exceptions,7
cpr_top,hold_slack_ns,0.005259
cpr_top,max_delays_ns,0.88889
cpr_top,period_ns,0.88889
cpr_top,power_mw,408.558
cpr_top,setup_slack_ns,0.010134
cpr_top,synth_cells,28521
cpr_top,timed_endpoints,39448
cpr_top,wire_length_um,794129
