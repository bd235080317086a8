# Probe: input hold of one port as the views' session times it
#
# PROBE_PORT    the input port, eg_tready by default
#
# Loads the fast corner alone with the views' parasitics and the functional
# mode without the chip's driving cells, as flow/views.tcl does before it
# writes the timing model, and reports the port's worst hold paths with 0 and
# 20 ps of transition on the pin. For the worst path it prints the capture
# clock, hold time and pin-to-register delay, whose sum is the hold
# constraint that a model counted from the clock pin would carry.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count
set port [expr {[info exists ::env(PROBE_PORT)] ? $::env(PROBE_PORT) : "eg_tready"}]
set spef [file join $layout_dir views spex_fast.spef]
foreach file [list [file join $layout_dir 6_final.odb] $spef] {
  if {![file exists $file]} {
    error "no $file"
  }
}

foreach lib $fast_libs {
  read_liberty $lib
}
read_db [file join $layout_dir 6_final.odb]
source $rc_script
read_spef $spef

# Read the functional mode without driving cells, as the views do
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_of_chip
proc set_driving_cell {args} {}
read_sdc $func_sdc
rename set_driving_cell {}
rename set_driving_cell_of_chip set_driving_cell

set out [open [file join $report_dir probe_port_hold_$port.txt] w]
puts $out "# Probe of [file join $layout_dir 6_final.odb] with $spef, fast corner, functional mode without driving cells"
foreach transition {0 20} {
  set_input_transition $transition [get_ports $port]
  with_output_to_variable text {
    report_checks -from [get_ports $port] -path_delay min -group_path_count 1 -endpoint_path_count 1 \
      -format full_clock_expanded -digits 3
  }
  puts $out "## $port, $transition ps transition"
  puts $out $text

  # Split the worst path into its terms
  set clock_pins [regexp -all -inline -line {^\s+-?[0-9.]+\s+([0-9.]+)\s+[v^] \S+/CLK } $text]
  if {[llength $clock_pins] != 4} {
    error "no reference and capture clock pins in the path from $port"
  }
  set reference_clock [lindex $clock_pins 1]
  set capture_clock [lindex $clock_pins 3]
  foreach {name pattern} {
    hold {^\s+(-?[0-9.]+)\s+[0-9.]+\s+library hold time}
    arrival {^\s+([0-9.]+)\s+data arrival time}
    slack {^\s+(-?[0-9.]+)\s+slack}
  } {
    if {![regexp -line $pattern $text -> $name]} {
      error "no $name in the path from $port"
    }
  }
  set endpoint [lindex [regexp -inline -line {^Endpoint: (\S+)} $text] 1]
  set pin_delay [expr {$arrival - $reference_clock}]
  set line [format "%s, %d ps: end %s, capture clock %.3f, hold %.3f, pin to D %.3f, clock plus hold less delay %.3f, slack %.3f" \
    $port $transition $endpoint $capture_clock $hold $pin_delay [expr {$capture_clock + $hold - $pin_delay}] $slack]
  puts $out $line
  puts $line
}
close $out
