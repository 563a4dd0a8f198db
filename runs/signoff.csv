name,figure,value
sdd_lane,bench_line_cycles,1150
sdd_lane,bench_record_latency_max,8192
sdd_lane,bench_record_latency_min,8192
sdd_lane,bench_stall_cycles,0
sdd_lane,bench_tile_cycles,405
sdd_lane,cell_area_um2,811425
sdd_lane,core_area_um2,2.05021e+06
sdd_lane,die_area_um2,2.07336e+06
sdd_lane,excepted_endpoints,128
sdd_lane,exceptions,12
sdd_lane,hold_slack_ns,0.052539
sdd_lane,period_ns,8.695
sdd_lane,power_mw,29.9439
sdd_lane,setup_slack_ns,0.078669
sdd_lane,synth_cells,43539
sdd_lane,timed_endpoints,57052
sdd_lane,wire_length_um,2.726e+06
sdd_top,bench_line_cycles,1150
sdd_top,bench_record_latency_max,8192
sdd_top,bench_record_latency_min,8192
sdd_top,bench_stall_cycles,0
sdd_top,bench_tile_cycles,405
sdd_top,cell_area_um2,695075
sdd_top,core_area_um2,1.10568e+07
sdd_top,die_area_um2,1.11171e+07
sdd_top,excepted_endpoints,780
sdd_top,exceptions,18
sdd_top,hold_slack_ns,0.054349
sdd_top,max_delays_ns,33.695
sdd_top,period_ns,8.695
sdd_top,power_mw,131.157
sdd_top,setup_slack_ns,0.200511
sdd_top,synth_cells,20129
sdd_top,timed_endpoints,68670
sdd_top,wire_length_um,2.53689e+06
