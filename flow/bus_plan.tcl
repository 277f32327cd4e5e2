# Station regions and routing keep-outs of the top's buses

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# Box of an object or rectangle in um
proc bus_box {object} {
  set box [expr {[string match *Rect* $object] ? $object : [$object getBBox]}]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::units)} }
}

# Span of a partition's pins whose names start with a prefix
proc bus_pin_span {inst prefix} {
  set spans {}
  foreach iterm [$inst getITerms] {
    if {[string match $prefix* [[$iterm getMTerm] getName]]} {
      lappend spans [bus_box $iterm]
    }
  }
  if {![llength $spans]} {
    error "bus plan: no pin $prefix* on [$inst getName]"
  }
  list [tcl::mathfunc::min {*}[lmap span $spans { lindex $span 0 }]] \
       [tcl::mathfunc::min {*}[lmap span $spans { lindex $span 1 }]] \
       [tcl::mathfunc::max {*}[lmap span $spans { lindex $span 2 }]] \
       [tcl::mathfunc::max {*}[lmap span $spans { lindex $span 3 }]]
}

# Cells whose names, without escapes, start with a prefix
proc bus_cells {prefix} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend cells $inst
    }
  }
  if {![llength $cells]} {
    error "bus plan: no cell named $prefix*"
  }
  return $cells
}

# Area of cells in um2
proc bus_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::units * $::units)}]
  }
  return $area
}

# Fence a group of cells in a box, snapped to sites and rows
proc bus_fence {name box cells} {
  lassign $box x0 y0 x1 y1
  set x0 [expr {ceil($x0 / $::site_width - 1e-6) * $::site_width}]
  set x1 [expr {floor($x1 / $::site_width + 1e-6) * $::site_width}]
  set y0 [expr {ceil($y0 / $::row_height - 1e-6) * $::row_height}]
  set y1 [expr {floor($y1 / $::row_height + 1e-6) * $::row_height}]
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $::units)} }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "bus plan: %s holds %d cells (%.1f um2) in %.3f %.3f %.3f %.3f" $name [llength $cells] \
    [bus_area $cells] $x0 $y0 $x1 $y1]
}

# Partitions and regions from the placement
set engines {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    cipher_engine {
      regexp {(\d+)$} [$inst getName] -> index
      dict set engines $index $inst
    }
    session_dispatch {
      set dispatch $inst
    }
  }
}
if {[lsort [dict keys $engines]] ne {0 1 2 3} || ![info exists dispatch]} {
  error "bus plan: partitions not found"
}
lassign [bus_box $dispatch] dispatch_x0 dispatch_y0 dispatch_x1 dispatch_y1
lassign [bus_box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set strip_top $dispatch_y0
dict for {index inst} $engines {
  set strip_top [expr {min($strip_top, [lindex [bus_box $inst] 1])}]
}

# Make the fences and obstructions once
# They stay in the database, so a later stage that sources this file again leaves it as it is.
# The placer keeps every other cell out of a fence, so each box is sized for its own cells and leaves the
# rest of the region to the merge, the ingress buffer and the port buffers.
set station_density 0.5
if {[$block findRegion bus_far_station_2] eq "NULL"} {

  # Hold the far-pair stations halfway along their buses
  # Each box stands in the top north region over the dispatch pins of its bus, at the height that splits the
  # wire from the dispatch pins to the engine pins into two equal hops.
  foreach index {2 3} {
    set cells [bus_cells "g_far\[$index\].u_station."]
    lassign [bus_pin_span $dispatch req${index}_] pins_x0 - pins_x1 -
    lassign [bus_pin_span [dict get $engines $index] req_] engine_x0 engine_y0 engine_x1 engine_y1
    set rise [expr {($engine_y0 + $engine_y1) / 2 - $dispatch_y1}]
    set run [expr {abs(($pins_x0 + $pins_x1) / 2 - ($engine_x0 + $engine_x1) / 2)}]
    set middle [expr {$dispatch_y1 + min($rise, ($rise + $run) / 2)}]
    set height [expr {[bus_area $cells] / $station_density / ($pins_x1 - $pins_x0)}]
    set y0 [expr {max($dispatch_y1 + $row_height, $middle - $height / 2)}]
    bus_fence bus_far_station_$index [list $pins_x0 $y0 $pins_x1 [expr {$y0 + $height + $row_height}]] $cells
  }

  # Hold the merge and the egress station between the result buses
  # The box spans dispatch's north pins, at the mean height of the four engines' result pins, so that the near
  # and the far result buses come out about equally long and the done bus drops straight into dispatch. The
  # merge's arbiter and output multiplexer take most of the cycle ahead of the egress station, so the
  # station's registers share the box and stand beside the multiplexer that feeds them. The long run to the port
  # registers in the strip then starts from the station and has the whole cycle.
  set cells [concat [bus_cells u_merge.] [bus_cells u_egress_station.]]
  lassign [bus_pin_span $dispatch req2_] north_x0 - - -
  lassign [bus_pin_span $dispatch req3_] - - north_x1 -
  set result_y {}
  dict for {index inst} $engines {
    lassign [bus_pin_span $inst rsp_] - rsp_y0 - rsp_y1
    lappend result_y [expr {($rsp_y0 + $rsp_y1) / 2}]
  }
  set middle [expr {[tcl::mathop::+ {*}$result_y] / [llength $result_y]}]

  # Pack the merge tighter than the stations
  # The read selects and the grant fan out to every bit of the box, through chains of buffers that grow with
  # its size. After routing, the merge's paths had 28 ps of setup slack at 0.5, 91 and -33 ps at 0.7, and 109
  # and 63 ps at 0.8, in layouts that differed only in the strip (top-setup-3 and top-setup-5 to top-setup-8).
  set merge_density 0.8
  set height [expr {[bus_area $cells] / $merge_density / ($north_x1 - $north_x0)}]
  set y0 [expr {max($dispatch_y1 + $row_height, $middle - $height / 2)}]
  bus_fence bus_merge [list $north_x0 $y0 $north_x1 [expr {$y0 + $height + $row_height}]] $cells

  # Hold the egress port registers in the south strip
  # The port registers stand over their pins under engine 1, and leave the foot of the channel beside dispatch to
  # the bus, which comes down the channel from the station and turns east there. They keep to the upper rows of
  # the strip, so that the port buffers find room next to the pins.
  set egress_x0 [tcl::mathfunc::min {*}[lmap bterm [$block getBTerms] {
    expr {[string match egr_* [$bterm getName]] ? [lindex [bus_box $bterm] 0] : $core_x1}
  }]]
  set egress_x1 [tcl::mathfunc::max {*}[lmap bterm [$block getBTerms] {
    expr {[string match egr_* [$bterm getName]] ? [lindex [bus_box $bterm] 2] : $core_x0}
  }]]
  set band_y0 [expr {$core_y0 + ($strip_top - $core_y0) / 2}]
  # Hold the ingress buffer in the strip under dispatch's ingress pins
  # Left free, the buffer's entries climb into the channel beside dispatch, and the bits that they feed come back
  # down to dispatch's south pins round its corner. The box ends at the last ingress pin of dispatch and keeps to
  # the upper rows, like the egress fences.
  set cells [bus_cells u_ingress_buffer.]
  lassign [bus_pin_span $dispatch in_] - - ingress_x1 -
  set width [expr {[bus_area $cells] / $station_density / ($strip_top - $band_y0)}]
  bus_fence bus_ingress_buffer [list [expr {$ingress_x1 - $width}] $band_y0 $ingress_x1 $strip_top] $cells

  # Hold the ingress port registers in the bottom rows of the strip
  # The scan stitch can chain a port register to a far station's flop above dispatch, and the placer then lifted
  # that register over dispatch into the north region, 150 um from its pin. The box takes the bottom rows from the
  # ingress buffer's west end to the last ingress pin, as many as the registers need at the station density. The
  # registers of the westmost pins stand east of their pins, where the buffer's entries pull them, which keeps
  # them within the reach of the spare clusters in the north region; a box from the first pin put the register of
  # ing_data[2] 357 um from the nearest cluster.
  set ingress_pin_x1 [tcl::mathfunc::max {*}[lmap bterm [$block getBTerms] {
    expr {[string match ing_* [$bterm getName]] ? [lindex [bus_box $bterm] 2] : $core_x0}
  }]]
  set ingress_x0 [expr {$ingress_x1 - $width}]
  set cells [bus_cells u_ingress_port.]
  set rows [expr {max(2, int(ceil([bus_area $cells] / $station_density / ($ingress_pin_x1 - $ingress_x0) / $row_height)))}]
  bus_fence bus_ingress_port [list $ingress_x0 $core_y0 $ingress_pin_x1 [expr {$core_y0 + $rows * $row_height}]] $cells

  set channel_x1 [lindex [bus_box [dict get $engines 1]] 0]
  bus_fence bus_egress_port [list [expr {max($channel_x1, $egress_x0)}] $band_y0 $egress_x1 $strip_top] \
    [bus_cells u_egress_port.]

  # Keep the top's wires off dispatch's own layers along its edges
  # The dispatch abstract shows the real shapes within a micron of its boundary, so the router sees free
  # tracks there. An obstruction on each layer of dispatch closes that band, with a gap at each pin of dispatch
  # on the pin's layer.
  set band 1.0
  set pin_gap 0.1
  set dispatch_layers {M2 M3 M4 M5 M6}
  set inner_x0 [expr {$dispatch_x0 + $band}]
  set inner_y0 [expr {$dispatch_y0 + $band}]
  set inner_x1 [expr {$dispatch_x1 - $band}]
  set inner_y1 [expr {$dispatch_y1 - $band}]
  set edges [list \
    south [list $dispatch_x0 $dispatch_y0 $dispatch_x1 $inner_y0] \
    north [list $dispatch_x0 $inner_y1 $dispatch_x1 $dispatch_y1] \
    west [list $dispatch_x0 $inner_y0 $inner_x0 $inner_y1] \
    east [list $inner_x1 $inner_y0 $dispatch_x1 $inner_y1]]
  set pins {}
  foreach iterm [$dispatch getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    dict lappend pins $layer [bus_box $iterm]
  }
  set obstructions 0
  foreach layer_name $dispatch_layers {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    dict for {edge box} $edges {
      lassign $box x0 y0 x1 y1
      set along [expr {$edge in {south north} ? 0 : 1}]
      set start [lindex $box $along]
      set end [lindex $box [expr {$along + 2}]]

      # Gaps at the pins on this layer that cross the band
      set gaps {}
      foreach pin [expr {[dict exists $pins $layer_name] ? [dict get $pins $layer_name] : {}}] {
        lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
        if {$pin_x1 < $x0 || $pin_x0 > $x1 || $pin_y1 < $y0 || $pin_y0 > $y1} continue
        set pin_start [lindex $pin $along]
        set pin_end [lindex $pin [expr {$along + 2}]]
        lappend gaps [list [expr {$pin_start - $pin_gap}] [expr {$pin_end + $pin_gap}]]
      }

      # Obstruct the band between the gaps
      foreach gap [concat [lsort -real -index 0 $gaps] [list [list $end $end]]] {
        lassign $gap gap_start gap_end
        if {$gap_start > $start} {
          set piece [expr {$along ? [list $x0 $start $x1 $gap_start] : [list $start $y0 $gap_start $y1]}]
          odb::dbObstruction_create $block $layer {*}[lmap value $piece { expr {round($value * $units)} }]
          incr obstructions
        }
        set start [expr {max($start, $gap_end)}]
      }
    }
  }
  puts "bus plan: $obstructions obstructions in a $band um band inside dispatch on $dispatch_layers"

  # Close M6 over the south strip
  # The ingress and egress buses run along the strip on M4 and M5. The detailed router still lays long runs
  # on M6 there when the global router has no capacity on it, so an obstruction keeps them off.
  set strip [list $core_x0 $core_y0 $core_x1 $strip_top]
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M6] \
    {*}[lmap value $strip { expr {round($value * $units)} }]
  puts "bus plan: M6 obstructed over the south strip ($strip)"
}


# Hold each bus to its plan's layers
# OpenROAD has no per-net layer range, so the router's own net limits are set by a file of the tool layer,
# which the Makefile names for this stage.
if {![info exists ::env(BUS_ROUTING)]} {
  error "bus plan: BUS_ROUTING names no file of bus layers"
}
source $::env(BUS_ROUTING)
