# Clock tree and timing repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $routed_threads
open_modes [file join $layout_dir 3_place.odb]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_center {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Put a buffer at every port that switches and has none, clock ports too,
# so that no port meets logic directly. Inputs of the test modes, which
# case analysis holds, and clock inputs are skipped by the usual port
# buffering, so each gets its own.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {![llength $cells] || ([llength $cells] == 1 && [regexp {^(BUF|TIE)} [lindex $cells 0]])} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend port_buffers [insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer -net_name port_net]
  } else {
    lappend port_buffers [insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $port_buffer_cell -buffer_name port_buffer -net_name port_net]
  }
}
puts "Port buffers: [llength $port_buffers]"

# Keep the port buffers through the repairs, which otherwise take out those on
# the reset inputs, whose paths only a max delay bounds
set_dont_touch $port_buffers
detailed_placement

# List the cells that a net drives
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [$iterm getInst]
    }
  }
  return [lsort -unique $loads]
}

# Follow a net through single buffers to the net that they end on
proc behind_buffers {net} {
  while {[llength [loads_of $net]] == 1} {
    set inst [lindex [loads_of $net] 0]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# Find the clock mux at the root of each functional tree, behind the port buffer
set clock_muxes [dict create]
foreach port {core_clk reg_clk} {
  set muxes [loads_of [behind_buffers [$block findNet $port]]]
  if {[llength $muxes] != 1} {
    error "clock port $port drives [llength $muxes] cells instead of its clock mux"
  }
  dict set clock_muxes $port [lindex $muxes 0]
}

# Take the SRAM clock pins off their net, so that the tree builder balances
# them with the registers instead of giving them a macro tree of their own.
# Each keeps the register of its net nearest to its clock pin.
set hung_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  lassign [pin_center $clock_pin] macro_x macro_y
  set nearest ""
  set nearest_distance 1e9
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $inst || [$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {![regexp {^(DFF|SDF)} [[$sink getMaster] getName]]} {
      continue
    }
    lassign [pin_center $iterm] x y
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$distance < $nearest_distance} {
      set nearest $sink
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "SRAM [$inst getName] shares its clock net with no register"
  }
  $clock_pin disconnect
  lappend hung_macros [list $inst $nearest]
  puts [format "SRAM %s held beside %s, %.1f um away" [$inst getName] [$nearest getName] $nearest_distance]
}

# Leave test_clk unbuffered up to the two clock muxes. The tree builder would
# otherwise delay it to one mux to balance the trees behind them, which the
# delay at the register-port root below then adds to in the scan modes.
set_cts_config -skip_nets [[behind_buffers [$block findNet test_clk]] getName]

# Build the trees for both corners, with the skew bounded for the port registers
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_skew_limit -apply_ndr $clock_ndr

# Hang each SRAM on the leaf net of its register
foreach entry $hung_macros {
  lassign $entry inst register
  set leaf [[$register findITerm CLK] getNet]
  [$inst findITerm clk] connect $leaf
  puts "SRAM [$inst getName] on [$leaf getName]"
}

# Regroup the scan chains by clock leaf, and report their new order
source [file join [file dirname [info script]] scan_reorder.tcl]
reorder_scan_chains [file join $report_dir scan_chains.txt] [file join $report_dir scan_chains_cts.txt]

# Delay the earlier of the two trees at its root until its registers' mean
# arrival at the slow corner matches the other's. Paths between core_clk and
# reg_clk are timed as one synchronous pair, and in the scan modes test_clk
# drives both trees, so the tree builder's own balance within each tree is not
# enough.
set ::clock_tree_built 1
estimate_parasitics -placement
set means [dict create]
foreach clock {core_clk reg_clk} {
  dict set means $clock [mean_clock_arrival $clock slow]
}
puts [format "Mean arrival at the slow corner: core_clk %.1f, reg_clk %.1f" [dict get $means core_clk] [dict get $means reg_clk]]
lassign [lsort -real -stride 2 -index 1 $means] early_clock early_mean late_clock late_mean
set root [[[dict get $clock_muxes $early_clock] findITerm Y] getNet]
set step 0.0
set count 0
while {$late_mean - $early_mean > $step / 2} {
  if {$count == $clock_delay_limit} {
    error "$early_clock still arrives [format %.1f [expr {$late_mean - $early_mean}]] ps before $late_clock after $count delay buffers"
  }
  insert_buffer -net [$root getName] -buffer_cell $clock_delay_cell -buffer_name ${early_clock}_delay -net_name ${early_clock}_delay
  incr count
  estimate_parasitics -placement
  set mean [mean_clock_arrival $early_clock slow]
  set step [expr {$mean - $early_mean}]
  set early_mean $mean
}
puts [format "Balanced with %d delay buffers at the root of %s: %.1f against %.1f ps" $count $early_clock $early_mean $late_mean]

# Legalize the tree buffers
detailed_placement

# Give every trunk net, whose loads are all tree cells, double width and
# spacing. Its long wires set most of the insertion delay, so halving their
# resistance shortens the trees and the share of them that OCV counts.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunk_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [loads_of $net]
  if {![llength $loads]} {
    continue
  }
  set tree_cells [lsearch -all -inline -regexp [lmap inst $loads { [$inst getMaster] getName }] {^(BUF|INV)}]
  if {[llength $tree_cells] == [llength $loads]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
puts "Trunk nets with the wide rule: $trunk_count"
read_modes_after_tree
estimate_parasitics -placement
report_clock_skew > [file join $report_dir cts_skew.rpt]
report_clock_latency > [file join $report_dir cts_latency.rpt]
report_scenes cts_tree

# Repair slew and load, then setup and hold in every scene
repair_design
repair_timing -setup
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report the repaired tree
estimate_parasitics -placement
report_clock_skew > [file join $report_dir cts_repaired_skew.rpt]
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout input_pin} -digits 1 \
  > [file join $report_dir cts_setup.rpt]
report_checks -path_delay min -sort_by_slack -group_path_count 20 -fields {slew cap fanout input_pin} -digits 1 \
  > [file join $report_dir cts_hold.rpt]
report_design_area > [file join $report_dir cts_area.rpt]
report_scenes cts

write_db [file join $layout_dir 4_cts.odb]
write_def [file join $layout_dir 4_cts.def]
