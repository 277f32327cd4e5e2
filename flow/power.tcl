# Power grid

source [file join [file dirname [info script]] common.tcl]
load_stage pins

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails
proc add_rails {grid} {
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_connect -grid $grid -layers {M1 M2}
}

# Engine grid
# M5 straps are the engine's supply pins and cross the SRAMs' M4 rails, where the macro grid joins them.
if {$level eq "cipher_engine"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_rails core
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_connect -grid core -layers {M2 M5}
  define_pdn_grid -name sram -macro -cells [dict get $macro_masters $level] -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid sram -layers {M4 M5}
}

# Dispatch grid
# M6 straps are the partition's supply pins, above M5 straps that reach the cell rails and the SRAMs.
if {$level eq "session_dispatch"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_rails core
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Feed the queue register files over M5 straps at a quarter of the core pitch
  # Each is 8.4 um wide, so the core straps cross its M4 rails only once or twice, and its drop was the
  # partition's worst.
  define_pdn_grid -name queue -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {2.0 0.0 2.0 0.0}
  add_pdn_stripe -grid queue -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
  add_pdn_connect -grid queue -layers {M4 M5}
  add_pdn_connect -grid queue -layers {M5 M6}
  define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x32} -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid sram -layers {M4 M5}
}

# Partition instances of a master
proc partition_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "power: no instance of $master_name"
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Box of a partition's supply pins of one net, in um
proc supply_pin_span {inst net} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$inst findITerm $net] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($units)} }
}

# Top grid
# M8 and M9 carry the supply across the tile and drop by via stacks to the engines' M5 straps and the dispatch
# partition's M6 straps. The cut pitches keep the stacked V6 and V8 cuts at the deck's spacing, and 2.0 um is the
# widest M8 or M9 strap that the deck allows.
if {$level eq "crypto_tile"} {
  define_pdn_grid -name core -voltage_domains CORE
  add_rails core
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 24.0 -offset 4.0
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 8

  # Strap M9 at 6 um a net
  # Sign-off draws each partition's current at the middle of its supply pins, so a VDD strap is centred on the
  # middle of dispatch's M6 pins with VSS straps 3 um to either side. A strap's centre lies 3 um past the offset.
  set dispatch_pins [supply_pin_span [lindex [partition_instances session_dispatch] 0] VDD]
  set dispatch_middle [expr {([lindex $dispatch_pins 0] + [lindex $dispatch_pins 2]) / 2}]
  set m9_offset [expr {fmod($dispatch_middle - 3.0 + 600.0, 6.0)}]
  puts [format "power: M9 VDD strap on dispatch's pin middle at x = %.3f um, offset %.3f um" $dispatch_middle $m9_offset]
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset $m9_offset
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Feed the engines from narrow M8 rows
  # The engine's 0.12 um M5 supply pins are resistive, and the drop of the static analysis falls most where
  # a row of each net crosses the pins close to their middle. Rows of 0.544 um at the deck's 1.0 um spacing put
  # a stack of each net every 3.088 um along every pin, and a VSS row and the VDD row above it straddle the
  # pins' middle. The stacks under these rows have seven cut rows, and their 0.534 um M6 pads keep within the M6
  # width rules.
  set engine_pins [supply_pin_span [lindex [partition_instances cipher_engine] 0] VDD]
  set engine_middle [expr {([lindex $engine_pins 1] + [lindex $engine_pins 3]) / 2}]
  set engine_origin [lindex [[lindex [partition_instances cipher_engine] 0] getLocation] 1]
  set engine_middle [expr {$engine_middle - $engine_origin / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set m8_offset [expr {fmod($engine_middle - 0.772 + 300.0 * 3.088, 3.088)}]
  puts [format "power: engine M8 rows straddle the pins' middle at %.3f um, offset %.3f um" $engine_middle $m8_offset]
  define_pdn_grid -name engines -macro -cells cipher_engine -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid engines -layer M8 -width 0.544 -spacing 1.0 -pitch 3.088 -offset $m8_offset
  add_pdn_connect -grid engines -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 8
  add_pdn_connect -grid engines -layers {M8 M9} -cut_pitch 0.114

  # Join the engine pins at their middle
  # The analysis draws each engine pin's current at its middle, between the stacks of the two rows above. An M6
  # strap of each net across that middle joins every pin of its net there, and M7 straps take the current up to
  # the M8 rows, so the current no longer runs along the narrow pins to the stacks. The M7 straps clear the
  # stacks' M7 pads in both engine orientations, and also carry current north and south beside M9 over the
  # engines, where the top routes little M7.
  add_pdn_stripe -grid engines -layer M6 -width 0.288 -spacing 0.2 -pitch 10.0 -offset [expr {$engine_middle - 0.244}] \
    -number_of_straps 1
  add_pdn_stripe -grid engines -layer M7 -nets VSS -width 0.544 -pitch 5.4 -offset 3.0 -snap_to_grid

  # Keep 0.256 um between the M7 straps of the two nets
  # With 0.1 um between them, the grid generator left out seven VDD straps in eight after snapping them to the
  # M7 tracks, and gave no error.
  add_pdn_stripe -grid engines -layer M7 -nets VDD -width 0.544 -pitch 5.4 -offset 3.8 -snap_to_grid
  add_pdn_connect -grid engines -layers {M5 M6}
  add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid engines -layers {M7 M8} -cut_pitch {0.08 0.08}

  # Feed dispatch from M9
  # Two cut columns narrow each stack's M7 pad to 0.63 um, so the stacks under the dense M9 straps leave most M7
  # tracks over dispatch to the buses. M8 rows between dispatch's pin pairs spread its current across the M9 straps.
  define_pdn_grid -name dispatch -macro -cells session_dispatch -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid dispatch -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 4.485
  add_pdn_connect -grid dispatch -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2
  add_pdn_connect -grid dispatch -layers {M8 M9} -cut_pitch 0.114
}

# Build and check
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage power
