# Power grid

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
open_stage [file join $layout_dir 1_floorplan.odb]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the core
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]

# Place the M8 and M9 straps so that every bump of each rail lands on one
set top_spacing [expr {$top_pitch / 2 - $top_width}]
set top_offset [expr {fmod($bump_pitch / 4, $top_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $top_width -pitch $top_pitch -spacing $top_spacing -offset $top_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $top_width -pitch $top_pitch -spacing $top_spacing -offset $top_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Spread the V6 and V8 cuts, because the default arrays break the kit's via spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Straps across the macros down to their M4 supply pins
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo {0 0}
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 4}]
add_pdn_stripe -grid macros -layer M6 -width $macro_m6_width -pitch $macro_m6_pitch -offset [expr {$macro_m6_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen -failed_via_report [file join $report_dir pdn_failed_vias.rpt]

# Drop each V6 array that a wider array of the same net overlaps. Where an M7
# strap meets the edge of a macro's grid, the two grids and their joint leave
# three arrays a few tens of nm apart, whose cuts break the cut spacing rule.
set block [ord::get_db_block]
set covered {}
foreach net_name {VDD VSS} {
  set arrays {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [string match via6_7_* [[$sbox getBlockVia] getName]]} {
        lappend arrays [list $sbox [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  foreach array $arrays {
    lassign $array sbox x0 y0 x1 y1
    foreach other $arrays {
      lassign $other other_sbox other_x0 other_y0 other_x1 other_y1
      if {$other_x1 - $other_x0 > $x1 - $x0 && $other_x0 <= $x1 && $other_x1 >= $x0 && $other_y0 <= $y1 && $other_y1 >= $y0} {
        lappend covered $sbox
        break
      }
    }
  }
}
foreach sbox $covered {
  odb::dbSBox_destroy $sbox
}
puts "Dropped [llength $covered] covered V6 arrays of the supply grid"

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [file join $report_dir power_grid_$net.rpt]
}

write_db [file join $layout_dir 2_pdn.odb]
write_def [file join $layout_dir 2_pdn.def]
