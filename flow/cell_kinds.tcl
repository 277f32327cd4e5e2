# Placed cells by kind

source [file join [file dirname [info script]] common.tcl]

# Stage database
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set database $build_dir/$stage.odb
if {![file isfile $database]} {
  error "cell_kinds: no database $database"
}
read_db $database
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "cell_kinds: no clock net on port clk in $database"
}

# Cell and pin tests
proc master_of {inst} { [$inst getMaster] getName }
proc is_output {iterm} { expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"} }
proc is_flop {master} { regexp {^(SDF|DFF)} $master }
proc is_buffer {master} { regexp {^(BUF|INV|HB|CKINV)} $master }
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[is_output $iterm] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

# Walk the clock network from the port
# The cells on the way form the tree. Each register and macro notes whether a clock gate stands above it.
set clock_cells [dict create]
set flop_gated [dict create]
set queue [list [list [$clock_port getNet] 0]]
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net gated
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[is_output $iterm]} continue
    set inst [$iterm getInst]
    set master [master_of $inst]
    if {[[$inst getMaster] isBlock] || [is_flop $master]} {
      dict set flop_gated [$inst getName] $gated
      continue
    }
    set kind [expr {[string match ICG* $master] ? "clock gates" : "clock buffers"}]
    dict set clock_cells [$inst getName] $kind
    foreach out [output_nets $inst] {
      lappend queue [list $out [expr {$gated || $kind eq "clock gates"}]]
    }
  }
}

# Kind of each instance
set kinds {logic "scan flops" "other flops" "clock gates" "clock buffers" "hold buffers" "port buffers"
  "repair buffers" "repair logic" "tie cells" spares macros "fill and tap"}
set count [dict create]
set area [dict create]
foreach kind $kinds { dict set count $kind 0; dict set area $kind 0.0 }
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [master_of $inst]
  if {[[$inst getMaster] isBlock]} {
    set kind macros
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    set kind "fill and tap"
  } elseif {[string match spare_* $name]} {
    set kind spares
  } elseif {[dict exists $clock_cells $name]} {
    set kind [dict get $clock_cells $name]
  } elseif {[string match SDF* $master]} {
    set kind "scan flops"
  } elseif {[string match DFF* $master]} {
    set kind "other flops"
  } elseif {[regexp {^hold\d+$} $name]} {
    set kind "hold buffers"
  } elseif {[regexp {^(input|output)\d+$} $name]} {
    set kind "port buffers"
  } elseif {[regexp {^(rebuffer|load_slew|split|wire|max_length|max_cap|buffer)\d+$} $name]} {
    set kind "repair buffers"
  } elseif {[regexp {^(remap|clone)\d+$} $name]} {
    set kind "repair logic"
  } elseif {[string match TIE* $master]} {
    set kind "tie cells"
  } else {
    set kind logic
  }
  dict incr count $kind
  set cell [$inst getMaster]
  dict set area $kind [expr {[dict get $area $kind] + [$cell getWidth] * [$cell getHeight] / double($units * $units)}]
}

# Kind of pin at the end of a hold path
proc sink_kind {iterm} {
  set inst [$iterm getInst]
  set master [master_of $inst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return "macro input"
  }
  if {[is_flop $master]} {
    return [expr {$pin in {D SI SE} ? "$pin pin" : "flop $pin"}]
  }
  if {[string match ICG* $master]} {
    return "clock gate $pin"
  }
  return "logic input"
}

# Kind of the driver at the start of a hold path
proc source_kind {net} {
  foreach bterm [$net getBTerms] {
    set name [$bterm getName]
    if {[regexp {^scan_(en|in)} $name]} {
      return "scan port"
    }
    return "input port"
  }
  foreach iterm [$net getITerms] {
    if {![is_output $iterm]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return "macro output"
    }
    if {[is_flop [master_of $inst]]} {
      return "flop output"
    }
    return "logic output"
  }
  return "undriven"
}

# Ends of each hold buffer, through buffers
proc buffer_sinks {inst} {
  set sinks {}
  set nets [output_nets $inst]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} {
      lappend sinks "output port"
    }
    foreach iterm [$net getITerms] {
      if {[is_output $iterm]} continue
      set load [$iterm getInst]
      if {[is_buffer [master_of $load]] && ![[$load getMaster] isBlock]} {
        lappend nets {*}[output_nets $load]
      } else {
        lappend sinks [sink_kind $iterm]
      }
    }
  }
  lsort -unique $sinks
}

# Start of each hold buffer, back through buffers
proc buffer_source {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return "undriven"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [master_of [$driver getInst]]]} {
      return [source_kind $net]
    }
    set inst [$driver getInst]
  }
  return "buffer loop"
}

# Repair that put in each hold buffer, from the stages' lists
# A later stage can take a name up again once a buffer of that name has gone, so the last list wins.
set origins [dict create]
foreach repair_stage {place cts route eco} {
  set file $build_dir/$repair_stage.hold_buffers.txt
  if {![file isfile $file]} continue
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] == 2} {
      dict set origins [lindex $line 1] "$repair_stage [lindex $line 0]"
    }
  }
  close $stream
}

# Hold buffers by path and by repair
set paths [dict create]
set by_origin [dict create]
set listing [open $build_dir/cell_kinds.$stage.holds.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name]} continue
  set sinks [buffer_sinks $inst]
  set end [expr {[llength $sinks] == 1 ? [lindex $sinks 0] : "several ([join $sinks {, }])"}]
  set start [buffer_source $inst]
  set origin [expr {[dict exists $origins $name] ? [dict get $origins $name] : "unlisted"}]
  dict incr paths "$start -> $end"
  dict incr by_origin "$origin | $start -> $end"
  puts $listing "$name $origin | $start -> $end"
}
close $listing

# Registers by their clock
set gated_flops 0
foreach {name gated} $flop_gated { incr gated_flops $gated }

# Report
set report [open $build_dir/cell_kinds.$stage.txt w]
foreach stream [list stdout $report] {
  puts $stream "level $level"
  puts $stream "stage $stage"
  foreach kind $kinds {
    puts $stream [format "kind %-16s %7d" $kind [dict get $count $kind]]
  }
  foreach kind $kinds {
    puts $stream [format "area %-16s %12.3f" $kind [dict get $area $kind]]
  }
  puts $stream [format "clock sinks %d, %d of them behind a clock gate" [dict size $flop_gated] $gated_flops]
  foreach key [lsort [dict keys $paths]] {
    puts $stream [format "hold path %-60s %6d" $key [dict get $paths $key]]
  }
  foreach key [lsort [dict keys $by_origin]] {
    puts $stream [format "hold origin %-70s %6d" $key [dict get $by_origin $key]]
  }
}
close $report
puts "cell_kinds: wrote $build_dir/cell_kinds.$stage.txt"
