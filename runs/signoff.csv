name,figure,value
cac,bench_feedthrough_max_cycles,2
cac,bench_feedthrough_min_cycles,2
cac,bench_latency_excess_cycles,47
cac,bench_pixels_per_cycle,1
cac,cell_area_um2,17387.7
cac,core_area_um2,108913
cac,die_area_um2,110373
cac,excepted_endpoints,3751
cac,exceptions,25
cac,hold_slack_ns,0.007056
cac,max_delays_ns,11.8417
cac,period_ns,0.84175
cac,power_mw,97.5715
cac,setup_slack_ns,0.000537
cac,synth_cells,101095
cac,timed_endpoints,82275
cac,wire_length_um,1.09789e+06
cac_eco,bench_feedthrough_max_cycles,2
cac_eco,bench_feedthrough_min_cycles,2
cac_eco,bench_latency_excess_cycles,47
cac_eco,bench_pixels_per_cycle,1
cac_eco,cell_area_um2,17387.7
cac_eco,core_area_um2,108913
cac_eco,die_area_um2,110373
cac_eco,excepted_endpoints,3752
cac_eco,exceptions,25
cac_eco,hold_slack_ns,0.005687
cac_eco,max_delays_ns,11.8417
cac_eco,period_ns,0.84175
cac_eco,power_mw,97.5757
cac_eco,setup_slack_ns,0.000517
cac_eco,synth_cells,100168
cac_eco,timed_endpoints,82281
cac_eco,wire_length_um,1.09923e+06
