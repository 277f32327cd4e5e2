# Metal-only change on a routed layout

source [file join [file dirname [info script]] common.tcl]
read_db $::env(START_DB)
read_timing
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $level_min_layer-$level_max_layer -clock M4-$level_max_layer
set_global_routing_layer_adjustment $level_min_layer-$level_max_layer 0.25
set block [ord::get_db_block]
file mkdir $build_dir
puts "metal eco: $::env(START_DB) with the edits of $::env(ECO_EDITS)"

# Keep the top's south strip closed above its buses, as the route stage does
if {$level eq "crypto_tile"} {
  set die [$block getDieArea]
  set strip [list 0 0 [ord::dbu_to_microns [$die xMax]] $level_south_strip]
  foreach layer $level_strip_closed_layers {
    set_global_routing_region_adjustment $strip -layer $layer -adjustment 1.0
  }
}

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
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_pins $net]
}
puts "metal eco: [dict size $start_cells] cells and [dict size $start_nets] signal nets at the start"

# Read the edit list
# Each line is one of: net NAME (a new net), disconnect INSTANCE PIN, connect INSTANCE PIN NET. A connected pin
# must be taken off its net by its own line first, so that the list states every pin that leaves a net.
set file [open $::env(ECO_EDITS)]
set number 0
set edits {}
foreach line [split [read $file] "\n"] {
  incr number
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
  set shape [dict create net 2 disconnect 3 connect 4]
  set verb [lindex $words 0]
  if {![dict exists $shape $verb] || [llength $words] != [dict get $shape $verb]} {
    error "metal eco: line $number of $::env(ECO_EDITS) is no edit: $line"
  }
  lappend edits [list $number {*}$words]
}
close $file
if {![llength $edits]} {
  error "metal eco: no edits in $::env(ECO_EDITS)"
}

# Find the pin of one edit
proc edit_pin {number inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal eco: line $number names no instance of the layout: $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "metal eco: line $number names no signal pin $pin_name of $inst_name ([[$inst getMaster] getName])"
  }
  return $iterm
}

# Lift dont_touch for one edit
# The spares and their tie nets are dont_touch, which the database holds against any change of their pins.
set held {}
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}

# Make the edits
# Existing logic is rewired at its inputs. Only a spare gate's output may be connected, because a metal-only
# change brings in no other cell, and the cluster's tie cell drives its tie net alone.
set spare_pattern {^spare_[0-9]+_[0-9]+_(\w+)$}
global_route -start_incremental
set touched {}
set named_pins {}
foreach edit $edits {
  set arguments [lassign $edit number verb]
  if {$verb eq "net"} {
    set name [lindex $arguments 0]
    if {[$block findNet $name] ne "NULL"} {
      error "metal eco: line $number creates net $name, which exists"
    }
    dict set touched $name [odb::dbNet_create $block $name]
    continue
  }
  lassign $arguments inst_name pin_name net_name
  set iterm [edit_pin $number $inst_name $pin_name]
  set inst [$iterm getInst]
  release $inst
  dict set named_pins $inst_name/$pin_name $iterm
  if {$verb eq "disconnect"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "metal eco: line $number takes $inst_name/$pin_name off its net, and it has none"
    }
    release $net
    $iterm disconnect
    dict set touched [$net getName] $net
  } else {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "metal eco: line $number names no net $net_name"
    }
    if {[$iterm getNet] ne "NULL"} {
      error "metal eco: line $number connects $inst_name/$pin_name, which is still on [[$iterm getNet] getName]"
    }
    if {[$iterm isOutputSignal] && (![regexp $spare_pattern $inst_name -> kind] || $kind eq "tie")} {
      error "metal eco: line $number drives $net_name from $inst_name ([[$inst getMaster] getName]), not a spare gate"
    }
    release $net
    $iterm connect $net
    dict set touched $net_name $net
  }
  puts "metal eco: line $number: $verb $inst_name/$pin_name[expr {$verb eq "connect" ? " to $net_name" : ""}]"
}
foreach object $held {
  $object setDoNotTouch 1
}

# Leave no input floating
# Every input of every spare, and every input that the list names, must end on a net with one driver.
proc driver_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}
set inputs {}
foreach inst [$block getInsts] {
  if {![regexp $spare_pattern [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set inputs "[$inst getName]/[[$iterm getMTerm] getName]" $iterm
    }
  }
}
dict for {pin_name iterm} $named_pins {
  if {[$iterm isInputSignal]} {
    dict set inputs $pin_name $iterm
  }
}
dict for {pin_name iterm} $inputs {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "metal eco: input $pin_name is left floating"
  }
  if {[driver_count $net] != 1} {
    error "metal eco: input $pin_name is on [$net getName], which has [driver_count $net] drivers"
  }
}
dict for {net_name net} $touched {
  set drivers [driver_count $net]
  if {$drivers > 1} {
    error "metal eco: net $net_name has $drivers drivers"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] - $drivers == 0} {
    puts "metal eco: net $net_name is left with no load"
  }
}
puts "metal eco: [llength $edits] edits on [dict size $touched] nets, [dict size $inputs] inputs checked"

# Stop here for a check of the connections alone, before any routing
if {[info exists ::env(METAL_CONNECT_DEF)] && $::env(METAL_CONNECT_DEF) ne ""} {
  write_def $::env(METAL_CONNECT_DEF)
  puts "metal eco: connections written to $::env(METAL_CONNECT_DEF), nothing routed"
  exit
}

# Take up the wires of the touched nets
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -guide_file $build_dir/metal_eco.guide

# Route the changed nets
# The router can stop on a pin with no access point (DRT-1231), also on a net that the change did not touch, or
# leave a few violations on a crowded patch. The wires of those nets are then taken up too and the router runs
# again from the wires that it has. A script of the layout tool's own settings may add router options that keep
# the router from adding cells, and settings that keep it to the touched nets, which the dict touched holds.
set route_options {}
if {[info exists ::env(METAL_ROUTE_SCRIPT)] && $::env(METAL_ROUTE_SCRIPT) ne ""} {
  source $::env(METAL_ROUTE_SCRIPT)
}
proc take_up_wires {names} {
  set nets {}
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets $name
  }
  return $nets
}
set routed 0
for {set call 1} {$call <= 3} {incr call} {
  file delete -force $build_dir/metal_eco.drc
  set output ""
  set command [list detailed_route -output_drc $build_dir/metal_eco.drc -bottom_routing_layer $level_min_layer \
    -top_routing_layer $level_max_layer -droute_end_iter 64 {*}$route_options]
  set failed [catch {tee -variable output $command} message]
  if {$failed} {
    set pins [lsort -unique [concat \
      [regexp -all -inline {Pin \S+ does not have access point} $output] \
      [regexp -all -inline {Pin \S+ does not have access point} $message]]]
    if {![string match *DRT-1231* "$message $output"] || ![llength $pins]} {
      error "metal eco: detailed route failed: $message"
    }
    set names {}
    foreach {- pin_name} [regexp -all -inline {Pin (\S+) does not have access point} [join $pins]] {
      set iterm [$block findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend names [[$iterm getNet] getName]
      }
    }
    set names [take_up_wires [lsort -unique $names]]
    if {![llength $names]} {
      error "metal eco: detailed route stopped on pins without access ($pins) on no net it can take up"
    }
    puts "metal eco: detailed route call $call stopped with DRT-1231; wires of [join $names] taken up"
    continue
  }
  set report [open $build_dir/metal_eco.drc]
  set text [read $report]
  close $report
  set markers [regexp -all {violation type} $text]
  puts "metal eco: detailed route call $call left $markers violations"
  if {!$markers} {
    set routed 1
    break
  }
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  take_up_wires [lsort -unique $names]
}
if {!$routed} {
  error "metal eco: detailed route did not end clean in three calls, see $build_dir/metal_eco.drc"
}

# Check that every touched net is routed
dict for {net_name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "metal eco: net $net_name has no wire after routing"
  }
}

# Check that the base layers are those of the start
# No cell may be added, removed, resized, moved or turned, fillers included, so that only metal and vias change.
set changes {}
set end_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set end_cells $name 1
  if {![dict exists $start_cells $name]} {
    lappend changes "added $name [[$inst getMaster] getName]"
  } elseif {[dict get $start_cells $name] ne [cell_state $inst]} {
    lappend changes "changed $name: [dict get $start_cells $name] to [cell_state $inst]"
  }
}
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name]} {
    lappend changes "removed $name [lindex $state 0]"
  }
}
if {[llength $changes]} {
  error "metal eco: [llength $changes] cells differ from the start: [lrange $changes 0 9]"
}

# Record the nets with other pins
set record [open $build_dir/metal_eco_changes.txt w]
puts $record "# Generated by flow/metal_eco.tcl from $::env(START_DB) and $::env(ECO_EDITS)"
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    puts $record "net $name [net_pins $net]"
    incr changed
  }
}
close $record
puts "metal eco: no cell changed; $changed nets with other pins, listed in $build_dir/metal_eco_changes.txt"

save_stage eco
