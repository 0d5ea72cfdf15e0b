name,figure,value
hge,bench_burst_cycles_per_sample,8
hge,bench_hit_cycles_per_sample,8
hge,bench_hit_latency_cycles,15
hge,bench_window_end_ns,11525.4
hge,bench_window_start_ns,6291.01
hge,cell_area_um2,15543.7
hge,core_area_um2,36976.7
hge,die_area_um2,38757.1
hge,excepted_endpoints,318
hge,exceptions,16
hge,hold_slack_ns,0.004427
hge,max_delays_ns,10.889
hge,period_ns,0.889
hge,power_mw,66.6143
hge,setup_slack_ns,0.010134
hge,synth_cells,108732
hge,timed_endpoints,71096
hge,wire_length_um,597134
hge_eco,bench_burst_cycles_per_sample,8
hge_eco,bench_hit_cycles_per_sample,8
hge_eco,bench_hit_latency_cycles,15
hge_eco,bench_window_end_ns,11525.4
hge_eco,bench_window_start_ns,6291.01
hge_eco,cell_area_um2,15542.9
hge_eco,core_area_um2,36976.7
hge_eco,die_area_um2,38757.1
hge_eco,excepted_endpoints,318
hge_eco,exceptions,16
hge_eco,hold_slack_ns,0.004212
hge_eco,max_delays_ns,10.889
hge_eco,period_ns,0.889
hge_eco,power_mw,66.6181
hge_eco,setup_slack_ns,0.010134
hge_eco,synth_cells,108377
hge_eco,timed_endpoints,71096
hge_eco,wire_length_um,599509
hge_fast,bench_burst_cycles_per_sample,8
hge_fast,bench_hit_cycles_per_sample,8
hge_fast,bench_hit_latency_cycles,15
hge_fast,bench_window_end_ns,10638
hge_fast,bench_window_start_ns,5927.6
hge_fast,cell_area_um2,15010.1
hge_fast,core_area_um2,36976.7
hge_fast,die_area_um2,38757.1
hge_fast,excepted_endpoints,318
hge_fast,exceptions,16
hge_fast,hold_slack_ns,0.00566
hge_fast,max_delays_ns,10.8
hge_fast,period_ns,0.8
hge_fast,power_mw,68.1488
hge_fast,setup_slack_ns,0.008148
hge_fast,standard_cell_power_mw,42.1472
hge_fast,synth_cells,100532
hge_fast,timed_endpoints,73280
hge_fast,wire_length_um,552154
hge_issued,bench_burst_cycles_per_sample,8
hge_issued,bench_hit_cycles_per_sample,8
hge_issued,bench_hit_latency_cycles,15
hge_issued,bench_window_end_ns,11525.4
hge_issued,bench_window_start_ns,6291.01
hge_issued,cell_area_um2,15587.8
hge_issued,core_area_um2,36976.7
hge_issued,die_area_um2,38757.1
hge_issued,excepted_endpoints,318
hge_issued,exceptions,16
hge_issued,hold_slack_ns,0.005103
hge_issued,max_delays_ns,10.889
hge_issued,period_ns,0.889
hge_issued,power_mw,66.0292
hge_issued,setup_slack_ns,4.7e-05
hge_issued,synth_cells,108938
hge_issued,timed_endpoints,71158
hge_issued,wire_length_um,597089
hge_issued_fast,bench_burst_cycles_per_sample,8
hge_issued_fast,bench_hit_cycles_per_sample,8
hge_issued_fast,bench_hit_latency_cycles,15
hge_issued_fast,bench_window_end_ns,10638
hge_issued_fast,bench_window_start_ns,5927.6
hge_issued_fast,cell_area_um2,15016.7
hge_issued_fast,core_area_um2,36976.7
hge_issued_fast,die_area_um2,38757.1
hge_issued_fast,excepted_endpoints,318
hge_issued_fast,exceptions,16
hge_issued_fast,hold_slack_ns,0.005656
hge_issued_fast,max_delays_ns,10.8
hge_issued_fast,period_ns,0.8
hge_issued_fast,power_mw,68.1696
hge_issued_fast,setup_slack_ns,0.004872
hge_issued_fast,standard_cell_power_mw,42.168
hge_issued_fast,synth_cells,100855
hge_issued_fast,timed_endpoints,73292
hge_issued_fast,wire_length_um,555162
hge_meco,bench_burst_cycles_per_sample,8
hge_meco,bench_hit_cycles_per_sample,8
hge_meco,bench_hit_latency_cycles,15
hge_meco,bench_window_end_ns,10638
hge_meco,bench_window_start_ns,5927.6
hge_meco,cell_area_um2,15010.1
hge_meco,core_area_um2,36976.7
hge_meco,die_area_um2,38757.1
hge_meco,excepted_endpoints,318
hge_meco,exceptions,16
hge_meco,hold_slack_ns,0.005656
hge_meco,max_delays_ns,10.8
hge_meco,period_ns,0.8
hge_meco,power_mw,68.1546
hge_meco,setup_slack_ns,0.002769
hge_meco,standard_cell_power_mw,42.1529
hge_meco,synth_cells,100928
hge_meco,timed_endpoints,73288
hge_meco,wire_length_um,552624
hge_pwr,bench_burst_cycles_per_sample,8
hge_pwr,bench_hit_cycles_per_sample,8
hge_pwr,bench_hit_latency_cycles,15
hge_pwr,bench_window_end_ns,11525.4
hge_pwr,bench_window_start_ns,6291.01
hge_pwr,cell_area_um2,15478.1
hge_pwr,core_area_um2,36976.7
hge_pwr,die_area_um2,38757.1
hge_pwr,excepted_endpoints,318
hge_pwr,exceptions,16
hge_pwr,hold_slack_ns,0.00505
hge_pwr,max_delays_ns,10.889
hge_pwr,period_ns,0.889
hge_pwr,power_mw,64.8691
hge_pwr,setup_slack_ns,0.010085
hge_pwr,standard_cell_leakage_mw,0.094399
hge_pwr,standard_cell_power_mw,40.9361
hge_pwr,synth_cells,108377
hge_pwr,timed_endpoints,71096
hge_pwr,wire_length_um,599261
