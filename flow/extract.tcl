# Parasitics of a routed layout

source [file join [file dirname [info script]] common.tcl]
set def $::env(DEF)
set spef $::env(SPEF)

# Layout from its DEF
read_physical
read_def $def

# Give the cut layers the platform's via resistances, which the technology LEF leaves out.
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extraction by the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
puts "extract: wrote $spef"
