# Placed design checks

source [file join [file dirname [info script]] common.tcl]
load_stage place
set block [ord::get_db_block]
set problems {}

# Require every endpoint to be constrained and clocked
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  lappend problems "unconstrained or unclocked endpoints, or loops (listed above)"
}

# Require every macro placed inside the core without overlap
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    lappend problems "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set them [$other getBBox]
    set overlap_x [expr {min([$box xMax], [$them xMax]) - max([$box xMin], [$them xMin])}]
    set overlap_y [expr {min([$box yMax], [$them yMax]) - max([$box yMin], [$them yMin])}]
    if {[$inst getName] < [$other getName] && $overlap_x > 0 && $overlap_y > 0} {
      lappend problems "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Require every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open_supplies
        if {$open_supplies <= 10} {
          puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}
if {$open_supplies > 0} {
  lappend problems "$open_supplies supply pins on no supply net"
}

# Write the keep-outs that the floorplan check holds the spare cells to
set units [$block getDbUnitsPerMicron]
proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {$value / double($::units)}] }
}
set report [open $build_dir/keep_outs.txt w]
puts $report "# Blockages, obstructions and fences of the placed $level, in um"
set index 0
foreach blockage [$block getBlockages] {
  puts $report "blockage [incr index] [microns [$blockage getBBox]]"
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $report "obstruction [[$box getTechLayer] getName] [microns $box]"
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $report "fence [$region getName] [microns $box]"
  }
}
close $report

# Report the verdict
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "check_place: $problem"
  }
  error "placed design of $level fails [llength $problems] checks"
}
puts "check_place: $level: every endpoint constrained, [llength $macros] macros legal, every supply pin connected"
