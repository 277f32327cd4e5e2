# Clock tree

source [file join [file dirname [info script]] common.tcl]
load_stage place

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Take the SRAM clock pins off the net
# The tree builder would give the SRAMs a tree of their own, clocked well before the registers. They are hung on
# the register tree's nearest leaves once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || $level eq "crypto_tile"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins held back"

# Take the partitions' clock pins off the net
# Each partition's registers sit behind its own tree. The top's tree is built over the top's registers alone,
# and each partition gets a branch of its own from the clock port, timed from its view's mean latency.
set partition_pins {}
if {$level eq "crypto_tile"} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $clock_net} {
        lappend partition_pins $iterm
        $iterm disconnect
      }
    }
  }
}
puts "cts: [llength $partition_pins] partition clock pins held back"

# Tree
# Time the clock wires on M5, whose resistance is well below the platform's clock estimate.
set_wire_rc -clock -layer M5
set clock_vt [expr {[info exists level_clock_vt] ? $level_clock_vt : "R"}]
set cluster_options {}
if {[info exists level_clock_cluster_diameter]} {
  set cluster_options [list -sink_clustering_max_diameter $level_clock_cluster_diameter]
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$clock_vt \
  -buf_list [list BUFx4_ASAP7_75t_$clock_vt BUFx8_ASAP7_75t_$clock_vt BUFx12f_ASAP7_75t_$clock_vt] \
  -sink_clustering_enable -max_skew 20 -repair_clock_nets {*}$cluster_options

# Leaf nets of the ungated register tree with their drivers' centres
# A leaf behind a clock gate would gate the SRAM with an unrelated enable, so only leaves that reach the clock
# port through buffers alone qualify.
proc ungated_leaf {net clock_net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $clock_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$driver eq "" || !$sinks || ![string match "BUF*" [[$driver getMaster] getName]]} continue
  if {![ungated_leaf $net $clock_net]} continue
  set box [$driver getBBox]
  lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net $driver]
}
if {[llength $sram_pins] && ![llength $leaves]} {
  error "no leaf of the register tree found for the SRAM clock pins"
}

# Nearest leaf of each SRAM
# A macro's clock pins share one leaf.
set sram_leaves [dict create]
foreach iterm $sram_pins {
  set macro [$iterm getInst]
  if {[dict exists $sram_leaves [$macro getName]]} continue
  lassign [$iterm getAvgXY] found x y
  set best_driver ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net driver
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_driver $driver
    }
  }
  dict set sram_leaves [$macro getName] [list $macro $best_driver $best_distance]
}

# Give each SRAM a clock buffer of its own beside the tree buffer that it branches from
# A macro's clock pin loads a leaf like 50 registers, and two of them broke the clock slew limit on their leaf's
# registers. The buffer drives the SRAM's clock pins alone and takes its input where the tree buffer does.
proc place_beside {cell neighbour} {
  lassign [$neighbour getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
set sram_buffers [dict create]
foreach iterm $sram_pins {
  set macro [[$iterm getInst] getName]
  if {![dict exists $sram_buffers $macro]} {
    lassign [dict get $sram_leaves $macro] inst driver
    set index [dict size $sram_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $level_sram_clock_buffer] clkbuf_sram_$index]
    set sram_net [odb::dbNet_create $block clknet_sram_$index]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $sram_net
    place_beside $buffer $driver
    dict set sram_buffers $macro $buffer
  }
  $iterm connect [[[dict get $sram_buffers $macro] findITerm Y] getNet]
}

# SRAM timing on the tree as it stands: worst hold at FF and setup at SS on the inputs, and both on the outputs
proc worst_path_slack {kind args} {
  set corner [expr {$kind eq "min" ? "fast" : "slow"}]
  set ends [find_timing_paths -path_delay $kind {*}$args -scene $corner -group_path_count 1]
  if {![llength $ends]} {
    return 1e6
  }
  get_property [lindex $ends 0] slack
}
proc sram_slacks {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm getIoType] eq "INPUT"} {
      lappend inputs $pin
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      lappend outputs $pin
    }
  }
  dict create input_hold [worst_path_slack min -to $inputs] input_setup [worst_path_slack max -to $inputs] \
    output_hold [worst_path_slack min -through $outputs] output_setup [worst_path_slack max -through $outputs]
}

# Clock each SRAM from further up the tree until its inputs meet hold
# An SRAM input needs 50 ps of hold, and its clock pin, timed late against the registers' early clock, stood up
# to 60 ps behind the registers that launch into it, so most of its inputs needed several hold buffers. Each
# step moves the SRAM's buffer one tree buffer nearer the root. A step is taken back where it would leave less
# setup slack on the SRAM's inputs than the level's floor, or less hold slack on its outputs than the target.
if {[dict size $sram_buffers]} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
dict for {macro buffer} $sram_buffers {
  lassign [dict get $sram_leaves $macro] inst driver distance
  set slacks [sram_slacks $inst]
  set steps 0
  while {[dict get $slacks input_hold] < $level_sram_hold_target} {
    set parent [[[$driver findITerm A] getNet] getFirstOutput]
    if {$parent eq "NULL" || ![string match "BUF*" [[[$parent getInst] getMaster] getName]]} break
    set parent [$parent getInst]
    [$buffer findITerm A] connect [[$parent findITerm A] getNet]
    place_beside $buffer $parent
    estimate_parasitics -placement
    set moved [sram_slacks $inst]
    if {[dict get $moved input_setup] < $level_sram_setup_floor || \
        [dict get $moved output_hold] < $level_sram_hold_target || \
        [dict get $moved input_hold] <= [dict get $slacks input_hold]} {
      [$buffer findITerm A] connect [[$driver findITerm A] getNet]
      place_beside $buffer $driver
      estimate_parasitics -placement
      break
    }
    set driver $parent
    set slacks $moved
    incr steps
  }
  puts [format "cts: %s clocked %d tree buffers above its leaf (%.1f um away), input hold %.1f ps at FF, input setup %.1f ps and output setup %.1f ps at SS" \
    $macro $steps [expr {$distance / double($units)}] [dict get $slacks input_hold] \
    [dict get $slacks input_setup] [dict get $slacks output_setup]]
}

# Partition branches
# A branch runs from the clock port along the south strip and then up the channel beside the partition, with a
# buffer at least every reach, and ends in a buffer just outside the partition's clock pin. Delay cells ahead of
# that last buffer bring each partition's mean register arrival to the latest one, and delay cells ahead of the
# root of the top's register tree bring its mean arrival there too. Each delay cell is timed before the next
# goes in, the larger ones first.
proc pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene $::balance_corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "cts: no arrival at $pin"
  }
  expr {($early + $late) / 2}
}
proc add_clock_cell {master name input x y} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $output
  $cell setLocation [expr {int($x * $::units)}] [expr {int($y * $::units)}]
  $cell setPlacementStatus PLACED
  return $output
}
proc refresh_clock_timing {} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Put delay cells ahead of a driver while each brings a measure nearer its target
# A cell that overshoots by more than the measure fell short is taken out again, and the next smaller one is
# tried, so the last error is at most half the smallest cell's delay where it stands.
proc pad_clock {driver prefix x y measure target} {
  set count 0
  foreach {master delay} $::level_clock_delay_cells {
    while {1} {
      set before [uplevel #0 $measure]
      if {$before >= $target} break
      set input [[$driver findITerm A] getNet]
      set net [add_clock_cell $master ${prefix}_delay[expr {$count + 1}] $input $x $y]
      [$driver findITerm A] connect $net
      refresh_clock_timing
      set after [uplevel #0 $measure]
      if {abs($after - $target) < abs($before - $target)} {
        incr count
        continue
      }

      # Take the cell out again
      set cell [[$net getFirstOutput] getInst]
      [$driver findITerm A] connect $input
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      refresh_clock_timing
      break
    }
  }
  return $count
}
if {[llength $partition_pins]} {
  set balance_corner $level_clock_balance_corner
  set port_box [[$block findBTerm clk] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $units}]
  set root [$block findInst clkbuf_0_clk]
  if {$root eq "NULL" || [[$root findITerm A] getNet] ne $clock_net} {
    error "cts: the tree's root buffer is not on the clock port"
  }
  set strip_y [expr {$port_y + $level_south_strip / 2.0}]

  # Lay each branch along the strip and up its channel
  set branches {}
  foreach iterm $partition_pins {
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [$iterm getBBox]
    set body [$inst getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $units}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $units}]
    set gap $level_partition_clock_gap
    if {[$pin xMax] >= [$body xMax]} {
      set end_x [expr {$pin_x + $gap}]
      set end_y $pin_y
    } elseif {[$pin xMin] <= [$body xMin]} {
      set end_x [expr {$pin_x - $gap}]
      set end_y $pin_y
    } else {
      set end_x $pin_x
      set end_y [expr {[$pin yMin] <= [$body yMin] ? $pin_y - $gap : $pin_y + $gap}]
    }
    set legs [list [list $port_x $strip_y] [list $end_x $strip_y] [list $end_x $end_y]]
    set length [expr {abs($end_x - $port_x) + abs($end_y - $strip_y) + $strip_y - $port_y}]
    set steps [expr {max(1, int(ceil($length / $level_partition_clock_reach)))}]

    # Walk the legs at equal steps
    set net $clock_net
    set walked 0.0
    for {set step 1} {$step <= $steps} {incr step} {
      set along [expr {($length - ($strip_y - $port_y)) * $step / double($steps)}]
      set horizontal [expr {abs($end_x - $port_x)}]
      if {$along <= $horizontal} {
        set x [expr {$port_x + ($end_x > $port_x ? $along : -$along)}]
        set y $strip_y
      } else {
        set x $end_x
        set rise [expr {$along - $horizontal}]
        set y [expr {$strip_y + ($end_y > $strip_y ? $rise : -$rise)}]
      }
      set net [add_clock_cell $level_partition_clock_buffer clkbuf_${name}_$step $net $x $y]
    }
    $iterm connect $net
    lappend branches [list $iterm [[$net getFirstOutput] getInst] $end_x $end_y]
    puts [format "cts: %s/clk on a branch of %d buffers over %.0f um" $name $steps $length]
  }
  refresh_clock_timing

  # Find each partition's mean register arrival
  set means {}
  set inners {}
  foreach branch $branches {
    lassign $branch iterm
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set file [file dirname $build_dir]/$master/views/$master.$balance_corner.latency
    set stream [open $file]
    set inner [string trim [read $stream]]
    close $stream
    set arrival [pin_arrival [$inst getName]/clk]
    lappend inners $inner
    lappend means [expr {$arrival + $inner}]
    puts [format "cts: %s/clk at %.1f ps, its registers at %.1f ps" [$inst getName] $arrival [expr {$arrival + $inner}]]
  }
  set latest [tcl::mathfunc::max {*}$means [mean_clock_arrival clk $balance_corner]]

  # Pad the earlier branches ahead of their last buffers
  foreach branch $branches inner $inners {
    lassign $branch iterm last end_x end_y
    set name [[$iterm getInst] getName]
    set count [pad_clock $last clkbuf_$name $end_x $end_y [list expr "\[pin_arrival $name/clk\] + $inner"] $latest]
    puts [format "cts: %s/clk behind %d delay cells, its registers at %.1f ps" $name $count \
      [expr {[pin_arrival $name/clk] + $inner}]]
  }

  # Delay the top's register tree
  lassign [$root getLocation] root_x root_y
  set count [pad_clock $root clkbuf_root [expr {$root_x / double($units)}] [expr {$root_y / double($units)}] \
    [list mean_clock_arrival clk $balance_corner] $latest]
  puts [format "cts: top registers at %.1f ps behind %d delay cells, partitions' registers at %.1f ps at most" \
    [mean_clock_arrival clk $balance_corner] $count $latest]
}

# Constraints again, with the tree built
# The port budgets now count from the registers' mean clock arrival, which needs the propagated tree.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew

# Timing repair
# A level may set its own hold margin, and a setup margin that the repair keeps in hand.
set hold_margin [expr {[info exists level_hold_margin] ? $level_hold_margin : 5}]
set setup_margin [expr {[info exists level_setup_margin] ? $level_setup_margin : 0}]
repair_timing -setup -setup_margin $setup_margin

# Free the level's delay cells for hold repair
if {[info exists level_hold_delay_cells]} {
  unset_dont_use [get_lib_cells $level_hold_delay_cells]
}
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin
set_barred_cells
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_stage_timing cts
save_stage cts
