# Global and detailed routing

source [file join [file dirname [info script]] common.tcl]
load_stage cts

# Layers
set_routing_layers -signal $level_min_layer-$level_max_layer -clock M4-$level_max_layer
set_global_routing_layer_adjustment $level_min_layer-$level_max_layer 0.25

# Keep the top's south strip off the layers above its buses
# The ingress and egress buses run along the strip on M4 and M5 in the bus plan, so the global router gets no
# capacity on the layers that the level names above them there (M6 and M7; the level settings give the reason).
if {$level eq "crypto_tile"} {
  set die [[ord::get_db_block] getDieArea]
  set strip [list 0 0 [ord::dbu_to_microns [$die xMax]] $level_south_strip]
  foreach layer $level_strip_closed_layers {
    set_global_routing_region_adjustment $strip -layer $layer -adjustment 1.0
  }
  puts "route: $level_strip_closed_layers closed in the south strip ($strip)"
}

# Global route and repair on its wires
global_route -guide_file $build_dir/route.guide -congestion_iterations 50 \
  -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
set hold_margin [expr {[info exists level_hold_margin] ? $level_hold_margin : 5}]
# Electrical repair comes first on the global route's wires, so that setup repair times the buffers that it puts
# in. It ran only inside the shift-mode hold repair before, after setup repair: at the top it put in about 2,800
# buffers there and resized cells on repaired paths, and the top read -178.9 ps at global route and +3.1 ps at
# the final stage (run int-2) against +161.6 ps and +184.4 ps with this order (run trial-a).
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin
detailed_placement
global_route -end_incremental -guide_file $build_dir/route.guide
estimate_parasitics -global_routing
report_stage_timing global_route

# Detailed route
detailed_route -output_drc $build_dir/route.drc -bottom_routing_layer $level_min_layer \
  -top_routing_layer $level_max_layer -droute_end_iter 64

# Stop on violations that the router left
set report [open $build_dir/route.drc]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$markers} {
  error "detailed route left $markers violations, listed in $build_dir/route.drc"
}

# Fill and supplies
filler_placement {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement -verbose

write_def $build_dir/route.def
save_stage route
