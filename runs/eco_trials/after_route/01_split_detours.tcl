# Split routed nets that run round a macro standing on the die's edge
# The SRAMs block M1 to M4 over their whole outline, and the engine routes up to M5, so the router may lay a net
# whose driver and load lie on either side of a macro that stands flush with the south or north edge round the
# macro's other end. Sign-off run engine-full-4 found 14 such nets over the Liberty slew limit, round the
# microcode store and a north pattern store. A routed net over 120 um long and over 2.5 times its pins' half
# perimeter, with loads on the far side of such a macro, gets a buffer at the macro's open end for those loads,
# so that each half of the net is about half as long. This runs after the repairs and their route, so that no
# repair lays new nets round the macros after it.

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / $units}]
set core_y1 [expr {[$core yMax] / $units}]

# Macros on the south or north edge, with the height of their open end
set edge_macros {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $units} }] x0 y0 x1 y1
  if {$y0 - $core_y0 < 3.0} {
    lappend edge_macros [list $macro $x0 $y0 $x1 $y1 [expr {$y1 + $level_macro_halo + 0.6}]]
  } elseif {$core_y1 - $y1 < 3.0} {
    lappend edge_macros [list $macro $x0 $y0 $x1 $y1 [expr {$y0 - $level_macro_halo - 0.6}]]
  }
}

proc pin_place {iterm units} {
  lassign [$iterm getAvgXY] found x y
  list [expr {$x / $units}] [expr {$y / $units}]
}

set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set length [expr {[$wire getLength] / $units}]
  if {$length <= 120.0} continue
  set driver ""
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_place $iterm $units] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$length <= 2.5 * $half_perimeter} continue
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
  lassign [pin_place $driver $units] driver_x driver_y
  foreach entry $edge_macros {
    lassign $entry macro x0 y0 x1 y1 open_y
    set far {}
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      lassign [pin_place $iterm $units] load_x load_y
      if {!(($driver_x < $x0 && $load_x > $x1) || ($driver_x > $x1 && $load_x < $x0))} continue
      if {$open_y > $y1} {
        set detour [expr {2.0 * ($y1 - max($driver_y, $load_y))}]
      } else {
        set detour [expr {2.0 * (min($driver_y, $load_y) - $y0)}]
      }
      if {$detour > 60.0} {
        lappend far [$iterm getName]
      }
    }
    if {![llength $far]} continue
    set pins [get_pins $far]
    if {[llength $pins] != [llength $far]} {
      error "eco: pins [join $far] of net [$net getName] not all found"
    }
    set location [list [expr {($x0 + $x1) / 2.0}] $open_y]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins -location $location -buffer_name detour \
      -net_name detour
    odb::dbWire_destroy $wire
    puts [format "eco: net %s (%.0f um routed) split at %.2f %.2f, the open end of %s, for %d loads" \
      [$net getName] $length {*}$location [$macro getName] [llength $far]]
    incr split
    break
  }
}
puts "eco: $split routed nets split at the open ends of macros"
