name,figure,value
spex,bench_antennas,4
spex,bench_bist_cycles,20496
spex,bench_occasion_cycles,1545
spex,bench_power_end_ns,476642
spex,bench_power_start_ns,475897
spex,cell_area_um2,19695.5
spex,core_area_um2,72783.4
spex,die_area_um2,75134.8
spex,excepted_endpoints,632
spex,exceptions,20
spex,hold_slack_ns,0.004537
spex,max_delays_ns,10.8889
spex,period_ns,0.888889
spex,power_mw,115.723
spex,setup_slack_ns,0.016884
spex,synth_cells,111133
spex,timed_endpoints,258363
spex,wire_length_um,732345
