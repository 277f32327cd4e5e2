# Synthesis of one level

# Settings
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(NUM_THREADS)
file mkdir $out_dir

# Sources from the level's file list
# Drop the simulation models of the SRAMs, which come from Liberty here, and keep the partitions of the top as
# boxes that their own runs build.
set sources {}
set list [open $::env(FILE_LIST)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  if {[string match "*rtl/macros/*" $line]} continue
  lappend sources $line
}
close $list
set boxes $::env(BOXES)

# Slow libraries, all three thresholds, macros last
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] {
      read_liberty $file
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach file $::env(MACRO_LIBS) {
  read_liberty $file
}

# Cells left to the flow
# DFFHQx4 has no scan twin, so every flop maps to a DFFHQN that the flow swaps for its SDFH twin.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG* DFFASRHQN*}
set clock_gate [expr {[info exists ::env(CLOCK_GATE)] ? $::env(CLOCK_GATE) : ""}]
if {$clock_gate ne ""} {
  set barred [lsearch -all -inline -not -exact $barred ICG*]
}
set_dont_use $barred

# Clock gates
# A level that names a gate cell has its register enables turned into gates of that cell. Their test enable
# comes out tied low, and the scan stage of the layout joins it to scan_en.
if {$clock_gate ne ""} {
  set_clock_gating -cells $clock_gate
}

# Registers
# Keep every register of the RTL under its name and in its polarity, so that the register-level checks pair
# the netlist with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Margin
# Add 5% of derate over the layout's, which leaves room for what placement loses.
set_layout_estimate -figures {derate 0.05}

# Sources
set box_options {}
foreach box $boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $design {*}$box_options {*}$sources

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC)

# Build
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 -format end > $out_dir/timing.rpt
report_checks > $out_dir/worst_path.rpt
write_netlist $out_dir/synth.v
