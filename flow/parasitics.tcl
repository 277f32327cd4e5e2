# Parasitics of one corner

source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)

# Read the routed layout
# The DEF is read rather than the database, because the final stage saves its database after its own
# extraction, which drops the router's patches.
read_physical
read_def $build_dir/final.def

# Give the cut layers the kit's via resistances
# The technology LEF leaves every cut at zero ohms. The platform's wire settings give them in kilohms a cut.
set file [open $platform_dir/setRC.tcl]
set vias {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    lappend vias $via
  }
}
close $file
if {![llength $vias]} {
  error "parasitics: no via resistance in $platform_dir/setRC.tcl"
}
puts "parasitics: via resistances of $vias from $platform_dir/setRC.tcl"

# Extract with the kit's rules
# The ASAP7 rules hold a single model, so every corner takes model 0 and the three files agree.
set model [dict get {slow 0 typical 0 fast 0} $corner]
define_process_corner -ext_model_index $model $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/views/$level.$corner.spef
puts "parasitics: wrote $build_dir/views/$level.$corner.spef"
