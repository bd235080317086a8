name,figure,value
spex,bench_antennas,4
spex,bench_bist_cycles,20496
spex,bench_occasion_cycles,1545
spex,bench_power_end_ns,476642
spex,bench_power_start_ns,475897
spex,cell_area_um2,20061.5
spex,core_area_um2,72783.4
spex,die_area_um2,75134.8
spex,excepted_endpoints,632
spex,exceptions,22
spex,hold_slack_ns,0.006609
spex,max_delays_ns,10.8889
spex,period_ns,0.888889
spex,power_mw,114.671
spex,setup_slack_ns,0.011671
spex,synth_cells,109841
spex,timed_endpoints,230583
spex,wire_length_um,723055
