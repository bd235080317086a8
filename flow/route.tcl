# Detailed routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $routed_threads
set ::clock_tree_built 1
open_modes [file join $layout_dir 5_1_grt.odb]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Fill the rows ahead of routing, so that the router sees the filler and decap
# metal and no cell added later can come too close to a wire
filler_placement $filler_masters
global_connect
check_placement -verbose

# Route in detail and check the result
detailed_route -output_drc [file join $report_dir route_drc.rpt] -verbose 1
check_antennas -report_file [file join $report_dir antennas.rpt]

# Save the routed design before extraction, which drops the router's patches
write_db [file join $layout_dir 5_route.odb]
write_def [file join $layout_dir 5_route.def]
