# Global routing and timing repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $routed_threads
set ::clock_tree_built 1
open_modes [file join $layout_dir 4_cts.odb]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route, stopping on any overflow
global_route -congestion_report_file [file join $report_dir congestion.rpt] -verbose
estimate_parasitics -global_routing
read_modes_after_tree
report_scenes global_route_before_repair

# Repair on the routes, then legalize and route the moved cells again. Hold
# repair pads only the ends under the margin. By default it also keeps slack
# in hand at ends that meet it, which took about 4,000 buffers, most on scan
# shift paths, for 131 failing ends.
repair_design
repair_timing -setup
repair_hold -hold_margin $hold_margin -hold_missed_only
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_repaired.rpt]
estimate_parasitics -global_routing

# Pad what the repair leaves of hold, and route the pads
global_route -start_incremental
pad_hold_misses
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_padded.rpt]
check_placement -verbose

# Report the routed estimate
estimate_parasitics -global_routing
report_clock_skew > [file join $report_dir global_route_skew.rpt]
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout input_pin} -digits 1 \
  > [file join $report_dir global_route_setup.rpt]
report_checks -path_delay min -sort_by_slack -group_path_count 20 -fields {slew cap fanout input_pin} -digits 1 \
  > [file join $report_dir global_route_hold.rpt]
report_design_area > [file join $report_dir global_route_area.rpt]
report_scenes global_route

write_db [file join $layout_dir 5_1_grt.odb]
write_def [file join $layout_dir 5_1_grt.def]
