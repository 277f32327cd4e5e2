# Final views: layout, netlist, parasitics and abstract

source [file join [file dirname [info script]] common.tcl]
load_stage eco
file mkdir $build_dir/views

# Layout and netlist, written ahead of extraction
write_def $build_dir/final.def
write_verilog $build_dir/views/$level.v

# Parasitics
extract_routed $build_dir/final.def $build_dir/views/$level.spef
read_routed_parasitics $build_dir/views/$level.spef

# Abstract of a partition
# A level may name its own script for the abstract, such as one that keeps the shapes along the edges where
# its pins lie under an occupied layer.
if {$level in $partitions} {
  if {[info exists ::env(ABSTRACT_SCRIPT)]} {
    source $::env(ABSTRACT_SCRIPT)
  } else {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
  }
}

# Timing at the end
report_stage_timing final

save_stage final
