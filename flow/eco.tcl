# Timing repair round on the routed design

source [file join [file dirname [info script]] common.tcl]
load_stage route

# Parasitics of the routed wires
extract_routed $build_dir/route.def $build_dir/eco_before.spef
read_routed_parasitics $build_dir/eco_before.spef
report_stage_timing eco_before

# Edits of a named change, then repair
remove_fillers
global_route -start_incremental
foreach edit [lsort [glob -nocomplain [file dirname $flow_dir]/eco/$level/*.tcl]] {
  puts "eco: $edit"
  source $edit
}
# Take out hold buffers on paths that fail setup
# The tree stage pads hold on estimated wires and clock arrivals, and on some port paths the routed layout leaves
# far more hold slack than that padding was for while setup fails. The setup repair never takes out a hold
# buffer, so such a path loses each one, nearest the endpoint first, whose delay at FF its endpoint's hold margin
# can spare; one that it cannot spare stays, and the search goes on towards the start.
proc trim_hold_buffers {setup_margin hold_margin} {
  set trimmed {}
  foreach setup_path [find_timing_paths -path_delay max -scene slow -slack_max $setup_margin \
      -group_path_count 200 -endpoint_path_count 1] {
    set endpoint [get_property $setup_path endpoint]
    set hold_path [lindex [find_timing_paths -path_delay min -scene fast -to $endpoint] 0]
    if {$hold_path eq ""} continue
    set slack [get_property $hold_path slack]
    set points [get_property $hold_path points]
    set delays {}
    for {set index 1} {$index < [llength $points]} {incr index} {
      set pin [get_property [lindex $points $index] pin]
      set inst [get_property $pin full_name]
      if {![regexp {^(hold\d+)/Y$} $inst -> name]} continue
      set delay [expr {[get_property [lindex $points $index] arrival] - \
        [get_property [lindex $points [expr {$index - 1}]] arrival]}]
      lappend delays [list $name $delay]
    }
    foreach entry [lreverse $delays] {
      lassign $entry name delay
      if {$slack - $delay < $hold_margin} continue
      if {$name in $trimmed} continue
      lappend trimmed $name
      set slack [expr {$slack - $delay}]
    }
  }
  if {[llength $trimmed]} {
    remove_buffers [get_cells $trimmed]
  }
  puts "eco: took out [llength $trimmed] hold buffers on paths short of setup"
}

# Keep the margins that a later metal-only change needs
set ::hold_margin_uncertainty $level_routed_hold_margin
read_constraints
set_propagated_clock [all_clocks]
trim_hold_buffers $level_routed_setup_margin 2.0
repair_design
repair_timing -setup -setup_margin $level_routed_setup_margin
repair_timing -hold -hold_margin $level_hold_margin
repair_shift_hold $level_hold_margin

# Take out the hold buffers that the repairs left beyond the hold margin
# Setup repair speeds up cells on such a path, and the hold repair that follows pads it again with whole buffers,
# which can leave more hold slack than the margin needs while setup misses its own.
trim_hold_buffers $level_routed_setup_margin 2.0
unset ::hold_margin_uncertainty
read_constraints
set_propagated_clock [all_clocks]
detailed_placement
global_route -end_incremental -guide_file $build_dir/eco.guide

# Route the changes while violations remain
# The router can stop with a few violations left on a crowded patch. A further call goes on from its wires,
# and the wires of the nets at the violations are taken up first, so that they are routed anew.
set block [ord::get_db_block]
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $build_dir/eco.drc -bottom_routing_layer $level_min_layer \
    -top_routing_layer $level_max_layer -droute_end_iter 64
  set report [open $build_dir/eco.drc]
  set text [read $report]
  close $report
  set markers [regexp -all {violation type} $text]
  puts "eco: detailed route call $call left $markers violations"
  if {!$markers} break
  foreach name [lsort -unique [regexp -all -inline {net:(\S+)} $text]] {
    if {[string match net:* $name]} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Stop on violations that the router left
if {$markers} {
  error "detailed route left $markers violations, listed in $build_dir/eco.drc"
}
filler_placement {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect

write_def $build_dir/eco.def
save_stage eco
