# Timing ECO on the routed layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $routed_threads
set ::clock_tree_built 1
open_modes [file join $layout_dir 5_route.odb]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set rcx_rules [file join $platform_dir rcx_patterns.rules]

# The ECO pads every hold end under this margin, not only those under zero.
# The flow picks the register that the port budgets count from once for both
# corners, sign-off once for each, and on R13 that moved one scan input's end
# from +1.70 ps in the flow to -1.24 ps in sign-off.
set eco_hold_margin 5
# Least delay that one hold pad adds at FF: the SLVT pad's table starts at 9.86 ps.
set hold_pad_delay 8

# Each clock leaf net whose worst sink slew at SS is over this aim gets its
# buffer one size larger. Sign-off holds clock pins to 60 ps at TT, which the
# flow does not time; on R15 the pins over it read 75.9 ps at TT and 113.9 ps
# at SS, a ratio of 0.67, so 75 ps at SS stands for about 50 ps at TT. The
# tree builder left leaf buffers of BUFx4 with 14 to 17 sinks on 16 to 22 um
# of wire, and no later stage holds clock slew to an aim.
set clock_slew_aim 75.0
set clock_buffer_steps {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}

# Save the routed layout as the result first, since extraction drops the
# router's patches. It stands when nothing needs a repair.
write_db [file join $layout_dir 5_2_eco.odb]
write_def [file join $layout_dir 5_2_eco.def]

# Count the failing setup ends and the hold ends under the ECO's hold margin
# in each scene, with the worst slack, and the pins over their slew,
# capacitance and fanout limits
proc count_violations {} {
  global eco_hold_margin
  set counts [dict create]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    foreach check {max min} {
      with_output_to_variable text {
        report_checks -path_delay $check -scenes $name -format end -group_path_count 1000000
      }
      set worst ""
      set failing 0
      foreach {-> slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < ($check eq "min" ? $eco_hold_margin : 0)} {
          incr failing
        }
      }
      if {$worst eq ""} {
        error "no $check paths timed in scene $name"
      }
      dict set counts $name $check [list $worst $failing]
    }
    with_output_to_variable text {
      report_check_types -violators -max_slew -max_capacitance -max_fanout -scenes $name
    }
    set over [dict create slew 0 capacitance 0 fanout 0]
    set limit ""
    foreach line [split $text \n] {
      if {[regexp {^max (slew|capacitance|fanout)$} $line -> limit]} {
        continue
      }
      if {[regexp {\(VIOLATED\)$} $line]} {
        if {$limit eq ""} {
          error "limit violation outside a section in scene $name: $line"
        }
        dict incr over $limit
        continue
      }
      if {[string trim $line] ne "" && ![regexp {^(Pin\s+Limit|-+$)} $line]} {
        error "unread line of the limit report in scene $name: $line"
      }
    }
    dict for {limit count} $over {
      dict set counts $name $limit $count
    }
  }
  return $counts
}

# Worst slew at SS of the clock pins of registers, clock gates and SRAMs,
# by the net that drives them
proc clock_sink_slews {} {
  global block
  set worst [dict create]
  foreach inst [$block getInsts] {
    foreach pin_name {CLK clk} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/$pin_name"]]
      if {![llength $pin]} {
        error "no timing pin for [$inst getName]/$pin_name"
      }
      set slew [get_property $pin slew_max]
      set net_name [[$iterm getNet] getName]
      if {![dict exists $worst $net_name] || $slew > [dict get $worst $net_name]} {
        dict set worst $net_name $slew
      }
    }
  }
  if {![dict size $worst]} {
    error "no clock pin found"
  }
  return $worst
}

proc clock_nets_over_aim {slews} {
  global clock_slew_aim
  return [dict filter $slews script {net_name slew} { expr {$slew > $clock_slew_aim} }]
}

proc worst_clock_slew {slews} {
  set worst_net ""
  set worst 0
  dict for {net_name slew} $slews {
    if {$slew > $worst} {
      set worst $slew
      set worst_net $net_name
    }
  }
  return [format "%.1f ps on %s" $worst $worst_net]
}

proc has_violations {counts {kinds {max min slew capacitance fanout}}} {
  dict for {scene figures} $counts {
    foreach kind $kinds {
      set figure [dict get $figures $kind]
      if {$kind in {max min}} {
        set figure [lindex $figure 1]
      }
      if {$figure > 0} {
        return 1
      }
    }
  }
  return 0
}

# Take down each cell's master and place, and each net's pins
proc snapshot {} {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Find the nets that the ECO must route again: new nets, nets whose pins
# changed, and nets of every cell that was added, removed, resized or moved
proc touched_nets {before after} {
  lassign $before old_cells old_nets
  lassign $after new_cells new_nets
  set changed_cells [dict create]
  dict for {name cell} $new_cells {
    if {![dict exists $old_cells $name] || [dict get $old_cells $name] ne $cell} {
      dict set changed_cells $name 1
    }
  }
  dict for {name cell} $old_cells {
    if {![dict exists $new_cells $name]} {
      dict set changed_cells $name 1
    }
  }
  set touched [dict create]
  dict for {name pins} $new_nets {
    if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins} {
      dict set touched $name 1
      continue
    }
    foreach pin $pins {
      if {[dict exists $changed_cells [lindex $pin 0]]} {
        dict set touched $name 1
        break
      }
    }
  }
  return [dict keys $touched]
}

proc violation_rows {counts} {
  set rows {}
  dict for {scene figures} $counts {
    lassign [dict get $figures max] setup_worst setup_failing
    lassign [dict get $figures min] hold_worst hold_failing
    lappend rows [format "%-18s %9.2f %6d %9.2f %6d %6d %6d %6d" $scene $setup_worst $setup_failing \
      $hold_worst $hold_failing [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout]]
  }
  return $rows
}

# Time the routed layout in every scene, with the port budgets counted from
# the register nearest the mean arrival on the extracted wires
extract_parasitics -ext_model_file $rcx_rules -for_timing
read_modes_after_tree
set before [count_violations]
set clock_before [clock_sink_slews]
set clock_over [clock_nets_over_aim $clock_before]
set lines [list "ECO of 5_route" ""]
set header [format "%-18s %9s %6s %9s %6s %6s %6s %6s" Scene "Setup" Ends "Hold" Ends Slew Cap Fanout]
set table_head [list $header [string repeat - [string length $header]]]
lappend lines "Violations on the extracted routed layout (worst slack in ps, failing setup ends, hold ends under $eco_hold_margin ps, pins over limit):" ""
lappend lines {*}$table_head {*}[violation_rows $before] ""
lappend lines "Worst clock sink slew at SS: [worst_clock_slew $clock_before]; leaf nets over $clock_slew_aim ps: [dict size $clock_over]" ""

if {![has_violations $before] && ![dict size $clock_over]} {
  lappend lines "No scene has a violation, so the layout is unchanged: 5_2_eco.odb is 5_route.odb."
  set report [open [file join $report_dir eco.rpt] w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
  exit
}

# Open the rows to new cells and take down the layout as it stands
remove_fillers
set start [snapshot]
global_route -start_incremental

# Size up the driver of each clock leaf net over the aim, ahead of the
# repairs, so that hold padding times the clock as it will be
set upsized {}
set not_upsized {}
dict for {net_name slew} $clock_over {
  set drivers [lmap iterm [[$block findNet $net_name] getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    $iterm getInst
  }]
  if {[llength $drivers] != 1} {
    error "clock net $net_name has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  set master [[$driver getMaster] getName]
  if {![dict exists $clock_buffer_steps $master]} {
    lappend not_upsized [format "  %-40s %s, sink slew %.1f ps" [$driver getName] $master $slew]
    continue
  }
  set larger [dict get $clock_buffer_steps $master]
  replace_cell $driver $larger
  # The tree builder leaves its buffers FIRM: let legalization move this one
  $driver setPlacementStatus PLACED
  lappend upsized [format "  %-40s %s to %s, sink slew %.1f ps" [$driver getName] $master $larger $slew]
}
puts "Clock leaf buffers sized up: [llength $upsized], left: [llength $not_upsized]"

# Repair only what fails, without moving cells or rebuilding logic
if {[has_violations $before {slew capacitance fanout}]} {
  repair_design
}
if {[has_violations $before max]} {
  repair_timing -setup -few_cells -skip_pin_swap -skip_cell_moves -skip_placing_again
}
# Leave hold to the pads below. The resizer's hold repair stalled on an end
# with no setup room and buffered ends that passed meanwhile, over 3,000
# buffers for six misses of a few picoseconds.

# Lock every cell that the repair left as it was, so that only new and
# resized cells move in legalization and hold padding
set locked {}
set start_cells [lindex $start 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} {
    continue
  }
  if {[lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "Locked [llength $locked] unchanged cells"
detailed_placement

# Pad each hold end under the margin only where its setup slack has room for
# the pads at the slow corner. Inputs whose port budget leaves a narrow window
# lost setup to a blind pad. An end gets as many pads in a row as its
# shortfall needs at the least delay of a pad. The pad is the SLVT buffer,
# which adds about 10 ps at FF for 16 to 21 ps at SS, where the RVT one costs
# 24 to 32 ps at SS: the ends of eg_tready's window in the stage registers of
# egress have 22 to 46 ps of setup and miss hold by up to 2 ps in the scan
# modes. The room for a pad is its delay at SS and 4 ps more.
set eco_pad_cell BUFx2_ASAP7_75t_SL
set pad_setup_room 22
set miss_slacks [dict create]
foreach scene [get_scenes] {
  with_output_to_variable text {
    report_checks -path_delay min -scenes [get_name $scene] -format end -slack_max $eco_hold_margin -group_path_count 1000
  }
  foreach {-> pin slack} [regexp -all -inline -line {^(\S+/\S+)\s.*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
    if {$slack < $eco_hold_margin && (![dict exists $miss_slacks $pin] || $slack < [dict get $miss_slacks $pin])} {
      dict set miss_slacks $pin $slack
    }
  }
}
set padded 0
set pads 0
set padded_ends {}
set left_misses {}
foreach pin [lsort [dict keys $miss_slacks]] {
  set hold_slack [dict get $miss_slacks $pin]
  set count [expr {max(1, int(ceil(($eco_hold_margin - $hold_slack) / double($hold_pad_delay))))}]
  set load [get_pins [string map {[ \\[ ] \\]} $pin]]
  set setup_slack ""
  foreach scene [get_scenes] {
    with_output_to_variable setup_text {
      report_checks -path_delay max -scenes [get_name $scene] -to $load -format end -group_path_count 1
    }
    foreach {-> slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $setup_text] {
      if {$setup_slack eq "" || $slack < $setup_slack} {
        set setup_slack $slack
      }
    }
  }
  if {$setup_slack eq ""} {
    error "no setup path found to hold miss $pin"
  }
  if {$setup_slack < $pad_setup_room * $count} {
    lappend left_misses [format "  %-60s hold slack %.2f ps, setup slack %.1f ps" $pin $hold_slack $setup_slack]
    continue
  }
  for {set pad 0} {$pad < $count} {incr pad} {
    insert_buffer -load_pins $load -buffer_cell $eco_pad_cell -buffer_name hold_pad -net_name hold_pad
  }
  lappend padded_ends [format "  %-60s hold slack %.2f ps, %d pads" $pin $hold_slack $count]
  incr padded
  incr pads $count
}
puts "Padded $padded hold ends under the margin with $pads cells, left [llength $left_misses] whose setup has no room"
if {$padded} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Destroy the wires of every touched net, so that the router takes it anew
set finish [snapshot]
set rerouted [touched_nets $start $finish]
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Routing [llength $rerouted] nets again"

filler_placement $filler_masters
global_connect
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_eco.rpt]
check_placement -verbose

# Route the changes. The router can stop on a pin that it finds no way into
# (DRT-1231), on nets that the ECO did not touch: route those anew and retry once.
if {[catch {detailed_route -output_drc [file join $report_dir eco_drc.rpt] -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set stuck {}
  foreach word [regexp -all -inline {\S+} $message] {
    set net [$block findNet $word]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend stuck $word
    }
  }
  if {![llength $stuck]} {
    error "DRT-1231 names no net to route anew: $message"
  }
  puts "Routing [llength $stuck] more nets after DRT-1231: $stuck"
  lappend rerouted {*}$stuck
  detailed_route -output_drc [file join $report_dir eco_drc.rpt] -verbose 1
}
check_antennas -report_file [file join $report_dir eco_antennas.rpt]

write_db [file join $layout_dir 5_2_eco.odb]
write_def [file join $layout_dir 5_2_eco.def]

# Time the patched layout
extract_parasitics -ext_model_file $rcx_rules -for_timing
read_modes_after_tree
set after [count_violations]
set clock_after [clock_sink_slews]
set clock_over_after [clock_nets_over_aim $clock_after]
lappend lines "Violations after the ECO:" "" {*}$table_head {*}[violation_rows $after] ""
lappend lines "Worst clock sink slew at SS: [worst_clock_slew $clock_after]; leaf nets over $clock_slew_aim ps: [dict size $clock_over_after]" ""
lappend lines "Clock leaf buffers sized up: [llength $upsized]" {*}$upsized ""
lappend lines "Clock leaf nets over the aim whose driver has no larger step: [llength $not_upsized]" {*}$not_upsized ""

# List the changed cells
lassign $start old_cells
lassign $finish new_cells
set added {}
set resized {}
set moved {}
set removed {}
dict for {name cell} $new_cells {
  if {![dict exists $old_cells $name]} {
    lappend added [format "  %-60s %s" $name [lindex $cell 0]]
  } elseif {[lindex [dict get $old_cells $name] 0] ne [lindex $cell 0]} {
    lappend resized [format "  %-60s %s to %s" $name [lindex [dict get $old_cells $name] 0] [lindex $cell 0]]
  } elseif {[dict get $old_cells $name] ne $cell} {
    lappend moved "  $name"
  }
}
dict for {name cell} $old_cells {
  if {![dict exists $new_cells $name]} {
    lappend removed [format "  %-60s %s" $name [lindex $cell 0]]
  }
}
lappend lines "Cells added: [llength $added]" {*}$added ""
lappend lines "Cells resized: [llength $resized]" {*}$resized ""
lappend lines "Cells removed: [llength $removed]" {*}$removed ""
lappend lines "Cells moved but not changed: [llength $moved]" {*}$moved ""
lappend lines "Hold ends under $eco_hold_margin ps padded: $padded, with $pads cells" {*}$padded_ends ""
lappend lines "Hold ends under $eco_hold_margin ps left unpadded, for want of setup slack: [llength $left_misses]" {*}$left_misses ""
lappend lines "Nets routed again: [llength $rerouted]" {*}[lmap name [lsort $rerouted] { string cat "  " $name }]

set report [open [file join $report_dir eco.rpt] w]
puts $report [join $lines \n]
close $report
puts "Violations before:"
puts [join [concat $table_head [violation_rows $before]] \n]
puts "Violations after:"
puts [join [concat $table_head [violation_rows $after]] \n]
puts "Added [llength $added], resized [llength $resized], removed [llength $removed], moved [llength $moved], rerouted [llength $rerouted]"
puts "Worst clock sink slew at SS: [worst_clock_slew $clock_after]"
if {[has_violations $after] || [dict size $clock_over_after]} {
  puts "Violations remain after the ECO: see [file join $report_dir eco.rpt]"
}
