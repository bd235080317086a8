# Probe: slew repair across modes
#
# PROBE_LIMIT_MODE  the mode whose constraints get a tighter slew limit
# PROBE_LIMIT       that limit in ps
# PROBE_PIN         a pin whose slew is reported in every scene
#
# Opens the final database with every mode, as the repair stages do, and
# tightens the slew limit in one mode only. The electrical repair then runs
# with the functional mode current, as in the flow, so the pins that it
# repairs show which modes' slews it reads. Nothing is written back.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count
set limit_mode $::env(PROBE_LIMIT_MODE)
set limit $::env(PROBE_LIMIT)
set probe_pin $::env(PROBE_PIN)
if {$limit_mode ni $modes} {
  error "PROBE_LIMIT_MODE must be one of $modes"
}
set database [file join $layout_dir 6_final.odb]
if {![file exists $database]} {
  error "no $database"
}
open_modes $database
read_modes_after_tree
estimate_parasitics -placement

# Report the pin's slew and the count of slew violations in every scene
proc report_scenes_slew {label} {
  global probe_pin
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [expr {max($slew, [get_property [get_pins $probe_pin] $property])}]
  }
  puts [format "%s: %s slew %.1f ps" $label $probe_pin $slew]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    with_output_to_variable text {
      report_check_types -max_slew -violators -scenes $name
    }
    set count [llength [regexp -all -inline -line {\(VIOLATED\)$} $text]]
    puts [format "%s: %-18s %d slew violations" $label $name $count]
  }
}

# Tighten the limit in one mode alone
set_mode $limit_mode
set_max_transition $limit [current_design]
set_mode func
report_scenes_slew before

# Repair with the functional mode current, as the flow does
set before [llength [get_cells *]]
repair_design
puts [format "Repair added %d cells" [expr {[llength [get_cells *]] - $before}]]
report_scenes_slew after
