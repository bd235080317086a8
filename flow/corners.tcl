# Corners and modes

# Fast corner libraries, every Vt, then the macros
set fast_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz OA_%s_FF_nldm_211120.lib.gz SIMPLE_%s_FF_nldm_211120.lib.gz SEQ_%s_FF_nldm_220123.lib} {
    lappend fast_libs [file join $lib_dir asap7sc7p5t_[format $group $vt]]
  }
}

# The kit has only typical views of the SRAM macros, so both corners read them.
set fast_libs [concat $fast_libs $macro_libs]

set routed_threads 8

# Ports
set port_buffer_cell BUFx4_ASAP7_75t_R

# Clock tree
# Bound the skew of the whole tree to the 30 ps that the port registers may lie from their mean arrival.
set clock_skew_limit 30
set clock_ndr half
# Build the trees of LVT buffers, which take about a quarter off the insertion delay of RVT ones and so off the derates on port paths.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_wire_layer M5
set clock_delay_cell BUFx4_ASAP7_75t_L
set clock_delay_limit 20

# Timing repair
set hold_margin 10
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_pad_cell BUFx2_ASAP7_75t_R
set hold_pad_rounds 6

# Fill each gap with the cells of its neighbours' Vt, since the implant follows the Vt
set filler_masters {}
foreach flavor $vt_flavors {
  foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${filler}_ASAP7_75t_$flavor
  }
}

# Every mode, functional first, with its constraints
set constraints_dir [file dirname $func_sdc]
set modes {func bist scan_shift scan_capture}

# Read one mode's constraints, stopping on any message as read_constraints
# does. Two of the timer's notes are not about the constraints and pass: that
# a mode has several scenes, which comes with every switch of mode, and that a
# fast library's arc has no table, which comes when the constraints first time
# the design after the tree.
proc read_mode {mode} {
  global constraints_dir
  set sdc [file join $constraints_dir $mode.sdc]
  with_output_to_variable messages { read_sdc -mode $mode $sdc }
  puts -nonewline $messages
  regsub -all -line {^.*STA-(1556|1122).*$} $messages {} messages
  if {[regexp -nocase {\[(warning|error)} $messages]} {
    error "constraints in $sdc gave the messages above"
  }
}

# Open a saved stage with every mode at the slow and fast corners. The scenes
# of the functional mode are named slow and fast, the others MODE_slow and
# MODE_fast.
proc open_modes {db} {
  global slow_libs fast_libs dont_use_cells modes rc_script m8_resistance m9_resistance clock_wire_layer
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $db
  set_dont_use $dont_use_cells

  # Give each mode its scenes, and the scenes their wires, before the
  # constraints, which time the design once the tree is built
  foreach mode $modes {
    set_mode $mode
    if {$mode ne "func"} {
      define_scene ${mode}_slow -mode $mode -liberty $slow_libs
      define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    }
  }
  source $rc_script
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance

  # Estimate clock wires on M5, where the tree runs, instead of the platform's average
  set_wire_rc -clock -layer $clock_wire_layer

  foreach mode $modes {
    read_mode $mode
  }
  set_mode func
}

# Read every mode's constraints again once the tree is built, so that clocks
# are propagated and port delays count from the registers' mean arrival.
# Call it again whenever a session's wires first get parasitics: the port
# budgets take as reference the register nearest the mean arrival on the
# wires of the moment, and one chosen before the wires had any ran 4.3 ps
# early at the fast corner on the routed layout (probe P9).
proc read_modes_after_tree {} {
  global modes
  set ::clock_tree_built 1
  foreach mode $modes {
    read_mode $mode
  }
  set_mode func
}

# Write the worst setup and hold slack of every scene to a summary
proc report_scenes {stage} {
  global report_dir
  set summary [open [file join $report_dir ${stage}_summary.txt] w]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    foreach check {max min} {
      with_output_to_variable text {
        report_checks -path_delay $check -scenes $name -format end -group_path_count 1000000
      }
      set worst ""
      set total 0.0
      foreach {-> slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
      }
      set line [format "%-18s %-3s worst %8s  total %10.1f" $name $check $worst $total]
      puts $line
      puts $summary $line
    }
  }
  close $summary
}

# Repair hold with the RVT delay cells too, which the platform's bar on small
# drives also takes out. They add more delay a cell than buffers, but are
# freed only here: as buffers on a net of several loads they broke the slew
# limit.
proc repair_hold {args} {
  global hold_delay_cells
  unset_dont_use $hold_delay_cells
  repair_timing -hold {*}$args
  set_dont_use $hold_delay_cells
}

# Pad the hold misses that repair_timing leaves (RSZ-0064) with a delay cell
# in front of each failing input, one cell a round, until every scene meets
# hold or the rounds run out
proc pad_hold_misses {} {
  global hold_pad_cell hold_pad_rounds
  for {set round 1} {$round <= $hold_pad_rounds} {incr round} {
    with_output_to_variable text {
      report_checks -path_delay min -format end -slack_max 0 -group_path_count 1000
    }
    set pins [lsort -unique [regexp -all -inline -line {^\S+/\S+(?=\s.*\(VIOLATED\)$)} $text]]
    if {![llength $pins]} {
      puts "Hold met in every scene after [expr {$round - 1}] rounds of padding"
      return
    }
    foreach pin $pins {
      set load [get_pins [string map {[ \\[ ] \\]} $pin]]
      insert_buffer -load_pins $load -buffer_cell $hold_pad_cell -buffer_name hold_pad -net_name hold_pad
    }
    puts "Round $round: padded [llength $pins] hold misses"
    detailed_placement
    estimate_parasitics -placement
  }
}
