# Functional change on a routed layout

source [file join [file dirname [info script]] common.tcl]
read_db $::env(START_DB)
read_timing
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_values
set_barred_cells
set_routing_layers -signal $level_min_layer-$level_max_layer
set block [ord::get_db_block]
file mkdir $build_dir

# Record the cells and nets before the change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_cells {}
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set start_cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  if {[$master isFiller]} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_pins $net]
}

# Gate each carry net at the cut
# Every net of the edit list carries the low word's carry into bits [127:32]. A new gate holds it at no carry
# while the select is high, and the listed load pins move to the gated net. The gates stand at the loads'
# centre until the legalizer finds them sites.
global_route -start_incremental
set edits [open $::env(ECO_EDITS)]
set lines [lsearch -all -inline -not -regexp [split [read $edits] "\n"] {^(#.*)?$}]
close $edits
proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc new_cell {master_name name nets location} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}
set select [$block findNet [lindex [lsearch -inline $lines {select *}] 1]]
if {$select eq "NULL"} {
  error "eco: no select net in the edit list"
}
set touched [list $select]
set select_driver [lindex [$select getITerms] 0]
set inverted [odb::dbNet_create $block eco_select_n]
new_cell INVx2_ASAP7_75t_R eco_select_inv [list A $select Y $inverted] [pin_center $select_driver]
lappend touched $inverted
set count 0
foreach line $lines {
  if {[lindex $line 0] eq "select"} continue
  lassign $line polarity net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  set loads {}
  foreach pin [lrange $line 2 end] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "eco: $pin is not on $net_name"
    }
    lappend loads $iterm
  }
  set xs [lmap iterm $loads { lindex [pin_center $iterm] 0 }]
  set ys [lmap iterm $loads { lindex [pin_center $iterm] 1 }]
  set location [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                     [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
  set gated [odb::dbNet_create $block eco_gated_$count]
  if {$polarity eq "positive"} {
    new_cell AND2x2_ASAP7_75t_R eco_gate_$count [list A $net B $inverted Y $gated] $location
  } else {
    new_cell OR2x2_ASAP7_75t_R eco_gate_$count [list A $net B $select Y $gated] $location
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated
  }
  lappend touched $net $gated
  incr count
}
puts "eco: $count carry nets gated"

# Take up the wires of the touched nets
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Buffer the select nets
# Only the new nets may change. Every cell and every other net of the start layout is held by dont_touch while
# repair_design builds the select's buffer tree, and released after it.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set free_nets [lmap net $touched { $net getName }]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $free_nets} continue
  $net setDoNotTouch 1
  lappend held $net
}
estimate_parasitics -placement
repair_design
foreach object $held {
  $object setDoNotTouch 0
}

# Place the new cells in free sites
# Every cell of the start layout is locked, so that only the new cells move. Fillers give way, and those that
# no new cell overlaps are put back under their own names.
remove_fillers
set new_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend new_cells $inst
  }
}

# Lift the soft blockages for the legalizer
# The floorplan's soft blockages over the channel mouths steer global placement only. The legalizer counts them
# as taken, and start cells already stand in them, so they are lifted while the new cells find sites.
set soft_boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend soft_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
detailed_placement
foreach box $soft_boxes {
  [odb::dbBlockage_create $block {*}$box] setSoft
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Put back the fillers that the new cells leave free
set boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set db [ord::get_db]
set restored 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set free 1
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x < $right && $x_max > $left && $y < $top && $y_max > $bottom} {
      set free 0
      break
    }
  }
  if {!$free} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix ECO_FILLER_ {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
puts "eco: [llength $new_cells] new cells placed, $restored of [llength $fillers] fillers kept"

# Route the changed nets
global_route -end_incremental -guide_file $build_dir/eco.guide
detailed_route -output_drc $build_dir/eco.drc -bottom_routing_layer $level_min_layer \
  -top_routing_layer $level_max_layer -droute_end_iter 64
set report [open $build_dir/eco.drc]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$markers} {
  error "detailed route left $markers violations, listed in $build_dir/eco.drc"
}

# Record the change
set record [open $build_dir/eco_changes.txt w]
set counts {added 0 removed 0 moved 0 resized 0 nets 0}
set end_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set end_cells $name 1
  if {![dict exists $start_cells $name]} {
    puts $record "added $name [[$inst getMaster] getName]"
    dict incr counts added
    continue
  }
  lassign [dict get $start_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    puts $record "resized $name $master [[$inst getMaster] getName]"
    dict incr counts resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    puts $record "moved $name"
    dict incr counts moved
  }
}
dict for {name cell} $start_cells {
  if {![dict exists $end_cells $name]} {
    puts $record "removed $name [lindex $cell 0]"
    dict incr counts removed
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    puts $record "net $name"
    dict incr counts nets
  }
}
close $record
puts "eco: $counts, listed in $build_dir/eco_changes.txt"

write_def $build_dir/eco.def
save_stage eco
