# Slack of the residency's pair search on a final layout

source [file join [file dirname [info script]] common.tcl]
set cell_lists $::env(CELL_LISTS)

# Final layout with the hand-off parasitics, as the port slack session reads it
set database $build_dir/final.odb
set spef $build_dir/views/$level.spef
foreach file [list $database $spef] {
  if {![file isfile $file]} {
    error "pair search slack: no $file"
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

# Worst slack in ps of the paths that match, or none
proc worst {side scene args} {
  set paths [find_timing_paths -path_delay $side -scene $scene {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Clock pins of a register group of one engine's slots
proc slot_clocks {group engine} {
  set names {}
  for {set slot 0} {$slot < 8} {incr slot} {
    lappend names "u_residency.$group\\\[[expr {8 * $engine + $slot}]\\\]*/CLK"
  }
  return [get_pins $names]
}

# Each pair register, setup at the slow corner and hold at the fast one
foreach register {pair_slot_q[1] pair_slot_q[2] pair_engine_q[0] pair_engine_q[1] pair_valid_q
                  single_slot_q[0] single_slot_q[1] single_slot_q[2]} {
  set pin [get_pins "u_residency.[string map {[ \\[ ] \\]} $register]\$_DFF_P_/D"]
  if {![llength $pin]} {
    error "pair search slack: no register $register"
  }
  puts "endpoint $register setup_slow [worst max slow -to $pin] hold_fast [worst min fast -to $pin]"
}

# Paths that the rule changes: through each engine's entry cells into the pair slot
set slot_pins [get_pins {u_residency.pair_slot_q[1]$_DFF_P_/D u_residency.pair_slot_q[2]$_DFF_P_/D}]
for {set engine 0} {$engine < 4} {incr engine} {
  foreach list {entries shared} {
    set file [open $cell_lists/${list}_$engine.txt]
    set names [string trim [read $file]]
    close $file
    set through [get_pins -of_objects [get_cells $names] -filter "direction == output"]
    set line "engine $engine through $list ([llength $names] cells)"
    foreach group {slot_count slot_valid slot_pair older} {
      if {$group eq "older"} {
        set from [get_pins "u_residency.older\\\[$engine\\\]*/CLK"]
      } else {
        set from [slot_clocks $group $engine]
      }
      append line " $group [worst max slow -from $from -through $through -to $slot_pins]"
    }
    append line " hold_fast [worst min fast -through $through -to $slot_pins]"
    puts $line
  }
}
puts "pair search slack: done"
