# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set view_dir [file join $layout_dir views]
file mkdir $view_dir

# Load one corner alone. With both loaded, the fast model took the slow
# corner's clock-to-output, which hides hold misses at the chip level.
if {$corner eq "slow"} {
  set libs $slow_libs
} elseif {$corner eq "fast"} {
  set libs $fast_libs
} else {
  error "VIEW_CORNER must be slow or fast, not $corner"
}
foreach lib $libs {
  read_liberty $lib
}
read_db [file join $layout_dir 6_final.odb]
source $rc_script
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Extract the routed wires and time with them
set spef [file join $view_dir ${top}_$corner.spef]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules] -for_timing
write_spef $spef
read_spef $spef

# Read the functional mode once the wires have their parasitics, so that the
# port budgets count from the register nearest the mean arrival on them, with
# propagated clocks, and without the chip's
# drivers. A driving cell on a clock port adds its own delay to every arc of
# the model, which the chip then counts again.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_of_chip
proc set_driving_cell {args} {}
read_sdc $func_sdc
rename set_driving_cell {}
rename set_driving_cell_of_chip set_driving_cell
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# Write the mean clock arrival at the registers, from which the port budgets
# count. The model's arcs count from the clock pins, so a check of the model
# against the budgets needs both.
set arrival_file [open [file join $view_dir ${top}_${corner}_clock_arrival.txt] w]
puts $arrival_file "# Mean clock arrival at the registers in ps, $corner corner, from the routed and extracted layout"
foreach clock {core_clk reg_clk tck} {
  set arrival [mean_clock_arrival $clock]
  puts $arrival_file [format "%s %.2f" $clock $arrival]
  puts [format "Mean arrival of %s: %.2f ps" $clock $arrival]
}
close $arrival_file

# Write the timing model, and the abstract once
set model_file [file join $view_dir ${top}_$corner.lib]
write_timing_model -library_name ${top}_$corner $model_file

# Give the model the outline's area. The model writes that of the cells and
# macros, which a chip's floorplan would take for the block's footprint.
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set die_area [expr {double([$die dx]) * [$die dy] / $micron / $micron}]
set model [open $model_file]
set text [read $model]
close $model
if {[regsub -all -line {^(\s*area\s*:\s*)[0-9.eE+-]+(\s*;)} $text "\\1[format %.3f $die_area]\\2" text] != 1} {
  error "the model $model_file has no single area attribute to set"
}
set model [open $model_file w]
puts -nonewline $model $text
close $model
puts [format "Model area set to the outline's %.3f um2" $die_area]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $top.lef]
}
