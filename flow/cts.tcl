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

# Tree
# Time the clock wires on M5, whose resistance is well below the platform's clock estimate.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable -max_skew 20 -repair_clock_nets

# Leaf nets of the register tree with their drivers' centres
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
  set box [$driver getBBox]
  lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
}
if {[llength $sram_pins] && ![llength $leaves]} {
  error "no leaf of the register tree found for the SRAM clock pins"
}

# Hang each SRAM clock pin on the nearest leaf
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double($units)}]]
}

# Constraints again, with the tree built
# The port budgets now count from the registers' mean clock arrival, which needs the propagated tree.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew

# Timing repair
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_stage_timing cts
save_stage cts
