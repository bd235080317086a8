# Probe: slew on the nets that case analysis holds constant
#
# PROBE_CORNER  slow (default) or fast
# PROBE_DB      the database, 6_final.odb of the layout by default
# PROBE_SPEF    its parasitics, views/spex_CORNER.spef by default
#
# Follows the buffer and inverter trees behind the test control ports and
# behind the SRAM wrappers' BIST select registers, which case analysis holds
# in the functional mode, and writes, for every cell in them, the output slew
# that the timer keeps and the slew that its delay calculator gives for the
# same arc.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count
set corner [expr {[info exists ::env(PROBE_CORNER)] ? $::env(PROBE_CORNER) : "slow"}]
if {$corner ni {slow fast}} {
  error "PROBE_CORNER must be slow or fast"
}
set database [expr {[info exists ::env(PROBE_DB)] ? $::env(PROBE_DB) : [file join $layout_dir 6_final.odb]}]
set spef [expr {[info exists ::env(PROBE_SPEF)] ? $::env(PROBE_SPEF) : [file join $layout_dir views spex_$corner.spef]}]
foreach file [list $database $spef] {
  if {![file exists $file]} {
    error "no $file"
  }
}

foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_constraints $func_sdc

# Collect the tree of buffers and inverters behind some nets
proc tree_cells {nets} {
  set cells {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend cells $inst
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $cells
}

# Read the delay calculator's largest output slew for the cell's arc
proc calculated_slew {name} {
  with_output_to_variable text {
    report_dcalc -from [get_pins $name/A] -to [get_pins $name/Y] -digits 2
  }
  set slews [regexp -all -inline -line {^Slew = ([0-9.]+)} $text]
  if {![llength $slews]} {
    error "no slew in the delay calculation of $name"
  }
  set worst 0.0
  foreach {match value} $slews {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

set out [open [file join $report_dir probe_constant_slew_$corner.txt] w]
puts $out "# Probe of $database with $spef, $corner corner, functional mode"
puts $out "# port cell master fanout timer_slew_ps calculated_slew_ps"
# Start from the ports, and from the output of every BIST select register
set block [ord::get_db_block]
set sources [dict create]
foreach port {test_mode scan_en} {
  dict set sources $port [list [[$block findBTerm $port] getNet]]
}
set select_nets {}
foreach inst [$block getInsts] {
  if {![string match {*bist_q\[0\]*} [string map {\\ ""} [$inst getName]]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend select_nets [$iterm getNet]
    }
  }
}
if {![llength $select_nets]} {
  error "no BIST select register found"
}
dict set sources bist_select $select_nets

foreach port [dict keys $sources] {
  set cells [tree_cells [dict get $sources $port]]
  if {![llength $cells]} {
    error "no buffer or inverter behind $port"
  }
  set zero 0
  set worst {"" 0.0}
  foreach inst $cells {
    set name [$inst getName]
    set timer [get_property [get_pins $name/Y] slew_max_rise]
    set timer [expr {max($timer, [get_property [get_pins $name/Y] slew_max_fall])}]
    set calculated [calculated_slew $name]
    set fanout [llength [lsearch -all -exact [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {$iterm getIoType}] INPUT]]
    puts $out [format "%s %s %s %d %.2f %.2f" $port $name [[$inst getMaster] getName] $fanout $timer $calculated]
    if {$timer == 0.0} {
      incr zero
    }
    if {$calculated > [lindex $worst 1]} {
      set worst [list $name $calculated]
    }
  }
  puts [format "%s: %d cells in its tree, %d with a timer slew of 0, largest calculated slew %.1f ps at %s" \
    $port [llength $cells] $zero [lindex $worst 1] [lindex $worst 0]]
}
close $out
