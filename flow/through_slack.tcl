# Worst slack through the drivers of named nets, and their arrivals

source [file join [file dirname [info script]] common.tcl]

# Final layout at both corners, as the stages time it
set database $build_dir/final.odb
set spef $build_dir/views/$level.spef
foreach file [list $database $spef] {
  if {![file isfile $file]} {
    error "through_slack: no $file"
  }
}
read_db $database
read_timing
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_mode_constraints [file dirname $flow_dir]/constraints/$level.func.sdc constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Setup at the slow corner and hold at the fast one, through each net's driver pin
set block [ord::get_db_block]
set report [open $::env(THROUGH_REPORT) w]
puts $report "# Worst slack through each net's driver, and its latest arrival at the slow corner, in ps: NET setup|hold|arrival PS"
foreach name $::env(THROUGH_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "through_slack: no net $name"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver eq ""} {
    error "through_slack: net $name has no driving cell pin"
  }
  set arrival [get_property [get_pins $driver] arrival_max]
  puts $report [format "%s arrival %.1f" $name $arrival]
  foreach {check side corner} {setup max slow hold min fast} {
    set paths [find_timing_paths -through [get_pins $driver] -path_delay $side -scene $corner]
    if {![llength $paths]} {
      error "through_slack: no $check path through $driver"
    }
    set slack [get_property [lindex $paths 0] slack]
    puts $report [format "%s %s %.1f" $name $check $slack]
    puts "through_slack: $name ($driver) $check at $corner [format %.1f $slack] ps"
  }
}
close $report
