# Clock tree report

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $routed_threads
set ::clock_tree_built 1

set stage [expr {[info exists ::env(CLOCK_REPORT_STAGE)] ? $::env(CLOCK_REPORT_STAGE) : "6_final"}]
set tree_clocks [expr {[info exists ::env(CLOCK_REPORT_CLOCKS)] ? $::env(CLOCK_REPORT_CLOCKS) : "core_clk reg_clk test_clk tck"}]
set database [file join $layout_dir $stage.odb]
set report_file [file join $report_dir ${stage}_clock_trees.rpt]
file delete $report_file
if {![file exists $database]} {
  error "no database $database"
}
open_modes $database
set block [ord::get_db_block]

# Stop on a clock that no mode defines, before any timing
set mode_clocks [dict create]
foreach mode $modes {
  set_mode $mode
  dict set mode_clocks $mode [lmap clock [all_clocks] { get_name $clock }]
}
foreach clock $tree_clocks {
  if {![llength [dict filter $mode_clocks script {mode clocks} { expr {$clock in $clocks} }]]} {
    error "clock $clock is defined in no mode"
  }
}

# Take the wires as far as the stage has them
switch -glob $stage {
  4_cts {
    estimate_parasitics -placement
  }
  5_1_grt {
    estimate_parasitics -global_routing
  }
  5_route - 5_2_eco - 6_final {
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules] -for_timing
  }
  default {
    error "no parasitics known for stage $stage"
  }
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Walk one clock forward from its port in the current mode, counting the
# buffers and inverters as levels and the clock gates and muxes apart
proc walk_tree {clock sinks} {
  global block
  set port [get_ports -quiet [get_property [get_clocks $clock] sources]]
  if {[llength $port] != 1} {
    error "clock $clock has no single source port"
  }
  set start [[$block findBTerm [get_name $port]] getNet]
  set buffers [dict create]
  set gates [dict create]
  set levels [dict create]
  set front [list [list $start 0]]
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net level
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $sinks $iterm]} {
          dict set levels $iterm $level
          continue
        }
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        set buffer [is_buffer $inst]
        set passed 0
        foreach out [$inst getITerms] {
          if {[$out getIoType] ne "OUTPUT" || [$out getNet] eq "NULL"} {
            continue
          }
          if {![sta::is_clock [sta::db_to_sta_pin $out]]} {
            continue
          }
          set passed 1
          lappend next [list [$out getNet] [expr {$level + $buffer}]]
        }
        if {$passed} {
          if {$buffer} {
            dict set buffers [$inst getName] [[$inst getMaster] getName]
          } else {
            dict set gates [$inst getName] [[$inst getMaster] getName]
          }
        }
      }
    }
    set front $next
  }
  return [list $buffers $gates $levels]
}

# Read the late arrival of the clock's rising edge at a pin in one scene.
# A pin behind an inverter has only the falling transition of that edge.
proc late_arrival {clock scene pin} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_min rise_max fall_min fall_max]} {
      if {$rise_max ne "---"} {
        return $rise_max
      }
      if {$fall_max ne "---"} {
        return $fall_max
      }
    }
  }
  error "no arrival of $clock at [get_full_name $pin] in scene $scene"
}

proc spread {values} {
  set sorted [lsort -real $values]
  set total [tcl::mathop::+ {*}$values]
  list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]
}

set lines [list "Clock trees of $stage" ""]
lappend lines "Arrival is the late arrival of each clock's rising edge at the clock pins of its"
lappend lines "sinks, in ps, derates included. Skew is the spread of the register arrivals, and"
lappend lines "on an SRAM row the spread of the registers and SRAMs together." ""
set header [format "%-18s %-9s %-9s %6s %8s %8s %8s %7s" Scene Clock Sinks Count Min Mean Max Skew]
lappend lines $header [string repeat - [string length $header]]

# Time every mode's trees, at both corners
set structure [dict create]
foreach mode $modes {
  set_mode $mode
  foreach clock $tree_clocks {
    if {$clock ni [dict get $mode_clocks $mode]} {
      continue
    }
    set registers {}
    set macros {}
    set sinks [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      dict set sinks $iterm $pin
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macros $pin
      } else {
        lappend registers $pin
      }
    }
    if {![llength $registers]} {
      error "clock $clock reaches no register in mode $mode"
    }
    puts "Mode $mode, $clock: [llength $registers] registers, [llength $macros] SRAMs"

    # Trace the tree once a mode, since the muxes pass another clock in each
    lassign [walk_tree $clock $sinks] buffers gates levels
    if {[dict size $levels] != [dict size $sinks]} {
      error "the walk from $clock in mode $mode reached [dict size $levels] of its [dict size $sinks] sinks"
    }
    if {![dict size $buffers]} {
      error "clock $clock has no tree in mode $mode"
    }
    dict set structure $mode $clock [list [dict size $buffers] [dict size $gates] \
      [tcl::mathfunc::max {*}[dict values $levels]] [tcl::mathfunc::min {*}[dict values $levels]]]

    foreach scene [get_scenes -modes $mode] {
      set scene_name [get_name $scene]
      set register_times [lmap pin $registers { late_arrival $clock $scene_name $pin }]
      lassign [spread $register_times] low mean high
      lappend lines [format "%-18s %-9s %-9s %6d %8.1f %8.1f %8.1f %7.1f" \
        $scene_name $clock registers [llength $registers] $low $mean $high [expr {$high - $low}]]
      if {[llength $macros]} {
        set macro_times [lmap pin $macros { late_arrival $clock $scene_name $pin }]
        lassign [spread $macro_times] low mean high
        lassign [spread [concat $register_times $macro_times]] all_low -> all_high
        lappend lines [format "%-18s %-9s %-9s %6d %8.1f %8.1f %8.1f %7.1f" \
          $scene_name $clock SRAMs [llength $macros] $low $mean $high [expr {$all_high - $all_low}]]
      }
    }
  }
}
set_mode func

lappend lines "" "Levels count the buffers and inverters from the clock port to a sink, the port"
lappend lines "buffer included. Gates are the clock gates and muxes that the tree passes." ""
set header [format "%-14s %-9s %8s %6s %11s %11s" Mode Clock Buffers Gates "Max levels" "Min levels"]
lappend lines $header [string repeat - [string length $header]]
dict for {mode clocks} $structure {
  dict for {clock figures} $clocks {
    lappend lines [format "%-14s %-9s %8d %6d %11d %11d" $mode $clock {*}$figures]
  }
}

# Count the hold buffers by the names that the repairs give them
set repair_holds 0
set padded_holds 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  if {![is_buffer $inst]} {
    error "cell $name is named as a hold buffer but is a [[$inst getMaster] getName]"
  }
  if {[string match hold_* $name]} {
    incr padded_holds
  } else {
    incr repair_holds
  }
}
lappend lines "" [format "Hold buffers: %d, of which %d from timing repair (hold*) and %d padded (hold_*)" \
  [expr {$repair_holds + $padded_holds}] $repair_holds $padded_holds]

set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts "Wrote $report_file"
