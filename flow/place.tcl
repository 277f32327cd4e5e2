# Global placement

source [file join [file dirname [info script]] common.tcl]
load_stage stitch

# Placement of record
global_placement -skip_io -timing_driven -routability_driven -density $level_place_density

# Port buffers, electrical and timing repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup

# Legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports and views for the checks
report_stage_timing place
report_design_area
write_def $build_dir/place.def
write_verilog $build_dir/place.v

save_stage place
