# Probe: the worst paths from some input ports at one corner, on a final
# layout with the parasitics that its views extracted.
#
# PROBE_PORTS   the input ports, separated by spaces
# PROBE_CORNER  slow (default) or fast
# PROBE_CHECK   max (setup, default) or min (hold)
# PROBE_SPEF    the parasitics, views/spex_CORNER.spef by default
# PROBE_THROUGH a pin that each path must pass, if set
# PROBE_LABEL   the report's name: reports/probe_ports_LABEL.txt
#
# One corner alone is loaded, as sign-off loads it, and the functional mode
# is read once the parasitics are in, so that the port budgets count from the
# register nearest the mean clock arrival on the routed wires.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count
set label $::env(PROBE_LABEL)
set ports $::env(PROBE_PORTS)
set corner [expr {[info exists ::env(PROBE_CORNER)] ? $::env(PROBE_CORNER) : "slow"}]
set check [expr {[info exists ::env(PROBE_CHECK)] ? $::env(PROBE_CHECK) : "max"}]
if {$corner ni {slow fast} || $check ni {max min}} {
  error "PROBE_CORNER must be slow or fast and PROBE_CHECK max or min"
}
set spef [expr {[info exists ::env(PROBE_SPEF)] ? $::env(PROBE_SPEF) : [file join $layout_dir views spex_$corner.spef]}]
foreach file [list [file join $layout_dir 6_final.odb] $spef] {
  if {![file exists $file]} {
    error "no $file"
  }
}

foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
read_db [file join $layout_dir 6_final.odb]
read_spef $spef
set ::clock_tree_built 1
read_constraints $func_sdc

set out [open [file join $report_dir probe_ports_$label.txt] w]
puts $out "# Probe of [file join $layout_dir 6_final.odb] with $spef, $corner corner, path delay $check, functional mode"
set through {}
if {[info exists ::env(PROBE_THROUGH)] && $::env(PROBE_THROUGH) ne ""} {
  set through [list -through [get_pins $::env(PROBE_THROUGH)]]
}
foreach port $ports {
  with_output_to_variable text {
    report_checks -from [get_ports $port] {*}$through -path_delay $check -group_path_count 5 -endpoint_path_count 1 \
      -fields {fanout cap slew} -digits 4
  }
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    error "no timed path from $port"
  }
  puts $out "## $port"
  puts $out $text
  puts "$port: [lindex [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} $text] 1]"
}
close $out
