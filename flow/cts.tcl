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

# Hang each SRAM clock pin on the nearest leaf
set sram_buffers [dict create]
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net driver
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
      set best_driver $driver
    }
  }

  # Clock the engine's SRAMs some buffers ahead of their registers
  # Every SRAM input needs 50 ps of hold. Launched from the leaf that clocks the SRAM, the pattern macros' inputs
  # took about three hold buffers a pin, which filled their pin channels and split each write bit into a net
  # per pin. The SRAM outputs gain the same time into the permutation network.
  if {$level eq "cipher_engine"} {
    set master [[[$iterm getInst] getMaster] getName]
    for {set step 0} {$step < [dict get $level_sram_clock_ahead $master]} {incr step} {
      set driver [[[$best_driver findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} break
      set best [[$best_driver findITerm A] getNet]
      set best_driver [$driver getInst]
    }
  }

  # Give each SRAM a clock buffer of its own beside the leaf's driver
  # A macro's clock pin loads a leaf like 50 registers, and two of them broke the clock slew limit on their leaf's
  # registers. The buffer takes its input where the leaf's driver does, so the SRAM keeps the registers' latency.
  if {[info exists level_sram_clock_buffer]} {
    set macro [[$iterm getInst] getName]
    if {![dict exists $sram_buffers $macro]} {
      set index [dict size $sram_buffers]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $level_sram_clock_buffer] clkbuf_sram_$index]
      set sram_net [odb::dbNet_create $block clknet_sram_$index]
      $sram_net setSigType CLOCK
      [$buffer findITerm A] connect [[$best_driver findITerm A] getNet]
      [$buffer findITerm Y] connect $sram_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set sram_buffers $macro $sram_net
    }
    set best [dict get $sram_buffers $macro]
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um from the nearest leaf" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($units)}]]
}

# Constraints again, with the tree built
# The port budgets now count from the registers' mean clock arrival, which needs the propagated tree.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew

# Timing repair
# The engine repairs hold to zero, since the timer's sign-off reading already counts the neighbours' switching.
set hold_margin [expr {[info exists level_hold_margin] ? $level_hold_margin : 5}]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_stage_timing cts
save_stage cts
