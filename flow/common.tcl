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

# Constraints of one mode, with the output budgets timed as sign-off times them
# An output delay with a reference pin counts from that register's clock arrival. Sign-off takes the register's
# late arrival for setup and its early one for hold, with no credit for the clock tree that the path shares with
# the register. The layout tool takes the early arrival for setup and the late one for hold, with that credit,
# so it read every output port worse than sign-off, by up to the spread between the two arrivals. The SDC files
# stay as sign-off reads them, and each such delay is corrected port by port once the file and the hook are
# read, against the reference register that this reading chose.
proc read_mode_constraints {file {hook ""}} {
  set ::output_delay_calls {}
  rename ::set_output_delay ::flow_set_output_delay
  proc ::set_output_delay {args} {
    lappend ::output_delay_calls $args
    uplevel 1 [list ::flow_set_output_delay {*}$args]
  }
  try {
    read_sdc $file
  } finally {
    rename ::set_output_delay {}
    rename ::flow_set_output_delay ::set_output_delay
  }
  if {$hook ne ""} {
    run_hook $hook
  }
  correct_output_delays $::output_delay_calls

  # Widen the hold uncertainty by a repair margin
  # The repair pads endpoints beyond a positive hold margin for coupling and variation that sign-off does not
  # model, so a stage that must keep hold slack in hand adds it to the constraints' hold uncertainty instead.
  if {[info exists ::hold_margin_uncertainty]} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {set_clock_uncertainty -hold ([0-9.]+) (\[get_clocks [^]]+\])} $text -> uncertainty clocks]} {
      error "no hold uncertainty in $file"
    }
    set_clock_uncertainty -hold [expr {$uncertainty + $::hold_margin_uncertainty}] [subst $clocks]
  }
}

# Corners that set the output budgets: setup at the slow corner and hold at the fast one
# One output delay holds at every corner of a session. Where a session has both corners, setup is signed off at
# the slow one and hold at the fast one, so those set the corrections. A session of one corner takes its own.
proc budget_scenes {} {
  set names [lmap scene [get_scenes] { get_name $scene }]
  if {[llength $names] == 1} {
    return [list max $names min $names]
  }
  if {"slow" ni $names || "fast" ni $names} {
    error "output budgets: no slow and fast corner among the scenes $names"
  }
  return {max slow min fast}
}

# Early and late clock arrival at a register clock pin, from the clock's rising edge
proc clock_pin_arrival {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  set name [get_name $clock]
  if {![regexp -line "^\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $early]
      || ![string is double -strict $late]} {
    error "output budgets: no arrival of $name at [get_full_name $pin] in scene $scene"
  }
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

# Required time of the worst path to each of these ports, by port name
proc port_required_times {names side scene} {
  set required {}
  foreach end [find_timing_paths -path_delay $side -scene $scene -to [get_ports $names] \
      -endpoint_path_count 1 -group_path_count [expr {2 * [llength $names]}]] {
    dict set required [get_full_name [get_property $end endpoint]] [get_property $end required]
  }
  return $required
}

# Correct each output delay that has a reference pin
# The delay is first stated against the clock edge alone, less the arrival that sign-off takes at the reference
# register, which gives sign-off's required time at each port. It is then stated against the register again,
# less the difference between that required time and the layout tool's. The budget so keeps following the
# register's arrival when a stage changes the tree or its wire estimates after reading the constraints.
proc correct_output_delays {calls} {
  set scenes [budget_scenes]

  # Read the calls
  set budgets {}
  set plain {}
  foreach call $calls {
    set args $call
    unset -nocomplain keys flags
    sta::parse_key_args "set_output_delay" args keys {-clock -reference_pin} \
      flags {-rise -fall -max -min -clock_fall -source_latency_included -network_latency_included -add_delay}
    set given [lmap flag [array names flags] { if {$flags($flag) ne "0"} { set flag } else continue }]
    lassign $args delay ports
    set names [lmap port [get_ports $ports] { get_full_name $port }]
    if {![info exists keys(-reference_pin)]} {
      lappend plain {*}$names
      continue
    }
    foreach flag {-clock_fall -add_delay -source_latency_included -network_latency_included} {
      if {$flag in $given} {
        error "output budgets: $flag with a reference pin is not supported ([lrange $names 0 2])"
      }
    }
    set sides [lmap side {max min} { if {"-$side" in $given} { set side } else continue }]
    if {![llength $sides]} {
      set sides {max min}
    }
    set edges [lmap edge {-rise -fall} { if {$edge in $given} { set edge } else continue }]
    foreach side $sides {
      lappend budgets [list $side $edges $delay [get_clocks $keys(-clock)] [get_pins $keys(-reference_pin)] $names]
    }
  }
  if {![llength $budgets]} return
  foreach name [lsort -unique $plain] {
    foreach budget $budgets {
      if {$name in [lindex $budget end]} {
        error "output budgets: $name has output delays with and without a reference pin"
      }
    }
  }

  # Read the layout tool's required times, behind the tree where it is built
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set ports [dict create max {} min {}]
  foreach budget $budgets {
    dict lappend ports [lindex $budget 0] {*}[lindex $budget end]
  }
  set tool {}
  foreach side {max min} {
    if {[llength [dict get $ports $side]]} {
      dict set tool $side [port_required_times [dict get $ports $side] $side [dict get $scenes $side]]
    }
  }

  # State the delays against the clock edge, less sign-off's arrival
  foreach budget $budgets {
    lassign $budget side edges delay clock pin names
    lassign [clock_pin_arrival $pin $clock [dict get $scenes $side]] early late
    set arrival [expr {$side eq "max" ? $late : $early}]
    ::set_output_delay -clock $clock -$side {*}$edges [expr {$delay - $arrival}] [get_ports $names]
  }
  set signoff {}
  foreach side [dict keys $tool] {
    dict set signoff $side [port_required_times [dict get $ports $side] $side [dict get $scenes $side]]
  }

  # State them against the register again, corrected by the difference
  foreach budget $budgets {
    lassign $budget side edges delay clock pin names
    set corrections {}
    foreach name $names {
      if {![dict exists $tool $side $name] || ![dict exists $signoff $side $name]} continue
      set correction [expr {[dict get $signoff $side $name] - [dict get $tool $side $name]}]
      ::set_output_delay -clock $clock -reference_pin $pin -$side {*}$edges [expr {$delay - $correction}] \
        [get_ports $name]
      lappend corrections $correction
    }
    set scene [dict get $scenes $side]
    if {[llength $corrections]} {
      puts [format "output budgets: %d of %d ports, %s at %s from %s: %+.1f to %+.1f ps" [llength $corrections] \
        [llength $names] $side $scene [get_full_name $pin] [tcl::mathfunc::min {*}$corrections] \
        [tcl::mathfunc::max {*}$corrections]]
    } else {
      puts "output budgets: [llength $names] ports without a path, $side, stated against the clock edge"
    }
  }
}

# Constraints of the functional mode
proc read_constraints {} {
  global flow_dir level
  read_mode_constraints [file dirname $flow_dir]/constraints/$level.func.sdc constraints
}

# Hold repair of the scan shift paths
# The functional constraints hold scan_en and the scan inputs low, so the scan enable tree and the shift paths
# get no hold repair under them. The shift constraints are read for one hold repair, and the functional ones
# again after it.
proc repair_shift_hold {margin} {
  global flow_dir level
  unset_case_analysis [get_ports {scan_en scan_in[*]}]
  read_mode_constraints [file dirname $flow_dir]/constraints/$level.shift.sdc constraints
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
