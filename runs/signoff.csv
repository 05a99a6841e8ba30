name,figure,value
cpt,bench_carrier_latency,18
cpt,bench_epoch_cycles,384
cpt,bench_lanes,4
cpt,cell_area_um2,1.76262e+06
cpt,core_area_um2,3.65644e+06
cpt,die_area_um2,4.37282e+06
cpt,excepted_endpoints,12692
cpt,exceptions,22
cpt,hold_slack_ns,0.071017
cpt,lane_cycles_per_dump,1536
cpt,max_delays_ns,67.6368
cpt,period_ns,7.6368
cpt,power_mw,112.405
cpt,setup_slack_ns,1.09608
cpt,synth_cells,90300
cpt,timed_endpoints,69310
cpt,wire_length_um,6.42194e+06
cpt147,bench_carrier_latency,18
cpt147,bench_epoch_cycles,384
cpt147,bench_lanes,4
cpt147,cell_area_um2,1.76262e+06
cpt147,core_area_um2,3.65644e+06
cpt147,die_area_um2,4.37282e+06
cpt147,excepted_endpoints,12692
cpt147,exceptions,22
cpt147,hold_slack_ns,0.071017
cpt147,lane_cycles_per_dump,1536
cpt147,max_delays_ns,66.7883
cpt147,period_ns,6.7883
cpt147,power_mw,124.545
cpt147,setup_slack_ns,0.247582
cpt147,synth_cells,90300
cpt147,timed_endpoints,69310
cpt147,wire_length_um,6.42194e+06
cpt_2_1,bench_carrier_latency,18
cpt_2_1,bench_epoch_cycles,384
cpt_2_1,bench_lanes,4
cpt_2_1,cell_area_um2,1.75126e+06
cpt_2_1,core_area_um2,3.65644e+06
cpt_2_1,die_area_um2,4.37282e+06
cpt_2_1,excepted_endpoints,12702
cpt_2_1,exceptions,22
cpt_2_1,hold_slack_ns,0.060357
cpt_2_1,lane_cycles_per_dump,1536
cpt_2_1,max_delays_ns,67.6368
cpt_2_1,period_ns,7.6368
cpt_2_1,power_mw,112.993
cpt_2_1,setup_slack_ns,0.620086
cpt_2_1,synth_cells,89380
cpt_2_1,timed_endpoints,69320
cpt_2_1,wire_length_um,7.10053e+06
cpt_2_2,bench_carrier_latency,18
cpt_2_2,bench_epoch_cycles,384
cpt_2_2,bench_lanes,4
cpt_2_2,cell_area_um2,1.75126e+06
cpt_2_2,core_area_um2,3.65644e+06
cpt_2_2,die_area_um2,4.37282e+06
cpt_2_2,excepted_endpoints,12702
cpt_2_2,exceptions,22
cpt_2_2,hold_slack_ns,0.060322
cpt_2_2,lane_cycles_per_dump,1536
cpt_2_2,max_delays_ns,67.6368
cpt_2_2,period_ns,7.6368
cpt_2_2,power_mw,112.994
cpt_2_2,setup_slack_ns,0.620086
cpt_2_2,synth_cells,88712
cpt_2_2,timed_endpoints,69320
cpt_2_2,wire_length_um,7.10168e+06
cpt_eco1,bench_carrier_latency,18
cpt_eco1,bench_epoch_cycles,384
cpt_eco1,bench_lanes,4
cpt_eco1,cell_area_um2,1.74598e+06
cpt_eco1,core_area_um2,3.65644e+06
cpt_eco1,die_area_um2,4.37282e+06
cpt_eco1,excepted_endpoints,12698
cpt_eco1,exceptions,22
cpt_eco1,hold_slack_ns,0.122569
cpt_eco1,lane_cycles_per_dump,1536
cpt_eco1,max_delays_ns,67.6368
cpt_eco1,period_ns,7.6368
cpt_eco1,power_mw,124.398
cpt_eco1,setup_slack_ns,0.711699
cpt_eco1,synth_cells,89218
cpt_eco1,timed_endpoints,69240
cpt_eco1,wire_length_um,6.20924e+06
