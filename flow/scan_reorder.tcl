# Scan chain order by clock leaf

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc group_by_leaf {run} {
  set leaves {}
  set members [dict create]
  foreach inst $run {
    set leaf [leaf_of $inst]
    if {![dict exists $members $leaf]} {
      lappend leaves $leaf
    }
    dict lappend members $leaf $inst
  }
  set order {}
  foreach leaf $leaves {
    set order [concat $order [dict get $members $leaf]]
  }
  return $order
}

proc leaf_changes {run} {
  set changes 0
  for {set index 1} {$index < [llength $run]} {incr index} {
    if {[leaf_of [lindex $run $index]] ne [leaf_of [lindex $run [expr {$index - 1}]]]} {
      incr changes
    }
  }
  return $changes
}

proc first_sync_stage {inst} {
  return [regexp {sync[^.]*\.stage1(\\?\[|\$|$)} [$inst getName]]
}

# Keep a first synchronizer stage off the end of its run, as stitching does,
# by moving the last flop that is none behind it
proc end_on_plain_flop {run} {
  if {![first_sync_stage [lindex $run end]]} {
    return $run
  }
  for {set index [expr {[llength $run] - 2}]} {$index >= 0} {incr index -1} {
    set inst [lindex $run $index]
    if {![first_sync_stage $inst]} {
      return [concat [lreplace $run $index $index] [list $inst]]
    }
  }
  error "a run of a scan chain holds only first synchronizer stages"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc move_input {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Regroup each chain's run on one tree so that the flops of one leaf follow
# each other, the leaves in the order in which the stitched chain reached
# them. A shift path between two leaves sees their skew as a hold miss, and
# padding such paths took most of the hold buffers. The chains keep their
# flops and lockup latches, so their lengths and inversions stay.
proc reorder_scan_chains {stitch_report reorder_report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Read the stitched order
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
  set chains [dict create]
  set report [open $stitch_report]
  foreach line [split [read $report] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\d+) (\d+) (flop|lockup) (\S+) (\S+)$} $line -> chain position kind name domain]} {
      error "unparsed line in $stitch_report: $line"
    }
    if {![dict exists $by_name $name]} {
      error "no instance $name of scan chain $chain"
    }
    dict lappend chains $chain [list $kind [dict get $by_name $name] $domain]
  }
  close $report
  if {[dict size $chains] == 0} {
    error "no scan chain in $stitch_report"
  }

  set output [open $reorder_report w]
  set before 0
  set after 0
  set orphans {}
  foreach chain [lsort -integer [dict keys $chains]] {
    set elements [dict get $chains $chain]

    # Split the chain at its lockup latch into runs on one tree
    set runs {}
    set run {}
    set domains {}
    set lockups {}
    foreach element $elements {
      lassign $element kind inst domain
      if {$kind eq "lockup"} {
        lappend runs $run
        lappend lockups [list $inst $domain]
        set run {}
      } else {
        if {![llength $run]} {
          lappend domains $domain
        }
        lappend run $inst
      }
    }
    lappend runs $run

    # Regroup each run
    set head_net [[[lindex $runs 0 0] findITerm SI] getNet]
    set new_runs {}
    foreach run $runs {
      incr before [leaf_changes $run]
      set regrouped [end_on_plain_flop [group_by_leaf $run]]
      if {[llength $regrouped] != [llength $run] || [lsort $regrouped] ne [lsort $run]} {
        error "regrouping changed the flops of chain $chain"
      }
      incr after [leaf_changes $regrouped]
      lappend new_runs $regrouped
    }

    # Stitch again from the chain's head, noting buffers that fed a scan input
    set previous_net $head_net
    set position 0
    for {set index 0} {$index < [llength $new_runs]} {incr index} {
      if {$index > 0} {
        lassign [lindex $lockups [expr {$index - 1}]] latch change
        set last_flop [lindex $new_runs [expr {$index - 1}] end]
        move_input [$latch findITerm D] $previous_net
        move_input [$latch findITerm CLK] [[$last_flop findITerm CLK] getNet]
        set location [$last_flop getLocation]
        $latch setLocation [lindex $location 0] [lindex $location 1]
        $latch setPlacementStatus PLACED
        set previous_net [[$latch findITerm Q] getNet]
        puts $output "$chain $position lockup [string map {\\ {}} [$latch getName]] $change"
      }
      set domain [lindex $domains $index]
      foreach inst [lindex $new_runs $index] {
        set scan_input [$inst findITerm SI]
        set old_driver [net_driver [$scan_input getNet]]
        if {$old_driver ne "" && [string match BUF* [[$old_driver getMaster] getName]]} {
          lappend orphans $old_driver
        }
        move_input $scan_input $previous_net
        puts $output "$chain $position flop [string map {\\ {}} [$inst getName]] $domain"
        set previous_net [[$inst findITerm QN] getNet]
        incr position
      }
    }
    set tail [$block findInst "scan_out_buffer_$chain"]
    if {$tail eq "NULL"} {
      error "no scan output buffer of chain $chain"
    }
    move_input [$tail findITerm A] $previous_net
  }
  close $output

  # Remove the buffers that now drive nothing, and those behind them
  set removed 0
  while {[llength $orphans]} {
    set next {}
    foreach inst [lsort -unique $orphans] {
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL" && ([llength [$output_net getITerms]] > 1 || [llength [$output_net getBTerms]])} {
        continue
      }
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$output_net ne "NULL"} {
        odb::dbNet_destroy $output_net
      }
      incr removed
      set driver [net_driver $input_net]
      if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        lappend next $driver
      }
    }
    set orphans $next
  }
  puts "Scan chains regrouped by clock leaf: $before leaf changes before, $after after, $removed unloaded buffers removed"
}
