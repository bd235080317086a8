# Probe: does the flow's timer time the registers behind the clock gates in
# each mode? The gates' test enable is held at 1 in scan shift, and a gate
# held open may pass no clock edge in the timer.
#
# PROBE_DB     the database, 6_final.odb by default
# PROBE_LABEL  the report's name: reports/probe_gated_LABEL.txt
#
# For each mode at the fast corner it counts the register clock pins that
# get a rising edge of the mode's clocks (core_clk and reg_clk, or test_clk), and the clock gates whose
# output gets one, and times hold into the first register behind three gates.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count
set db [expr {[info exists ::env(PROBE_DB)] ? $::env(PROBE_DB) : [file join $layout_dir 6_final.odb]}]
set label $::env(PROBE_LABEL)
set out [open [file join $report_dir probe_gated_$label.txt] w]
proc say {text} {
  global out
  puts $text
  puts $out $text
}
say "Probe of $db: registers behind the clock gates, fast corner"

define_corners fast
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $db
foreach mode $modes {
  set_mode $mode
  if {$mode ne "func"} {
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  }
}
source $rc_script
set ::clock_tree_built 1
foreach mode $modes {
  read_mode $mode
}

# The registers that each gate clocks, through the tree's buffers
set block [ord::get_db_block]
proc sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend found {*}[sinks_of [$out getNet]]
        }
      }
    } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found "[$inst getName]/CLK"
    }
  }
  return $found
}
set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
    set net [[$inst findITerm GCLK] getNet]
    dict set gated [$inst getName] [sinks_of $net]
  }
}
set gated_count [tcl::mathop::+ {*}[lmap {gate pins} $gated { llength $pins }]]
say "[llength $gates] clock gates clock $gated_count registers"

proc has_rising_clock {pin scene clocks} {
  with_output_to_variable text { report_arrival -scene $scene $pin }
  foreach clock $clocks {
    if {[string match "*($clock ^)*" $text]} { return 1 }
  }
  return 0
}

foreach mode $modes scene {fast bist_fast scan_shift_fast scan_capture_fast} \
    clock {{core_clk reg_clk} {core_clk reg_clk} test_clk test_clk} {
  set_mode $mode
  set open_gates 0
  foreach gate $gates {
    if {[has_rising_clock [get_pins $gate/GCLK] $scene $clock]} { incr open_gates }
  }
  set timed 0
  dict for {gate pins} $gated {
    foreach pin $pins {
      if {[has_rising_clock [get_pins $pin] $scene $clock]} { incr timed }
    }
  }
  say [format "%-13s %-17s gates passing a rising edge %4d of %d, registers behind them clocked %6d of %d" \
    $mode $clock $open_gates [llength $gates] $timed $gated_count]
  foreach gate [lrange $gates 0 2] {
    set pin [lindex [dict get $gated $gate] 0]
    set register [file dirname $pin]
    with_output_to_variable text {
      report_checks -path_delay min -scenes $scene -to [get_pins $register/*] -format end -group_path_count 1
    }
    set slack [regexp -inline -line {\s-?[0-9.]+ \((?:MET|VIOLATED)\)$} $text]
    say [format "    hold into %s: %s" $register [expr {$slack eq "" ? "no path timed" : [string trim [lindex $slack 0]]}]]
  }
}
set_mode func
close $out
