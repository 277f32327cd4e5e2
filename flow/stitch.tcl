# Scan chain stitching by location

source [file join [file dirname [info script]] common.tcl]
load_stage power

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Bus plan regions of the top
if {$level eq "crypto_tile"} {
  source [file join $flow_dir bus_plan.tcl]
}

# First placement
# Place once for the flop locations alone; the placement of record follows once the chains are wired.
global_placement -skip_io -density $level_place_density

# Scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                      [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] $inst]
}

# Own chains: the scan inputs that the RTL leaves unread
# At the top the partitions' chains are wired in the RTL, so only the remaining inputs start chains here.
set own {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    lappend own $index
  }
}
set own [lsort -integer $own]
set chain_count [llength $own]
if {$chain_count != $level_scan_chains} {
  error "$level has $chain_count unread scan inputs, the settings $level_scan_chains chains"
}
set flop_count [llength $flops]
puts "stitch: $flop_count scan flops in $chain_count chains, scan_in\[[lindex $own 0]\] to \[[lindex $own end]\]"

# Net on a pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Centre of a port
proc port_center {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

# Remove cells left driving nothing once the scan outputs have their own nets
proc remove_dead_drivers {} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach net [$::block getNets] {
      if {[llength [$net getBTerms]]} continue
      set loads 0
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { lappend drivers [$iterm getInst] } else { incr loads }
      }
      if {$loads} continue
      set masters [lmap inst $drivers { [$inst getMaster] getName }]
      if {[llength [lsearch -all -inline -glob [lmap inst $drivers { $inst getName }] spare_*]]} continue
      if {[llength [lsearch -all -inline -not -regexp $masters {^(TIE|BUF|INV)}]]} continue
      foreach inst $drivers {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}

# Take the flops nearest the scan ports as chain heads and tails
# A chain starts and ends at a flop beside its own scan ports, so that the port paths stay short in both modes
# and the shift-mode hold repair has no long wire to pad. The hop from the head into the chain's stripe is an
# ordinary register-to-register path.
proc take_nearest {port} {
  lassign [port_center $port] port_x port_y
  set best -1
  set best_distance 0.0
  set index 0
  foreach flop $::flops {
    set distance [expr {hypot([lindex $flop 0] - $port_x, [lindex $flop 1] - $port_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set flop [lindex $::flops $best]
  set ::flops [lreplace $::flops $best $best]
  puts [format "stitch: %s takes %s at %.1f um" $port [[lindex $flop 2] getName] $best_distance]
  return $flop
}
set heads {}
set tails {}
foreach port $own {
  dict set heads $port [take_nearest "scan_in\[$port\]"]
  dict set tails $port [take_nearest "scan_out\[$port\]"]
}

# Clock gate of a flop: the net on its clock pin, or none for the ungated clock
proc clock_group {flop} {
  set net [[[lindex $flop 2] findITerm CLK] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  return [$net getName]
}

# Flops of the level at the starts of the partitions' chains
# A chain that one of the level's scan inputs drives straight into a partition in the RTL takes the number of the
# level's own flops that the settings give for that partition, as its first flops. They are taken one at a time,
# out from the level's scan input, each chain in turn: each step takes the flop nearest the chain's last pick, one
# of the same clock gate where that lies within 5 um of the nearest, so that a chain seldom hops between gates.
# Ahead of the partition, the level's last pick launches into the partition's scan input, whose hold the
# partition already pads against its committed input minimum. Behind the partition's scan output, as first
# tried (layout top-35), the level's flops captured from it, and the top then needed the engine's scan outputs
# held 59.4 ps past the engine's mean clock arrival against the 5 ps of its constraints, which took hold buffers
# on each of them.
proc partition_pin {net pattern} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [string match $pattern [[$iterm getMTerm] getName]]} {
      return $iterm
    }
  }
  return ""
}
set partition_heads {}
if {[info exists level_scan_heads]} {
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterm [partition_pin $net scan_in*]
    if {$iterm eq ""} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![dict exists $level_scan_heads $master]} continue
    set count [dict get $level_scan_heads $master]
    dict set partition_heads $index [list $iterm $count [port_center "scan_in\[$index\]"]]
  }
}
set head_members {}
set head_ends {}
foreach index [dict keys $partition_heads] {
  dict set head_members $index {}
  dict set head_ends $index [list {*}[lindex [dict get $partition_heads $index] 2] ""]
}
set flop_groups [lmap flop $flops { clock_group $flop }]
set taking 1
while {$taking} {
  set taking 0
  foreach index [lsort -integer [dict keys $partition_heads]] {
    if {[llength [dict get $head_members $index]] >= [lindex [dict get $partition_heads $index] 1]} continue
    if {![llength $flops]} {
      error "stitch: the level has too few flops for the starts of the partitions' chains"
    }
    lassign [dict get $head_ends $index] end_x end_y group
    set nearest -1
    set nearest_distance 0.0
    set same -1
    set same_distance 0.0
    set position 0
    foreach flop $flops flop_group $flop_groups {
      set distance [expr {hypot([lindex $flop 0] - $end_x, [lindex $flop 1] - $end_y)}]
      if {$nearest < 0 || $distance < $nearest_distance} {
        set nearest $position
        set nearest_distance $distance
      }
      if {$group ne "" && ($same < 0 || $distance < $same_distance) && $flop_group eq $group} {
        set same $position
        set same_distance $distance
      }
      incr position
    }
    if {$same >= 0 && $same_distance <= $nearest_distance + 5.0} {
      set nearest $same
    }
    set flop [lindex $flops $nearest]
    set group [lindex $flop_groups $nearest]
    set flops [lreplace $flops $nearest $nearest]
    set flop_groups [lreplace $flop_groups $nearest $nearest]
    dict lappend head_members $index $flop
    dict set head_ends $index [list [lindex $flop 0] [lindex $flop 1] $group]
    set taking 1
  }
}

# Wire the starts: the scan input, the flops from the first pick to the farthest, then the partition's input
foreach index [lsort -integer [dict keys $partition_heads]] {
  lassign [dict get $partition_heads $index] iterm count
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  $iterm disconnect
  foreach flop [dict get $head_members $index] {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
  }
  $iterm connect $previous
  puts "stitch: chain $index starts with $count flops before [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set flop_count [llength $flops]

# Split into stripes of equal count
# Column stripes run west to east. Row stripes run south to north, for a level whose scan ports sit together on
# one edge, so that each chain can start and end at that edge.
set stripe_axis [expr {[info exists level_scan_stripes] && $level_scan_stripes eq "rows" ? 1 : 0}]

# Key each flop of a clock gate by its gate's centre
# A gate's registers share one branch of the tree, and the branches of different gates reach their registers up
# to tens of picoseconds apart. A chain that hops between gates at every flop needs a hold buffer at each hop
# that goes from an early branch to a late one, so each gate's registers go into one stripe together and follow
# one another in the chain. Registers on the ungated clock keep their own places.
set group_sums {}
foreach flop $flops {
  set group [clock_group $flop]
  if {$group eq ""} continue
  lassign [expr {[dict exists $group_sums $group] ? [dict get $group_sums $group] : {0.0 0}}] sum count
  dict set group_sums $group [list [expr {$sum + [lindex $flop $stripe_axis]}] [expr {$count + 1}]]
}
set keyed {}
foreach flop $flops {
  set group [clock_group $flop]
  set key [lindex $flop $stripe_axis]
  if {$group ne ""} {
    lassign [dict get $group_sums $group] sum count
    set key [expr {$sum / $count}]
  }
  lappend keyed [list $key $group [lindex $flop $stripe_axis] $flop]
}
set flops [lmap entry [lsort -real -index 0 [lsort -real -index 2 [lsort -index 1 $keyed]]] { lindex $entry 3 }]
puts "stitch: [dict size $group_sums] clock gates hold [tcl::mathop::+ 0 {*}[lmap {name value} $group_sums { lindex $value 1 }]] of the flops"
set stripes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  lappend stripes [lrange $flops $first $last]
}

# Order a column stripe as a serpentine of 5 um bands
proc serpentine {members} {
  set band 5.0
  set bands {}
  foreach flop $members {
    dict lappend bands [expr {int([lindex $flop 1] / $band)}] $flop
  }
  set ordered {}
  set forward 1
  foreach key [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 0 [dict get $bands $key]]
    if {!$forward} { set row [lreverse $row] }
    lappend ordered {*}$row
    set forward [expr {!$forward}]
  }
  return $ordered
}

# Order a row stripe out along its lower half and back along its upper half
proc loop_order {members in_x} {
  set members [lsort -real -index 1 $members]
  set half [expr {[llength $members] / 2}]
  set outward [lsort -real -index 0 [lrange $members 0 [expr {$half - 1}]]]
  set inward [lsort -real -index 0 [lrange $members $half end]]
  set centre [expr {([lindex $outward 0 0] + [lindex $outward end 0]) / 2.0}]
  if {$in_x > $centre} {
    return [concat [lreverse $outward] $inward]
  }
  return [concat $outward [lreverse $inward]]
}

# Pull each clock gate's registers together at the place of the first of them
proc group_runs {ordered} {
  set runs {}
  foreach flop $ordered {
    dict lappend runs [clock_group $flop] $flop
  }
  set result {}
  set emitted {}
  foreach flop $ordered {
    set group [clock_group $flop]
    if {$group eq ""} {
      lappend result $flop
    } elseif {![dict exists $emitted $group]} {
      lappend result {*}[dict get $runs $group]
      dict set emitted $group 1
    }
  }
  return $result
}

# Order each stripe, starting at the end nearest its scan input
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $stripes $chain]
  set port [lindex $own $chain]
  lassign [port_center "scan_in\[$port\]"] in_x in_y
  if {$stripe_axis} {
    set ordered [loop_order $members $in_x]
  } else {
    set ordered [serpentine $members]
    lassign [lindex $ordered 0] head_x head_y
    lassign [lindex $ordered end] tail_x tail_y
    if {hypot($tail_x - $in_x, $tail_y - $in_y) < hypot($head_x - $in_x, $head_y - $in_y)} {
      set ordered [lreverse $ordered]
    }
  }

  set ordered [concat [list [dict get $heads $port]] [group_runs $ordered] [list [dict get $tails $port]]]

  # Wire the chain
  set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$port"]
    [$block findBTerm "scan_in\[$port\]"] connect $previous
  }
  foreach flop $ordered {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
  }
  [$block findBTerm "scan_out\[$port\]"] connect $previous
  set longest [expr {max($longest, [llength $ordered])}]
  puts "stitch: chain $port has [llength $ordered] flops"
}
remove_dead_drivers
puts "stitch: longest chain $longest flops"

# Chain record
set record [open $build_dir/scan_chains.txt w]
foreach port $own {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set length 0
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    incr length
    set net [[$next findITerm QN] getNet]
  }
  puts $record "$port $length [[lindex [$net getBTerms] 0] getName]"
}
close $record

save_stage stitch
