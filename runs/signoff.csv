name,figure,value
spex,bench_antennas,4
spex,bench_bist_cycles,20496
spex,bench_occasion_cycles,1545
spex,bench_power_end_ns,476642
spex,bench_power_start_ns,475897
spex,cell_area_um2,19519.7
spex,core_area_um2,72065.8
spex,die_area_um2,74406.1
spex,excepted_endpoints,632
spex,exceptions,22
spex,hold_slack_ns,0.006578
spex,max_delays_ns,10.8889
spex,period_ns,0.888889
spex,power_mw,115.426
spex,setup_slack_ns,0.013427
spex,synth_cells,109134
spex,timed_endpoints,229775
spex,wire_length_um,696527
