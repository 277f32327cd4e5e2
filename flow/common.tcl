# Flow settings and loaders

# Paths
set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
source $flow_dir/levels/$level.tcl

# Bus pin plan
# Engine request pins and the dispatch pins of the near pair share one height above the partitions' common
# south edge, so that the near-pair buses cross the 12 um channels straight on M4. The engine's control pins lie
# below its request pins and its response pins above them, all clear of the microcode store in its south-east
# corner.
set request_pins_y0 96.0
set response_pins_y0 114.0
set bus_pin_pitch 0.096
set control_pins_y0 88.8

# Macros of each level, by master
set macro_masters {
  cipher_engine    {fakeram_256x128 fakeram7_64x256 fakeram_256x64}
  session_dispatch {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
  crypto_tile      {}
}
set partitions {cipher_engine session_dispatch}

# Library files of one corner
proc corner_libraries {corner} {
  global lib_dir level macro_masters partitions build_dir
  set process [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz \
                                $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_220122.lib.gz]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach master [dict get $macro_masters $level] {
    lappend files $lib_dir/$master.lib
  }
  if {$level eq "crypto_tile"} {
    foreach partition $partitions {
      lappend files [file dirname $build_dir]/$partition/views/$partition.$corner.lib
    }
  }
  return $files
}

# Technology and cell views
proc read_physical {} {
  global lef_dir level macro_masters partitions build_dir
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master [dict get $macro_masters $level] {
    read_lef $lef_dir/$master.lef
  }
  if {$level eq "crypto_tile"} {
    foreach partition $partitions {
      read_lef [file dirname $build_dir]/$partition/views/$partition.lef
    }
  }
}

# Timing views at both corners
proc read_timing {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Wire parasitics
proc set_wire_values {} {
  global platform_dir level
  source $platform_dir/setRC.tcl

  # Give the power layers a resistance, which the platform leaves out, so that grid analysis can run.
  if {$level eq "crypto_tile"} {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  }
}

# Cut resistances in ohms
# These are the platform's via values for estimates, which the technology LEF lacks. Sign-off extracts with
# them, so the flow's extraction does too.
set cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Parasitics of a routed layout, from its DEF
# Sign-off's extractor runs in a session of its own, because the layout tool's extraction read 8% more
# capacitance than it on the same wires and rules.
proc extract_routed {def spef} {
  global flow_dir
  set log [file rootname $spef].extract.log
  file delete -force $spef
  puts "extract: $def to $spef, log $log"
  exec env DEF=$def SPEF=$spef openroad -exit -no_init -no_splash -threads 1 $flow_dir/extract.tcl >$log 2>@1
  if {![file exists $spef]} {
    error "extraction wrote no $spef, see $log"
  }
}

# Routed parasitics at both corners, around a second reading of the constraints
# The port budgets take their reference register from the clock arrivals when the constraints are read, so they
# are read again once the wires are in, as sign-off reads them. Loads that they set count after the parasitics
# are read once more.
proc read_routed_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_constraints
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Tool settings kept apart from the flow, by name
proc run_hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)]} return
  set file $::env(LAYOUT_HOOKS)/$name.tcl
  if {[file exists $file]} {
    puts "hook: $file"
    uplevel #0 [list source $file]
  }
}

# Constraints of the functional mode
proc read_constraints {} {
  global flow_dir level
  read_sdc [file dirname $flow_dir]/constraints/$level.func.sdc
  run_hook constraints
}

# Hold repair of the scan shift paths
# The functional constraints hold scan_en low, so the scan enable tree and the shift paths get no hold repair
# under them. The shift constraints are read for one hold repair, and the functional ones again after it.
proc repair_shift_hold {margin} {
  global flow_dir level
  unset_case_analysis [get_ports scan_en]
  read_sdc [file dirname $flow_dir]/constraints/$level.shift.sdc
  run_hook constraints
  set_propagated_clock [all_clocks]

  # Repair the scan enable tree's slew and load
  # The functional constraints hold scan_en low, so the electrical repair there skips its nets, which sign-off
  # judges in shift mode.
  puts "shift: electrical repair under constraints/$level.shift.sdc"
  repair_design
  puts "shift: hold repair under constraints/$level.shift.sdc"
  # The shift constraints see the functional paths with nine tenths of the period to spare. Where the rows are
  # full, hold repair makes room by downsizing and rebuffering cells on such paths, which a level can forbid.
  set options {}
  if {[info exists ::level_shift_hold_keep_sizes] && $::level_shift_hold_keep_sizes} {
    lappend options -skip_size_down
  }
  repair_timing -hold -hold_margin $margin {*}$options
  read_constraints
  set_propagated_clock [all_clocks]
}

# Cells the flow may not add
proc set_barred_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG* DFFL* DFFASRHQN*}
}

# Design after a stage
proc load_stage {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
  read_timing

  # Port budgets count from the tree once it is built
  if {$stage in {cts route eco final}} {
    set ::clock_tree_built 1
  }
  read_constraints
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
  set_wire_values
  set_barred_cells
  set_routing_layers -signal $::level_min_layer-$::level_max_layer
}

# Design after a stage, saved
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  puts "saved $build_dir/$stage.odb"
}

# Timing report of a stage: setup at the slow corner, hold at the fast one
proc report_stage_timing {stage} {
  global build_dir
  set setup [worst_slack -max -scene slow]
  set hold [worst_slack -min -scene fast]
  set report $build_dir/$stage.timing.rpt
  set file [open $report w]
  puts $file [format "setup_slack_slow_ps %.1f" $setup]
  puts $file [format "hold_slack_fast_ps %.1f" $hold]
  close $file
  report_tns -max >> $report
  report_checks -path_delay max -scene slow -group_path_count 20 -format end >> $report
  report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay min -scene fast -group_path_count 5 -format end >> $report
  puts [format "stage %s: worst setup slack %.1f ps (slow), worst hold slack %.1f ps (fast)" $stage $setup $hold]
}
