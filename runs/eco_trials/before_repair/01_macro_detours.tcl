# Split nets that run round a macro standing on the die's edge
# The SRAMs block M1 to M4 over their whole outline, and the engine routes up to M5, so a net whose driver and
# load lie on either side of a macro that stands flush with the south or north edge runs round the macro's other
# end. Sign-off run engine-full-4 found 14 such nets, round the microcode store and a north pattern store, over
# the Liberty slew limit. Where a routed net is over 200 um long and the way round adds over 60 um, a buffer at
# the macro's open end drives the loads beyond the macro, so that each half of the net is about half as long.
# With a bound of 120 um, 56 nets were split and the buffers crowded the north pattern channel, where the ECO
# route left 11 violations.

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / $units}]
set core_y1 [expr {[$core yMax] / $units}]
set split 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $units} }] x0 y0 x1 y1
  if {$y0 - $core_y0 < 3.0} {
    set open_y [expr {$y1 + $level_macro_halo + 0.6}]
  } elseif {$core_y1 - $y1 < 3.0} {
    set open_y [expr {$y0 - $level_macro_halo - 0.6}]
  } else {
    continue
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire getLength] / $units <= 200.0} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_x [expr {$driver_x / $units}]
    set driver_y [expr {$driver_y / $units}]
    set far {}
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      lassign [$iterm getAvgXY] found load_x load_y
      set load_x [expr {$load_x / $units}]
      set load_y [expr {$load_y / $units}]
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
    puts [format "eco: net %s split at %.2f %.2f, the open end of %s, for %d loads" [$net getName] {*}$location \
      [$macro getName] [llength $far]]
    incr split
  }
}
puts "eco: $split nets split at the open ends of macros"
