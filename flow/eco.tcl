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
# Keep the margins that a later metal-only change needs
set hold_margin $level_routed_hold_margin
set setup_margin $level_routed_setup_margin
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin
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
