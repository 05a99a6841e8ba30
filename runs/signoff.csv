name,figure,value
cpt,bench_carrier_latency,18
cpt,bench_epoch_cycles,384
cpt,bench_lanes,4
cpt,cell_area_um2,1.71048e+06
cpt,core_area_um2,3.65644e+06
cpt,die_area_um2,4.37282e+06
cpt,excepted_endpoints,12698
cpt,exceptions,22
cpt,hold_slack_ns,0.034099
cpt,lane_cycles_per_dump,1536
cpt,max_delays_ns,67.6368
cpt,period_ns,7.6368
cpt,power_mw,124.201
cpt,setup_slack_ns,0.711641
cpt,synth_cells,89263
cpt,timed_endpoints,69240
cpt,wire_length_um,6.1743e+06
