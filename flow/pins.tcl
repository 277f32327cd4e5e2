# Pin placement

source [file join [file dirname [info script]] common.tcl]
load_stage scan

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($units)}]
set die_height [expr {[$die yMax] / double($units)}]
set track_offset 0.012
set track_pitch 0.048
set pin_length 0.288

# Ports of a bus, lowest bit first, or a scalar port
proc bus {name} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[scan $port {%[^[][%d]} base index] == 2 && $base eq $name} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} {
    error "no port $name in $::level"
  }
  lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }
}

# Ports of a bus, highest bit first
proc bus_down {name} {
  lreverse [bus $name]
}

# Place pins one after another along an edge, on tracks, from a start coordinate with a pitch
proc place_row {ports edge layer start pitch} {
  set position $start
  foreach port $ports {
    set on_track [expr {$::track_offset + round(($position - $::track_offset) / $::track_pitch) * $::track_pitch}]
    switch $edge {
      west  { set location [list 0 $on_track]; set size [list $::pin_length 0.024] }
      east  { set location [list $::die_width $on_track]; set size [list $::pin_length 0.024] }
      south { set location [list $on_track 0]; set size [list 0.024 $::pin_length] }
      north { set location [list $on_track $::die_height]; set size [list 0.024 $::pin_length] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  puts [format "pins: %d on the %s edge (%s) from %.3f to %.3f um" [llength $ports] $edge $layer $start \
    [expr {$position - $pitch}]]
  return $position
}

# Ports of one credit stream, in the order of its pins
proc stream {prefix} {
  concat [bus ${prefix}valid] [bus ${prefix}ctrl] [bus ${prefix}data] [bus ${prefix}credit]
}

# Engine pins
# Every pin is on the east edge, which faces the middle column in all four placements. Buses take the upper
# half, the request bus at the height of the dispatch pins, and clock, reset and scan sit below them.
if {$level eq "cipher_engine"} {
  place_row [stream req_] east M4 $request_pins_y0 $bus_pin_pitch
  place_row [stream rsp_] east M4 $response_pins_y0 $bus_pin_pitch
  set control [concat [bus clk] [bus rst_n] [bus scan_en]]
  foreach input [bus scan_in] output [bus scan_out] {
    lappend control $input $output
  }
  place_row $control east M4 $control_pins_y0 [expr {2 * $bus_pin_pitch}]
}

# Dispatch pins
# The near-pair request buses leave the west and east edges level with the engine pins, the far-pair buses and
# the done bus the north edge, and the ingress bus, clock, reset and scan the south edge.
if {$level eq "session_dispatch"} {
  place_row [stream req0_] west M4 $request_pins_y0 $bus_pin_pitch
  place_row [stream req1_] east M4 $request_pins_y0 $bus_pin_pitch
  set north [concat [stream req2_] [stream done_] [stream req3_]]
  set pitch [expr {3 * $track_pitch}]
  place_row $north north M5 [expr {($die_width - ([llength $north] - 1) * $pitch) / 2}] $pitch
  set south [concat [bus in_valid] [bus in_kind] [bus in_sb] [bus in_data] [bus in_credit]]
  lappend south {*}[bus clk] {*}[bus rst_n] {*}[bus scan_en]
  foreach input [bus scan_in] output [bus scan_out] {
    lappend south $input $output
  }
  set pitch [expr {4 * $track_pitch}]
  place_row $south south M5 [expr {($die_width - ([llength $south] - 1) * $pitch) / 2}] $pitch
}

# Top pins
# Every stream pin is on the south edge in the NoC stop's order, written out here from the port list. The scan
# pins of each partition sit on the die edge nearest that partition's own scan pins, beside them: the south
# engines' and dispatch's chains are spliced into the south row, the north engines' chains go on the north edge
# above them, and scan_en and the top's own chains in the middle of the north edge.
if {$level eq "crypto_tile"} {
  set scan_in [bus scan_in]
  set scan_out [bus scan_out]

  # Scan ports of a range of chains, each input beside its output
  proc chain_ports {first last} {
    set ports {}
    for {set chain $first} {$chain <= $last} {incr chain} {
      lappend ports [lindex $::scan_in $chain] [lindex $::scan_out $chain]
    }
    return $ports
  }

  # Mean x of a partition's scan pins
  proc scan_pins_x {instance} {
    set sum 0.0
    set count 0
    foreach iterm [[$::block findInst $instance] getITerms] {
      if {[string match scan_* [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $::units}]
        incr count
      }
    }
    if {!$count} {
      error "pins: no scan pins on $instance"
    }
    expr {$sum / $count}
  }

  # South row with the south partitions' chains spliced in
  set stream [concat [bus ing_data] [bus ing_sb] [bus ing_valid] [bus ing_credit] [bus clk] [bus rst_n] \
                [bus egr_credit] [bus egr_valid] [bus_down egr_sb] [bus_down egr_data]]
  set order [open $build_dir/south_pin_order.txt w]
  puts $order [join $stream "\n"]
  close $order
  set groups [lsort -real -index 0 [list [list [scan_pins_x u_engine_0] [chain_ports 0 15]] \
                [list [scan_pins_x u_engine_1] [chain_ports 16 31]] [list [scan_pins_x u_dispatch] [chain_ports 64 79]]]]
  set margin 2.0
  set count [expr {[llength $stream] + [tcl::mathop::+ {*}[lmap group $groups { llength [lindex $group 1] }]]}]
  set pitch [expr {($die_width - 2 * $margin) / ($count - 1)}]
  set south $stream
  foreach group $groups {
    lassign $group centre ports
    set index [expr {max(0, int(round(($centre - $margin) / $pitch)) - [llength $ports] / 2)}]
    set south [linsert $south $index {*}$ports]
  }
  place_row $south south M5 $margin $pitch

  # North engines' chains above them, scan_en and the top's own chains in the middle
  set north_pitch 0.96
  foreach {centre ports} [list [scan_pins_x u_engine_2] [chain_ports 32 47] [scan_pins_x u_engine_3] \
                            [chain_ports 48 63] [expr {$die_width / 2}] [concat [bus scan_en] [chain_ports 80 89]]] {
    place_row $ports north M5 [expr {$centre - ([llength $ports] - 1) * $north_pitch / 2}] $north_pitch
  }
}

save_stage pins
