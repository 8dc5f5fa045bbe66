name,figure,value
pme_part,bench_cycles,25252
pme_part,bench_full_end_ns,15343.5
pme_part,bench_full_start_ns,9363.8
pme_part,bench_idle_end_ns,17161.5
pme_part,bench_idle_start_ns,15343.5
pme_part,bench_quarter_end_ns,20913.8
pme_part,bench_quarter_start_ns,17161.5
pme_part,bench_stream_bytes_per_cycle,16
pme_part,cell_area_um2,7110.81
pme_part,core_area_um2,23828.2
pme_part,die_area_um2,24503.7
pme_part,excepted_endpoints,0
pme_part,exceptions,3
pme_part,hold_slack_ns,0.007502
pme_part,period_ns,0.909
pme_part,power_mw,36.9635
pme_part,setup_slack_ns,0.021585
pme_part,synth_cells,37458
pme_part,timed_endpoints,56360
pme_part,wire_length_um,395205
