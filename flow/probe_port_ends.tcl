# Probe: the registers that one input port reaches, and the paths behind them
#
# PROBE_PORT    the input port, eg_tready by default
# PROBE_CORNER  slow (default) or fast
# PROBE_SPEF    the parasitics, views/spex_CORNER.spef by default
#
# At the slow corner, writes each end's setup slack from the port and the
# worst setup slack of the paths that its register launches, then the worst
# paths of the block that do not start at the port. At the fast corner,
# writes each end's hold slack from the port and from all its fan-in. The
# clock of an end can be delayed by no more than these allow.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count
set port [expr {[info exists ::env(PROBE_PORT)] ? $::env(PROBE_PORT) : "eg_tready"}]
set corner [expr {[info exists ::env(PROBE_CORNER)] ? $::env(PROBE_CORNER) : "slow"}]
if {$corner ni {slow fast}} {
  error "PROBE_CORNER must be slow or fast"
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

# Take the worst slack of the first path found, or none
proc first_slack {paths} {
  if {![llength $paths]} {
    return none
  }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 100000]
if {![llength $ends]} {
  error "no timed path from $port"
}
set out [open [file join $report_dir probe_port_ends_${port}_$corner.txt] w]
puts $out "# Probe of [file join $layout_dir 6_final.odb] with $spef, $corner corner, functional mode, ends of $port"
if {$corner eq "slow"} {
  puts $out "# end setup_from_port_ps worst_setup_launched_ps"
} else {
  puts $out "# end hold_from_port_ps worst_hold_in_ps"
}
foreach path $ends {
  set pin [get_property $path endpoint]
  set clock_pins [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction == input && is_register_clock"]
  if {$corner eq "slow"} {
    set launched [expr {[llength $clock_pins] ? [first_slack [find_timing_paths -from $clock_pins -path_delay max]] : "none"}]
    puts $out [format "%s %.2f %s" [get_full_name $pin] [get_property $path slack] $launched]
  } else {
    set from_port [first_slack [find_timing_paths -from [get_ports $port] -to $pin -path_delay min]]
    puts $out [format "%s %s %.2f" [get_full_name $pin] $from_port [get_property $pin slack_min]]
  }
}
puts "$port: [llength $ends] ends at the $corner corner"

# Write the worst paths that start elsewhere, which bound any gain at the port
if {$corner eq "slow"} {
  puts $out "# worst setup paths not from $port: slack_ps start end"
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    if {[get_full_name [get_property $path startpoint]] eq $port} {
      continue
    }
    puts $out [format "%.2f %s %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    if {[incr count] == 10} {
      break
    }
  }
}
close $out
