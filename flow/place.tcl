# Global placement

source [file join [file dirname [info script]] common.tcl]
load_stage stitch

# Placement of record
global_placement -skip_io -timing_driven -routability_driven -density $level_place_density

# Spare clusters
source [file join $flow_dir spares.tcl]
add_spares

# Port buffers, electrical and timing repair
# The port buffering passes a port that case analysis holds constant, so the scan ports are freed for it and
# held again after. Without its own buffer, scan_en met logic at the port wherever its minimum input delay left
# no hold buffer in front.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_in[*]}]
buffer_ports -inputs -outputs
read_constraints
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
