# Resolved constraints of one mode

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
if {$mode ni $modes} {
  error "VIEW_MODE must be one of $modes, not $mode"
}
set view_dir [file join $layout_dir views]
set timing_dir [file join $report_dir view_sdc]
file mkdir [file join $view_dir constraints] $timing_dir

# Load both corners, so that each port budget counts from the register
# nearest the mean clock arrival at both and one file serves either corner.
# The slow SPEF of the views serves both, since ASAP7 has one set of
# extraction rules.
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db [file join $layout_dir 6_final.odb]
read_spef [file join $view_dir ${top}_slow.spef]
report_parasitic_annotation

# Stop on any message from the constraints but the fast libraries' missing
# arcs, which read_mode also passes
proc read_view_constraints {sdc} {
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  regsub -all -line {^.*STA-1122.*$} $messages {} messages
  if {[regexp -nocase {\[(warning|error)} $messages]} {
    error "constraints in $sdc gave the messages above"
  }
}

# Time a written file without the flag that the flow sets after the tree,
# so that the file must propagate its clocks itself
if {[info exists ::env(VIEW_SDC)]} {
  set side written
  read_view_constraints $::env(VIEW_SDC)
} else {

  # Resolve the mode's own files after the tree and write them
  set side source
  set ::clock_tree_built 1
  read_view_constraints [file join $constraints_dir $mode.sdc]
  write_sdc -no_timestamp [file join $view_dir constraints ${top}_$mode.sdc]
}

# Print the worst slack of each scene
foreach scene [get_scenes] {
  set name [get_name $scene]
  puts [format "%s %s: worst setup %.3f ps, worst hold %.3f ps" $mode $name \
    [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}

# Write every end of every path group, then the slacks at every port, for
# each scene
set timing_file [file join $timing_dir ${mode}_$side.txt]
set out [open $timing_file w]
puts $out "== mode $mode $side"
foreach scene [get_scenes] {
  set name [get_name $scene]
  foreach check {max min} {
    with_output_to_variable text {
      report_checks -path_delay $check -scenes $name -format end -group_path_count 1000000 -digits 3
    }
    puts $out "== timing $name $check"
    puts -nonewline $out $text
  }
  puts $out "== ports $name"
  foreach port [get_ports *] {
    with_output_to_variable text { report_slack -scene $name -digits 3 $port }
    puts $out "== port [get_full_name $port]"
    puts -nonewline $out $text
  }
}
puts $out "== end"
close $out
puts "Wrote the $side timing of mode $mode to $timing_file"
