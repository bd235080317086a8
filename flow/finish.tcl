# Final layout and its timing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $routed_threads
set ::clock_tree_built 1
open_modes [file join $layout_dir 5_2_eco.odb]

# Check the routed design
global_connect
check_placement -verbose
drt::check_drc -output_file [file join $report_dir final_drc.rpt]
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [file join $report_dir final_power_grid_$net.rpt]
}

# Write the final views before extraction, which drops the router's patches
write_db [file join $layout_dir 6_final.odb]
write_def [file join $layout_dir $top.def]
write_verilog -remove_cells [list $tap_master {*}$filler_masters] [file join $layout_dir $top.v]

# Time the extracted layout in every scene
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules] -for_timing
read_modes_after_tree
report_clock_skew > [file join $report_dir final_skew.rpt]
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout input_pin} -digits 1 \
  > [file join $report_dir final_setup.rpt]
report_checks -path_delay min -sort_by_slack -group_path_count 20 -fields {slew cap fanout input_pin} -digits 1 \
  > [file join $report_dir final_hold.rpt]
report_design_area > [file join $report_dir final_area.rpt]
report_scenes final
