# Timing repair round on the routed design

source [file join [file dirname [info script]] common.tcl]
load_stage route

# Parasitics of the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_before.spef
}
report_stage_timing eco_before

# Named edits of a level
# Edits in eco/LEVEL/before_repair go ahead of the repairs, which then time their result; edits in
# eco/LEVEL/after_repair come after them, so that the repairs cannot undo them. Edits in eco/LEVEL/after_route
# act on the routed wires, and their changes are routed in a second pass.
proc edits {folder} {
  global flow_dir level
  lsort [glob -nocomplain [file dirname $flow_dir]/eco/$level/$folder/*.tcl]
}
proc source_edits {folder} {
  foreach edit [edits $folder] {
    puts "eco: $edit"
    uplevel #0 [list source $edit]
  }
}

# Route the changes while violations remain
# The router can stop with a few violations left on a crowded patch. A further call goes on from its wires,
# and the wires of the nets at the violations are taken up first, so that they are routed anew.
proc route_changes {} {
  global build_dir level_min_layer level_max_layer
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
}

# Edits, repair and route
remove_fillers
global_route -start_incremental
source_edits before_repair
set hold_margin [expr {[info exists level_hold_margin] ? $level_hold_margin : 5}]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin
source_edits after_repair
detailed_placement
global_route -end_incremental -guide_file $build_dir/eco.guide
route_changes

# Edits on the routed wires, and their route
if {[llength [edits after_route]]} {
  global_route -start_incremental
  source_edits after_route
  detailed_placement
  global_route -end_incremental -guide_file $build_dir/eco_after_route.guide
  route_changes
}
filler_placement {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect

write_def $build_dir/eco.def
save_stage eco
