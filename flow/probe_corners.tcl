# Probe: how the corners loaded in one session, and the order of parasitics
# and constraints, move the flow's timing of a routed layout.
#
# PROBE_CORNERS     the corners loaded: "slow fast" (as every flow stage does), "slow" or "fast"
# PROBE_PARASITICS  "extract": extraction handed to the timer after the constraints are read, as the
#                   ECO and final stages do; "spef_first": the extracted SPEF read before the
#                   constraints, as sign-off does
# PROBE_DB          the database, 6_final.odb by default
# PROBE_LABEL       the report's name: reports/probe_corners_LABEL.txt
#
# It prints, for core_clk, test_clk and reg_clk, the reference register that
# the constraints chose for the port budgets, its clock arrival at each corner
# against the mean of the tree's registers, and then the worst hold and setup
# ends of every scene and the paths into eg_tready's registers.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count
set corners $::env(PROBE_CORNERS)
set parasitics $::env(PROBE_PARASITICS)
set db [expr {[info exists ::env(PROBE_DB)] ? $::env(PROBE_DB) : [file join $layout_dir 6_final.odb]}]
set label $::env(PROBE_LABEL)
if {$parasitics ni {extract spef_first}} {
  error "PROBE_PARASITICS must be extract or spef_first, not $parasitics"
}
foreach corner $corners {
  if {$corner ni {slow fast}} {
    error "PROBE_CORNERS names slow and fast only, not $corner"
  }
}
set out [open [file join $report_dir probe_corners_$label.txt] w]
proc say {text} {
  global out
  puts $text
  puts $out $text
}
say "Probe of $db: corners {$corners}, parasitics $parasitics"

define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $db
set_dont_use $dont_use_cells
foreach mode $modes {
  set_mode $mode
  if {$mode ne "func"} {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs]
    }
  }
}
source $rc_script
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $clock_wire_layer

set spef [file join $layout_dir probe_corners_$label.spef]
if {$parasitics eq "spef_first"} {
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef
  read_spef $spef
}
# Take down the reference register that each mode's budgets get as they are read
set ::read_references [dict create]
rename set_input_delay set_input_delay_of_timer
proc set_input_delay {args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at >= 0} {
    set pin [get_full_name [lindex $args $at+1]]
    dict incr ::read_references "$::reading_mode $pin"
  }
  uplevel 1 [list set_input_delay_of_timer {*}$args]
}
set ::clock_tree_built 1
foreach mode $modes {
  set ::reading_mode $mode
  read_mode $mode
}
rename set_input_delay {}
rename set_input_delay_of_timer set_input_delay
dict for {key count} $::read_references {
  say "Read with the constraints: $key ($count input delays)"
}
if {$parasitics eq "extract"} {
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules] -for_timing
}

# The reference register that the budgets would get now, with the parasitics in
foreach mode {func scan_shift} clock {core_clk test_clk} {
  set_mode $mode
  set words [at_mean_arrival $clock]
  set pin [lindex $words end]
  set found [::clock_arrival::sinks $clock]
  foreach scene [dict keys $found] {
    set pins [dict get $found $scene]
    set mean [::clock_arrival::mean $pins]
    set times [dict values $pins]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    if {[llength $words] > 2} {
      set name [get_full_name $pin]
      set at [dict get $pins $pin]
      say [format "%-10s %-9s %-16s mean %8.2f  reference %8.2f (%+6.2f)  spread %6.2f  %s" \
        $mode $clock $scene $mean $at [expr {$at - $mean}] $spread $name]
    }
  }
}
set_mode func

# Worst ends of every scene
foreach scene [get_scenes] {
  set name [get_name $scene]
  foreach check {min max} {
    with_output_to_variable text {
      report_checks -path_delay $check -scenes $name -format end -group_path_count 5
    }
    set slacks [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text]
    if {![llength $slacks]} {
      error "no $check paths timed in scene $name"
    }
    set worst [tcl::mathfunc::min {*}[lmap {-> slack} $slacks { set slack }]]
    say [format "%-18s %-3s worst %8.2f" $name $check $worst]
  }
}

# The ends of eg_tready, which the flow read worst at the fast corner
foreach mode {func scan_shift} {
  set_mode $mode
  foreach scene [get_scenes] {
    set name [get_name $scene]
    if {![string match *fast $name]} { continue }
    with_output_to_variable text {
      report_checks -path_delay min -scenes $name -from [get_ports eg_tready] -group_path_count 3 -format end
    }
    say "eg_tready ends, scene $name:"
    say $text
    with_output_to_variable text {
      report_checks -path_delay min -scenes $name -from [get_ports eg_tready] -fields {slew cap} -digits 2
    }
    say $text
  }
}
set_mode func
close $out
