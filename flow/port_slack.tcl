# Output port slack of a final layout

source [file join [file dirname [info script]] common.tcl]
set mode $::env(MODE)

# Final layout at both corners, as the stages time it
set database $build_dir/final.odb
set spef $build_dir/views/$level.spef
foreach file [list $database $spef] {
  if {![file isfile $file]} {
    error "port_slack: no $file"
  }
}
read_db $database
read_timing

# Parasitics, constraints and parasitics again, as the final stage reads them
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_mode_constraints [file dirname $flow_dir]/constraints/$level.$mode.sdc constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Worst path to each output port, setup at the slow corner and hold at the fast one
# A port that a tie cell drives has no path, and is listed as untimed.
set ports [lsort [lmap port [all_outputs] { get_full_name $port }]]
set report_file $build_dir/port_slack.$mode.txt
set report [open $report_file w]
puts $report "level $level"
puts $report "mode $mode"
puts $report "ports [llength $ports]"
foreach {check side corner} {setup max slow hold min fast} {
  set slacks {}
  foreach end [find_timing_paths -path_delay $side -scene $corner -to [all_outputs] -endpoint_path_count 1 \
      -group_path_count [expr {2 * [llength $ports]}]] {
    set port [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $slacks $port] || $slack < [dict get $slacks $port]} {
      dict set slacks $port $slack
    }
  }
  foreach port $ports {
    if {[dict exists $slacks $port]} {
      puts $report [format "%s %s %s %.3f" $check $corner $port [dict get $slacks $port]]
    } else {
      puts $report [format "%s %s %s untimed" $check $corner $port]
    }
  }
  set worst [expr {[dict size $slacks] ? [format %.1f [tcl::mathfunc::min {*}[dict values $slacks]]] : "none"}]
  puts "port_slack: $mode $check at $corner, [dict size $slacks] of [llength $ports] output ports timed, worst $worst ps"
}
close $report
puts "port_slack: wrote $report_file"
