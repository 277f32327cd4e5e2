# Floorplan and macro placement

source [file join [file dirname [info script]] common.tcl]

# Netlist
read_physical
read_timing
read_verilog $build_dir/synth.v
link_design $level
read_constraints
set_wire_values

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# Round a length down or up to a grid
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# Edge that holds the signal pins of a master
proc pin_side {master} {
  set width [expr {[$master getWidth] / double($::units)}]
  set left 0
  set right 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}]
    if {$center < $width / 2} { incr left } else { incr right }
  }
  expr {$left >= $right ? "west" : "east"}
}

# Orientation that turns the pins of a master to one side
proc facing {master side} {
  expr {[pin_side $master] eq $side ? "R0" : "MY"}
}

# Place a macro by its lower-left corner
proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round([snap_down $x $::site_width] * $::units)}] \
                    [expr {round([snap_down $y 0.048] * $::units)}]
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] ([[$inst getMaster] getName]) at [format {%.3f %.3f} $x $y] $orient"
}

# Size of a master in um
proc master_size {master} {
  list [expr {[$master getWidth] / double($::units)}] [expr {[$master getHeight] / double($::units)}]
}

# Macro instances of a master, by name
proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# Cell area with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set halo_area 0.0
set halo $level_macro_halo
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [master_size $master] width height
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set halo_area [expr {$halo_area + ($width + 2 * $halo) * ($height + 2 * $halo) - $width * $height}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    lassign [master_size [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]] width height
  }
  set cell_area [expr {$cell_area + $width * $height}]
}

# Pin channels, one per facing pair of macros
set channel_area 0.0
if {$level eq "cipher_engine"} {
  lassign [master_size [[ord::get_db] findMaster fakeram7_64x256]] pattern_width pattern_height
  set channel_area [expr {2 * $pattern_height * $level_pin_channel}]
}
if {$level eq "session_dispatch"} {
  lassign [master_size [[ord::get_db] findMaster fakeram_256x128]] context_width context_height
  lassign [master_size [[ord::get_db] findMaster fakeregfile_64x64]] queue_width queue_height
  set channel_area [expr {(2 * $context_height + $queue_height) * $level_pin_channel}]
}

# Width of the widest row of macros with their halos and channels
proc row_width {masters channels} {
  set width [expr {$channels * $::level_pin_channel}]
  foreach name $masters {
    set width [expr {$width + [lindex [master_size [[ord::get_db] findMaster $name]] 0] + 2 * $::halo}]
  }
  return $width
}
set macro_row_width 0.0
if {$level eq "cipher_engine"} {
  set macro_row_width [row_width {fakeram7_64x256 fakeram7_64x256 fakeram_256x128 fakeram_256x64} 1]
}
if {$level eq "session_dispatch"} {
  set macro_row_width [row_width {fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram7_256x32} 2]
}

# Outline of a partition from the starting utilization
if {$level in $partitions} {
  set margin $level_core_margin
  set core_height [expr {[snap_down [expr {$level_fixed_height - 2 * $margin}] $row_height]}]
  set needed [expr {$cell_area / $level_utilization + $macro_area + $halo_area + $channel_area}]
  set core_width [snap_up [expr {max($needed / $core_height, $macro_row_width)}] [expr {8 * $site_width}]]

  # A level whose outline is frozen keeps its width, and its starting utilization follows the cells
  if {[info exists level_frozen_width]} {
    set core_width [expr {$level_frozen_width - 2 * $margin}]
    if {abs($core_width / (8 * $site_width) - round($core_width / (8 * $site_width))) > 1e-6} {
      error "outline: the frozen width $level_frozen_width leaves a core off the placement grid"
    }
    puts [format "outline: width frozen at %.3f um, starting utilization %.1f%%" $level_frozen_width \
      [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area - $halo_area - $channel_area)}]]
  }
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  puts [format "outline: cells %.0f um2, macros %.0f, halos %.0f, channels %.0f, need %.0f um2" \
    $cell_area $macro_area $halo_area $channel_area $needed]
  puts [format "outline: die %.3f x %.3f um (plan %s)" $die_width $die_height $level_planned_size]
}

# Outline of the top from its partitions
if {$level eq "crypto_tile"} {
  set engines [instances_of cipher_engine]
  set dispatch [lindex [instances_of session_dispatch] 0]
  lassign [master_size [$dispatch getMaster]] dispatch_width dispatch_height
  lassign [master_size [[lindex $engines 0] getMaster]] engine_width engine_height
  set channel $level_partition_channel
  set die_width [expr {2 * $engine_width + 2 * $channel + $dispatch_width}]
  set die_height [expr {$level_south_strip + 2 * $engine_height + $channel + $level_north_margin}]
  set die_width [snap_down $die_width $site_width]
  set die_height [snap_up $die_height $row_height]
  set margin 0.0
  puts [format "outline: die %.3f x %.3f um" $die_width $die_height]
}

# Die, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]
set channels {}

# Engine macros
# The pattern macros stand in two facing pairs on the west side, so that the permutation network in the
# channel between them reaches all four read ports. Both rows keep an end channel from the die's edge, so that
# every pin channel opens at both ends, and the band between the rows carries the network's wires east. The
# round-key store stands against the east side of the south pair, with its pins towards the lanes, so that no
# cells lie behind it. The microcode store stands in the south-east corner against two edges that no net
# crosses, with its pins towards the sequencer, and the engine's pins lie above it.
if {$level eq "cipher_engine"} {
  set patterns [instances_of fakeram7_64x256]
  set pattern_master [[lindex $patterns 0] getMaster]
  set left_x [snap_up $core_x0 $site_width]
  set right_x [expr {$left_x + $pattern_width + 2 * $halo + $level_pin_channel}]
  set row_y [list [snap_up [expr {$core_y0 + $level_pattern_end_channel}] 0.048] \
                  [snap_down [expr {$core_y1 - $level_pattern_end_channel - $pattern_height}] 0.048]]
  foreach {west east} $patterns y $row_y {
    put_macro $west $left_x $y [facing $pattern_master east]
    put_macro $east $right_x $y [facing $pattern_master west]
    set channel_x0 [expr {$left_x + $pattern_width + $halo}]
    lappend channels [list $channel_x0 $y [expr {$channel_x0 + $level_pin_channel}] [expr {$y + $pattern_height}]]
  }

  # Keep cells out of the channel mouths
  # The pins at the ends of the pattern macros' pin edges reach the band and the end channels only through the
  # mouths, where the band's own wires pass too. Without cells there the router keeps room for both.
  foreach box $channels {
    lassign $box x0 y0 x1 y1
    set band_side [expr {$y0 - $core_y0 < ($core_y1 - $core_y0) / 2}]
    foreach mouth [list \
        [list [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {min($core_y1, $y1 + $halo + ($band_side ? $level_mouth_depth : $level_pattern_end_channel))}]] \
        [list [expr {$x0 - $halo}] [expr {max($core_y0, $y0 - $halo - ($band_side ? $level_pattern_end_channel : $level_mouth_depth))}] [expr {$x1 + $halo}] $y0]] {
      set blockage [odb::dbBlockage_create $block {*}[lmap value $mouth { expr {round($value * $units)} }]]
      $blockage setSoft
      puts [format "soft blockage over a channel mouth: %.3f %.3f %.3f %.3f" {*}$mouth]
    }
  }

  set round_key [lindex [instances_of fakeram_256x64] 0]
  lassign [master_size [$round_key getMaster]] key_width key_height
  put_macro $round_key [expr {$right_x + $pattern_width + 2 * $halo}] [lindex $row_y 0] \
    [facing [$round_key getMaster] east]

  set microcode [lindex [instances_of fakeram_256x128] 0]
  lassign [master_size [$microcode getMaster]] microcode_width microcode_height
  set microcode_top [expr {$core_y0 + $microcode_height + $halo}]
  if {$microcode_top > $control_pins_y0} {
    error "microcode store reaches the engine pins: $microcode_top um against $control_pins_y0 um"
  }
  put_macro $microcode [snap_down [expr {$core_x1 - $microcode_width}] $site_width] [snap_up $core_y0 0.048] \
    [facing [$microcode getMaster] west]
}

# Dispatch macros
# The four context macros stand in a row along the south edge, in two facing pairs, and are read in one access.
# The issue queues stand as a facing pair in the north half, between the request buses of the west, east and
# north edges. Wires reach the pairs' shared channels over the macros on M5 and M6.
if {$level eq "session_dispatch"} {
  foreach inst [instances_of fakeram_256x128] {
    regexp {(key_lo|key_hi|chain)} [$inst getName] -> role
    set $role $inst
  }
  set mode [lindex [instances_of fakeram7_256x32] 0]
  set context_master [$key_lo getMaster]
  lassign [master_size [$mode getMaster]] mode_width mode_height
  set y [expr {$core_y0 + $halo}]
  set x [expr {$core_x0 + $halo}]
  put_macro $key_lo $x $y [facing $context_master east]
  set channel_x0 [expr {$x + $context_width + $halo}]
  lappend channels [list $channel_x0 $y [expr {$channel_x0 + $level_pin_channel}] [expr {$y + $context_height}]]
  set x [expr {$x + $context_width + 2 * $halo + $level_pin_channel}]
  put_macro $chain $x $y [facing $context_master west]

  set x [expr {$core_x1 - $halo - $context_width}]
  put_macro $key_hi $x $y [facing $context_master west]
  set channel_x1 [expr {$x - $halo}]
  lappend channels [list [expr {$channel_x1 - $level_pin_channel}] $y $channel_x1 [expr {$y + $context_height}]]
  set x [expr {$x - 2 * $halo - $level_pin_channel - $mode_width}]
  put_macro $mode $x $y [facing [$mode getMaster] east]
  if {$x < $channel_x0 + $level_pin_channel + $context_width + 3 * $halo} {
    error "context macros overlap: die too narrow for two facing pairs"
  }

  set queues [instances_of fakeregfile_64x64]
  set queue_master [[lindex $queues 0] getMaster]
  set pair_width [expr {2 * $queue_width + 2 * $halo + $level_pin_channel}]
  set x [expr {($core_x0 + $core_x1 - $pair_width) / 2}]
  set north_y0 [expr {$core_y0 + $context_height + 2 * $halo}]
  set y [expr {($north_y0 + $core_y1 - $queue_height) / 2}]
  put_macro [lindex $queues 0] $x $y [facing $queue_master east]
  set channel_x0 [expr {$x + $queue_width + $halo}]
  lappend channels [list $channel_x0 $y [expr {$channel_x0 + $level_pin_channel}] [expr {$y + $queue_height}]]
  put_macro [lindex $queues 1] [expr {$x + $pair_width - $queue_width}] $y [facing $queue_master west]
}

# Place a partition with its pins on the top's routing tracks
# A partition's pins lie on its own tracks, which match the top's only if its origin does. The origin is
# rounded down first, so that no channel grows past its width, and the placer of macros then moves the
# partition onto the tracks, so that the router can reach every pin.
proc put_partition {inst x y orient} {
  set x [snap_down $x $::site_width]
  set y [snap_down $y 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  puts [format "partition %s at %.3f %.3f %s, asked %.3f %.3f" [$inst getName] \
    [expr {$placed_x / double($::units)}] [expr {$placed_y / double($::units)}] [$inst getOrient] $x $y]
}

# Partitions in the top
# Dispatch stands in the middle above the south strip, and the engines on both sides of it in two rows, their
# bus pins towards the middle column. The west copies keep their orientation and the east ones are mirrored.
if {$level eq "crypto_tile"} {
  set engine_side [pin_side [[lindex $engines 0] getMaster]]
  foreach inst $engines {
    regexp {(\d+)$} [$inst getName] -> index
    set row [expr {$index / 2}]
    set y [expr {$level_south_strip + $row * ($engine_height + $channel)}]
    if {$index % 2 == 0} {
      put_partition $inst 0 $y [facing [$inst getMaster] east]
    } else {
      put_partition $inst [expr {$die_width - $engine_width}] $y [facing [$inst getMaster] west]
    }
  }
  put_partition $dispatch [expr {$engine_width + $channel}] $level_south_strip R0
  puts "engine pins on the $engine_side edge"
}

# Macros must lie apart, inside the core
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    if {$level ne "crypto_tile"} {
      error "macro [$inst getName] lies outside the core"
    }
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed $inst
}

# Halos and taps
tapcell -distance 20 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# Floorplan record
set record [open $build_dir/floorplan.json w]
puts $record "{"
puts $record [format {  "level": "%s",} $level]
puts $record [format {  "cell_area_um2": %.3f,} $cell_area]
puts $record [format {  "macro_area_um2": %.3f,} $macro_area]
puts $record [format {  "halo_area_um2": %.3f,} $halo_area]
puts $record [format {  "channel_area_um2": %.3f,} $channel_area]
puts $record [format {  "die_um": [%.3f, %.3f],} $die_width $die_height]
puts $record [format {  "core_um": [%.3f, %.3f, %.3f, %.3f],} $core_x0 $core_y0 $core_x1 $core_y1]
puts $record [format {  "macro_halo_um": %.3f,} $halo]
puts $record [format {  "channels_um": [%s]} [join [lmap box $channels { format {[%.3f, %.3f, %.3f, %.3f]} {*}$box }] {, }]]
puts $record "}"
close $record

save_stage floorplan
