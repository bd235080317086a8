name,figure,value
spex,bench_bist_cycles,20496
spex,bench_occasion_cycles,1551
spex,bench_power_end_ns,240396
spex,bench_power_start_ns,239652
spex,cell_area_um2,17893.8
spex,core_area_um2,56043.2
spex,die_area_um2,58109.1
spex,excepted_endpoints,616
spex,exceptions,22
spex,hold_slack_ns,0.008268
spex,max_delays_ns,10.8889
spex,period_ns,0.888889
spex,power_mw,96.9109
spex,setup_slack_ns,0.019783
spex,synth_cells,98583
spex,timed_endpoints,200737
spex,wire_length_um,636567
