# Probe: the worst setup and hold paths from given registers or ports in one
# mode, on a saved stage with its extracted wires
#
# PROBE_DB      the database, LAYOUT_DIR/6_final.odb by default
# PROBE_MODE    the mode: func, bist, scan_shift or scan_capture
# PROBE_FROM_CELLS  a pattern of register instances to start from, or
# PROBE_FROM_PORTS  a pattern of ports to start from
#
# Writes the worst setup path at SS and the worst hold path at FF from the
# start points in the mode, in full with the clock trees. The probe times
# with the flow's own parasitics and settings, not with sign-off's.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count
set db [expr {[info exists ::env(PROBE_DB)] ? $::env(PROBE_DB) : [file join $layout_dir 6_final.odb]}]
if {![file exists $db]} {
  error "no $db"
}
if {![info exists ::env(PROBE_MODE)] || $::env(PROBE_MODE) ni $modes} {
  error "PROBE_MODE must be one of $modes"
}
set mode $::env(PROBE_MODE)
set ::clock_tree_built 1
open_modes $db
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules] -for_timing
read_modes_after_tree
set_mode $mode

if {[info exists ::env(PROBE_FROM_CELLS)] && $::env(PROBE_FROM_CELLS) ne ""} {
  set starts [get_cells -quiet $::env(PROBE_FROM_CELLS)]
} elseif {[info exists ::env(PROBE_FROM_PORTS)] && $::env(PROBE_FROM_PORTS) ne ""} {
  set starts [get_ports -quiet $::env(PROBE_FROM_PORTS)]
} else {
  error "give PROBE_FROM_CELLS or PROBE_FROM_PORTS"
}
if {![llength $starts]} {
  error "no start point matches"
}
puts "Probe: [llength $starts] start points in mode $mode"
set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]
report_checks -from $starts -path_delay max -scenes ${prefix}slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -from $starts -path_delay min -scenes ${prefix}fast -format full_clock_expanded -fields {slew cap fanout} -digits 1
