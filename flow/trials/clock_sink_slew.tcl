# Clock sink slew at SS of a saved stage, by leaf net

source flow/settings.tcl
source flow/corners.tcl
set_thread_count 4
set ::clock_tree_built 1

# Open the stage with every mode on its extracted wires
open_modes $::env(PROBE_DB)
set rcx_rules [file join $platform_dir rcx_patterns.rules]
extract_parasitics -ext_model_file $rcx_rules -for_timing
read_modes_after_tree
set_mode func
set block [ord::get_db_block]

# Take the worst slew of each clock net over its register sinks
set worst [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "SDF*" $master] && ![string match "DFF*" $master] && ![string match "DLL*" $master]} { continue }
  set it [$inst findITerm CLK]
  if {$it eq "NULL"} { continue }
  set net [$it getNet]
  if {$net eq "NULL"} { continue }
  set pin [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/CLK"]]
  set s [get_property $pin slew_max]
  set n [$net getName]
  if {![dict exists $worst $n] || $s > [dict get $worst $n]} { dict set worst $n $s }
}

# List the leaf nets over the aim with their drivers
set over {}
set aim [expr {[info exists ::env(PROBE_AIM)] ? $::env(PROBE_AIM) : 75.0}]
dict for {n s} $worst { if {$s > $aim} { lappend over [list $s $n] } }
set over [lsort -real -decreasing -index 0 $over]
puts "Leaf nets over $aim ps at SS: [llength $over]"
foreach o $over {
  lassign $o s n
  set net [$block findNet $n]
  set drv ""
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv $it } }
  set dinst [$drv getInst]
  set dname [$dinst getName]
  set inpin [get_pins [string map {[ \\[ ] \\]} "$dname/A"]]
  set inslew [get_property $inpin slew_max]
  set outslew [get_property [get_pins [string map {[ \\[ ] \\]} "$dname/Y"]] slew_max]
  set wl 0
  set w [$net getWire]
  if {$w ne "NULL"} { set wl [$w getLength] }
  puts [format "%-32s sink %.1f  drv %s %s in %.1f out %.1f fanout %d wire %.1f um" $n $s $dname [[$dinst getMaster] getName] $inslew $outslew [expr {[llength [$net getITerms]]-1}] [expr {$wl/1000.0}]]
}
