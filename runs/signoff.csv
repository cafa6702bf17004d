name,figure,value
cac,bench_feedthrough_max_cycles,2
cac,bench_feedthrough_min_cycles,2
cac,bench_latency_excess_cycles,47
cac,bench_pixels_per_cycle,1
cac,cell_area_um2,16777.4
cac,core_area_um2,108913
cac,die_area_um2,110373
cac,excepted_endpoints,3751
cac,exceptions,25
cac,hold_slack_ns,0.00303
cac,max_delays_ns,11.8417
cac,period_ns,0.84175
cac,power_mw,94.4945
cac,setup_slack_ns,0.003125
cac,synth_cells,101095
cac,timed_endpoints,82275
cac,wire_length_um,1.08485e+06
