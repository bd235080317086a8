# Layout settings

# Inputs and outputs
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/spex.v"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set report_dir [file join $layout_dir reports]
file mkdir $layout_dir $report_dir
set top spex
set thread_count 4

# Kit views
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set vt_flavors {L R SL}
set cell_lefs {}
foreach flavor $vt_flavors {
  lappend cell_lefs [file join $lef_dir asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
set macro_masters {fakeram7_2048x39 fakeram7_128x64 fakeram_256x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs [file join $lef_dir $master.lef]
  lappend macro_libs [file join $lib_dir $master.lib]
}

# Slow corner libraries, every Vt, then the macros
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend slow_libs [file join $lib_dir asap7sc7p5t_[format $group $vt]]
  }
}
set slow_libs [concat $slow_libs $macro_libs]
set rc_script [file join $platform_dir setRC.tcl]

# Keep repairs off the weakest cells, as the platform and synthesis do, and off
# the scan, clock gate and latch cells, which only the scan stages place.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DLL* DHL*}

# Floorplan
set site asap7sc7p5t
set target_utilization 0.54
set utilization_tolerance 0.02
# Synthesized cell area grows by this much through scan swap, repair, tree and
# hold buffers: 21,073 um2 routed over 17,145 um2 synthesized in layout R5,
# the first at four antennas (1.21 at two antennas, in sign-off run S4).
set growth_allowance 1.23
set aspect_target 1.09
set aspect_limit 1.10
set core_margin 2.16
set x_grid 0.432
set y_grid 2.16
set west_band 32.0
set ring_channel 20.0
set min_side_channel 14.0
set min_north_south_channel 18.0
set egress_strip 20.0
set macro_halo_x 2.16
set macro_halo_y 1.08

# Wells and tracks
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set hor_pin_layer M4
set ver_pin_layer M5

# Routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set power_only_layers {M8 M9}

# Power grid
set rail_width 0.018
set m5_width 0.216
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 6.25
# Each rail's bumps sit on a strap, since the bump pitch is an odd multiple of half the top pitch.
set bump_pitch 50.0
set top_width 1.6
set top_pitch 10.0
# The SRAMs draw three to six times the logic's power density through their M4 pins.
set macro_m5_width 0.504
set macro_m5_pitch 2.7
set macro_m6_width 0.288
set macro_m6_pitch 5.4
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Placement
set place_density 0.62
set place_seed 1

# Scan
set scan_chains 16
set lockup_master DLLx1_ASAP7_75t_R
set scan_enable_fanout 24
set scan_excluded_paths {u_tap.*}
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# Stop a stage on any message from the constraints, because a constraint that
# matches nothing is only a warning to the timer.
proc read_constraints {sdc} {
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  if {[regexp -nocase {\[(warning|error)} $messages]} {
    error "constraints in $sdc gave the messages above"
  }
}

# Open a saved stage with its timing views
proc open_stage {db} {
  global slow_libs dont_use_cells func_sdc rc_script m8_resistance m9_resistance
  read_db $db
  foreach lib $slow_libs {
    read_liberty $lib
  }
  set_dont_use $dont_use_cells
  read_constraints $func_sdc
  source $rc_script
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}
