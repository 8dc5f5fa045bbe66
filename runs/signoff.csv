name,figure,value
pme_part,bench_cycles,25252
pme_part,bench_full_end_ns,15343.5
pme_part,bench_full_start_ns,9363.8
pme_part,bench_idle_end_ns,17161.5
pme_part,bench_idle_start_ns,15343.5
pme_part,bench_quarter_end_ns,20913.8
pme_part,bench_quarter_start_ns,17161.5
pme_part,bench_stream_bytes_per_cycle,16
pme_part,cell_area_um2,7025.5
pme_part,core_area_um2,23828.2
pme_part,die_area_um2,24503.7
pme_part,excepted_endpoints,0
pme_part,exceptions,3
pme_part,hold_slack_ns,0.012292
pme_part,period_ns,0.909
pme_part,power_mw,36.8358
pme_part,setup_slack_ns,0.035697
pme_part,synth_cells,37361
pme_part,timed_endpoints,56351
pme_part,wire_length_um,377197
pme_part_1.4,bench_cycles,25252
pme_part_1.4,bench_full_end_ns,15343.5
pme_part_1.4,bench_full_start_ns,9363.8
pme_part_1.4,bench_idle_end_ns,17161.5
pme_part_1.4,bench_idle_start_ns,15343.5
pme_part_1.4,bench_quarter_end_ns,20913.8
pme_part_1.4,bench_quarter_start_ns,17161.5
pme_part_1.4,bench_stream_bytes_per_cycle,16
pme_part_1.4,cell_area_um2,7025.5
pme_part_1.4,core_area_um2,23828.2
pme_part_1.4,die_area_um2,24503.7
pme_part_1.4,excepted_endpoints,0
pme_part_1.4,exceptions,3
pme_part_1.4,hold_slack_ns,0.012292
pme_part_1.4,period_ns,0.909
pme_part_1.4,power_mw,36.8362
pme_part_1.4,setup_slack_ns,0.035532
pme_part_1.4,synth_cells,37381
pme_part_1.4,timed_endpoints,56351
pme_part_1.4,wire_length_um,377303
pme_part_eco,bench_cycles,25252
pme_part_eco,bench_full_end_ns,15343.5
pme_part_eco,bench_full_start_ns,9363.8
pme_part_eco,bench_idle_end_ns,17161.5
pme_part_eco,bench_idle_start_ns,15343.5
pme_part_eco,bench_quarter_end_ns,20913.8
pme_part_eco,bench_quarter_start_ns,17161.5
pme_part_eco,bench_stream_bytes_per_cycle,16
pme_part_eco,cell_area_um2,7025.5
pme_part_eco,core_area_um2,23828.2
pme_part_eco,die_area_um2,24503.7
pme_part_eco,excepted_endpoints,0
pme_part_eco,exceptions,3
pme_part_eco,hold_slack_ns,0.012292
pme_part_eco,period_ns,0.909
pme_part_eco,power_mw,36.8362
pme_part_eco,setup_slack_ns,0.035532
pme_part_eco,synth_cells,37381
pme_part_eco,timed_endpoints,56351
pme_part_eco,wire_length_um,377303
pme_top,bench_cycles,25252
pme_top,bench_full_end_ns,15343.5
pme_top,bench_full_start_ns,9363.8
pme_top,bench_idle_end_ns,17161.5
pme_top,bench_idle_start_ns,15343.5
pme_top,bench_quarter_end_ns,20913.8
pme_top,bench_quarter_start_ns,17161.5
pme_top,bench_stream_bytes_per_cycle,16
pme_top,cell_area_um2,4770.82
pme_top,core_area_um2,169557
pme_top,die_area_um2,171506
pme_top,excepted_endpoints,884
pme_top,exceptions,11
pme_top,hold_slack_ns,0.009055
pme_top,max_delays_ns,15.909
pme_top,period_ns,0.909
pme_top,power_mw,209.149
pme_top,setup_slack_ns,0.038231
pme_top,synth_cells,23212
pme_top,timed_endpoints,33553
pme_top,wire_length_um,1.07684e+06
pme_top_1.4,bench_cycles,25252
pme_top_1.4,bench_full_end_ns,15343.5
pme_top_1.4,bench_full_start_ns,9363.8
pme_top_1.4,bench_idle_end_ns,17161.5
pme_top_1.4,bench_idle_start_ns,15343.5
pme_top_1.4,bench_quarter_end_ns,20913.8
pme_top_1.4,bench_quarter_start_ns,17161.5
pme_top_1.4,bench_stream_bytes_per_cycle,16
pme_top_1.4,cell_area_um2,4776.58
pme_top_1.4,core_area_um2,169557
pme_top_1.4,die_area_um2,171506
pme_top_1.4,excepted_endpoints,1638
pme_top_1.4,exceptions,14
pme_top_1.4,hold_slack_ns,0.009055
pme_top_1.4,max_delays_ns,15.909
pme_top_1.4,period_ns,0.909
pme_top_1.4,power_mw,209.154
pme_top_1.4,setup_slack_ns,0.038231
pme_top_1.4,synth_cells,23215
pme_top_1.4,timed_endpoints,33567
pme_top_1.4,wire_length_um,1.07865e+06
pme_top_eco,bench_cycles,25252
pme_top_eco,bench_full_end_ns,15343.5
pme_top_eco,bench_full_start_ns,9363.8
pme_top_eco,bench_idle_end_ns,17161.5
pme_top_eco,bench_idle_start_ns,15343.5
pme_top_eco,bench_quarter_end_ns,20913.8
pme_top_eco,bench_quarter_start_ns,17161.5
pme_top_eco,bench_stream_bytes_per_cycle,16
pme_top_eco,cell_area_um2,4773.23
pme_top_eco,core_area_um2,169557
pme_top_eco,die_area_um2,171506
pme_top_eco,excepted_endpoints,1062
pme_top_eco,exceptions,13
pme_top_eco,hold_slack_ns,0.009055
pme_top_eco,max_delays_ns,15.909
pme_top_eco,period_ns,0.909
pme_top_eco,power_mw,209.153
pme_top_eco,setup_slack_ns,0.038231
pme_top_eco,synth_cells,23266
pme_top_eco,timed_endpoints,33567
pme_top_eco,wire_length_um,1.07825e+06
