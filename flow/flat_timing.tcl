# Flat timing of the tile

source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)
set analysis $::env(ANALYSIS)
if {$level ne "crypto_tile" || $corner ni {slow fast} || $mode ni {func shift} || $analysis ni {flat views}} {
  error "flat timing: LEVEL=crypto_tile, CORNER=slow|fast, MODE=func|shift and ANALYSIS=flat|views are needed"
}
set views_dir [file dirname $build_dir]
set flat_dir $build_dir/flat
file mkdir $flat_dir
set name [expr {$analysis eq "flat" ? "$mode-$corner" : "$mode-$corner.views"}]
file delete -force $flat_dir/$name.txt $flat_dir/$name.rpt
puts "flat timing: $analysis analysis, mode $mode, corner $corner"

# Stop on a missing file
proc require {files} {
  foreach file $files {
    if {![file isfile $file] || [file size $file] == 0} {
      error "flat timing: missing or empty file $file"
    }
  }
  return $files
}

# Read the Liberty of one corner
# The flat design takes the partitions from their netlists, so their views give way to their SRAMs.
set libraries [corner_libraries $corner]
if {$analysis eq "flat"} {
  set libraries [lsearch -all -inline -not -glob $libraries $views_dir/*/views/*]
  foreach partition $partitions {
    foreach master [dict get $macro_masters $partition] {
      if {"$lib_dir/$master.lib" ni $libraries} {
        lappend libraries $lib_dir/$master.lib
      }
    }
  }
}
foreach file [require $libraries] {
  read_liberty $file
}

# Link the flat design from the final netlists
# Both partition netlists are flat modules of their own names, so the three files read into one design.
if {$analysis eq "flat"} {
  set netlists {}
  foreach partition $partitions {
    lappend netlists $views_dir/$partition/views/$partition.v
  }
  lappend netlists $build_dir/views/$level.v
  foreach file [require $netlists] {
    read_verilog $file
  }
  link_design $level
}

# Read the top on the partition views as sign-off does
# The DEF holds none of the layout tool's own timing settings that its database keeps, so the top times as
# sign-off times it.
if {$analysis eq "views"} {
  foreach partition $partitions {
    require $views_dir/$partition/views/$partition.lef
  }
  read_physical
  read_def [require $build_dir/final.def]
}

# Check that only physical cells lack a timing view
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    error "flat timing: [get_full_name $cell] ([get_property $cell ref_name]) has no timing view"
  }
  dict incr boxes [get_property $cell ref_name]
}
set box_count [tcl::mathop::+ 0 {*}[dict values $boxes]]
puts "flat timing: $box_count unconnected physical cells of [dict size $boxes] kinds"

# Find the partition instances
set instances {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $partitions} {
    dict set instances [get_full_name $cell] [get_property $cell ref_name]
  }
}
foreach partition $partitions {
  if {$partition ni [dict values $instances]} {
    error "flat timing: no instance of $partition in $level"
  }
}
puts "flat timing: partitions [dict keys $instances]"

# Read the hand-off parasitics of every level at this corner
# They are OpenROAD's extraction, which sign-off times. The layout tool's own extraction reads about 9% more
# capacitance and put 16 endpoints inside the engines 11.9 ps short at SS that sign-off meets.
set spef_files [list {} [require $build_dir/views/$level.$corner.spef]]
if {$analysis eq "flat"} {
  dict for {instance partition} $instances {
    lappend spef_files $instance [require $views_dir/$partition/views/$partition.$corner.spef]
  }
}
proc read_parasitics {} {
  foreach {instance file} $::spef_files {
    if {$instance eq ""} {
      read_spef $file
    } else {
      read_spef -path $instance $file
    }
  }
}
read_parasitics

# Derive the constraints of the flat design
# The mean clock arrival would take in every partition register, whose trees end apart from the top's, so the
# budgets count from the register that the top on its views counts from. The partitions' own derates of their
# SRAMs, whose models have a typical view only, hold in the flat design too.
set constraints_dir [file dirname $flow_dir]/constraints
set sdc [require $constraints_dir/$level.$mode.sdc]
if {$analysis eq "flat"} {
  set file [open [require $flat_dir/$mode-$corner.views.txt]]
  set found [regexp -line {^reference_pin (\S+)$} [read $file] -> views_reference]
  close $file
  if {!$found || [llength [get_pins -quiet $views_reference]] != 1} {
    error "flat timing: no reference pin of the views run in the flat design"
  }

  # Read the top's constraints
  set file [open $sdc]
  set text [read $file]
  close $file
  set budget_line {set outside [at_mean_arrival clk]}
  if {[llength [lsearch -all -exact [split $text "\n"] $budget_line]] != 1} {
    error "flat timing: $sdc does not set its budget reference by one line '$budget_line'"
  }

  # Take the SRAM derates of each partition
  set derates {}
  foreach partition $partitions {
    set file [open [require $constraints_dir/$partition.$mode.sdc]]
    foreach line [split [read $file] "\n"] {
      if {[string match "set_timing_derate *get_lib_cells*" $line]} {
        lappend derates $line
      }
    }
    close $file
  }
  if {![llength $derates]} {
    error "flat timing: no SRAM derates in the partitions' constraints"
  }

  # Write the flat constraints
  set sdc $flat_dir/$mode-$corner.flat.sdc
  set file [open $sdc w]
  set reference_line "set outside \[list -clock clk -reference_pin \[get_pins {$views_reference}\]\]"
  puts $file "# Generated by flow/flat_timing.tcl from constraints/$level.$mode.sdc, with budgets from the views"
  puts $file "# run's reference pin and the partitions' SRAM derates"
  puts $file [string map [list $budget_line $reference_line] $text]
  puts $file "# SRAM derates of the partitions"
  puts $file [join $derates "\n"]
  close $file
  puts "flat timing: wrote $sdc"
}

# Read the constraints after the tree
# The parasitics come first, so that the port budgets count from the routed clock arrival, and again after the
# constraints, because a port load that follows them is otherwise timed without it.
set ::clock_tree_built 1
read_mode_constraints $sdc
set_propagated_clock [all_clocks]
read_parasitics
set reference_pin [lindex $::outside [expr {[lsearch $::outside -reference_pin] + 1}]]
if {$reference_pin eq ""} {
  error "flat timing: the port budgets have no reference pin"
}
set reference_latency [get_property $reference_pin arrival_max_rise]
puts "flat timing: port budgets count from [get_full_name $reference_pin] at $reference_latency ps"

# Check the annotation
# A driver whose net reaches nothing else (an unused carry or SRAM output) is never in the parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial -1
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) partially} $line -> partial]} break
  if {[regexp {^\s+(\S+)$} $line -> pin_name]} {
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    if {$net eq ""} continue
    if {[llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} {
      lappend unannotated $pin_name
    }
  }
}
if {$partial != 0 || [llength $unannotated]} {
  set count [llength $unannotated]
  error "flat timing: $count loaded drivers unannotated ([lrange $unannotated 0 9]), $partial in part"
}
puts "flat timing: every loaded driver annotated"

# Group the paths by start and end
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]

# Find the worst slack of each path group
proc group_slacks {args} {
  with_output_to_variable text { report_checks {*}$args -group_path_count 1 -format end -digits 3 }
  set slacks {}
  set group ""
  foreach line [split $text "\n"] {
    regexp {group (\S+)$} $line -> group
    if {[regexp {(-?[0-9.]+) \((?:VIOLATED|MET)\)} $line -> slack]} {
      dict set slacks $group $slack
    }
  }
  return $slacks
}

# Sum up the whole design
set summary {}
dict set summary wns_ps [format %.3f [worst_slack -max]]
dict set summary tns_ps [format %.3f [total_negative_slack -max]]
dict set summary setup_violations [sta::endpoint_violation_count max]
dict set summary whs_ps [format %.3f [worst_slack -min]]
dict set summary ths_ps [format %.3f [total_negative_slack -min]]
dict set summary hold_violations [sta::endpoint_violation_count min]
foreach {side key} {max setup min hold} {
  set slacks [group_slacks -path_delay $side]
  foreach group {inputs outputs} {
    if {![dict exists $slacks $group]} {
      error "flat timing: no $key path from or to the ports ($group)"
    }
    dict set summary ${key}_${group}_ps [dict get $slacks $group]
    dict unset slacks $group
  }
  if {![dict size $slacks]} {
    error "flat timing: no $key path between registers"
  }
  dict set summary ${key}_internal_ps [tcl::mathfunc::min {*}[dict values $slacks]]
}

# Sum up the register paths across and inside each partition
dict for {instance partition} $instances {
  foreach {side key} {max setup min hold} {
    set slacks [group_slacks -path_delay $side -through [get_pins $instance/*]]
    dict unset slacks inputs
    dict unset slacks outputs
    if {![dict size $slacks]} {
      error "flat timing: no $key path between registers across $instance"
    }
    dict set summary ${key}_across_${instance}_ps [tcl::mathfunc::min {*}[dict values $slacks]]
    if {$analysis eq "flat"} {
      set cells [get_cells $instance/*]
      set slacks [group_slacks -path_delay $side -from $cells -to $cells]
      if {![dict size $slacks]} {
        error "flat timing: no $key path inside $instance"
      }
      dict set summary ${key}_inside_${instance}_ps [tcl::mathfunc::min {*}[dict values $slacks]]
    }
  }
}
dict set summary reference_pin [get_full_name $reference_pin]
dict set summary reference_latency_ps [format %.3f $reference_latency]
puts [format "flat timing: setup %s ps (%d failing), hold %s ps (%d failing)" [dict get $summary wns_ps] \
  [dict get $summary setup_violations] [dict get $summary whs_ps] [dict get $summary hold_violations]]

# Write the report
set report $flat_dir/$name.rpt
set file [open $report w]
puts $file "Flat timing of $level ($analysis analysis), mode $mode, corner $corner"
puts $file "\nFiles read"
foreach path [concat $libraries [expr {$analysis eq "flat" ? $netlists : [list $build_dir/final.def]}] \
    [dict values $spef_files]] {
  if {$path ne ""} {
    puts $file [format "  %s  %s" [clock format [file mtime $path] -format "%Y-%m-%d %H:%M:%S" -gmt 1] $path]
  }
}
puts $file "\nSummary"
dict for {key value} $summary {
  puts $file [format "  %-40s %s" $key $value]
}
puts $file "\n$annotation"
close $file

# Append the path reports
set sections [list \
  "worst setup endpoints" {-path_delay max -group_path_count 20 -format end} \
  "worst hold endpoints" {-path_delay min -group_path_count 20 -format end} \
  "worst setup paths" {-path_delay max -group_path_count 2 -fields {capacitance slew fanout} -digits 1} \
  "worst hold paths" {-path_delay min -group_path_count 2 -fields {capacitance slew fanout} -digits 1}]
dict for {instance partition} $instances {
  lappend sections "setup across $instance" [list -path_delay max -through [get_pins $instance/*] -digits 1]
  lappend sections "hold across $instance" [list -path_delay min -through [get_pins $instance/*] -digits 1]
}
foreach {title options} $sections {
  with_output_to_variable text { report_checks {*}$options }
  if {![regexp {slack|Slack} $text]} {
    error "flat timing: the report of $title is empty"
  }
  set file [open $report a]
  puts $file "\n==== $title\n$text"
  close $file
}
puts "flat timing: wrote $report"

# Measure each partition's pins for its port budgets
# A partition's budgets count from the mean clock arrival at its registers, so that mean is written, early and
# late, beside the earliest arrival at each input pin with the path that brings it, and beside the hold
# requirement that the logic behind each output pin sets there. A hierarchical pin takes the arrival of its net's
# driver, which leaves out the last wire into the partition.
if {$analysis eq "flat"} {
  set pins_file $flat_dir/$name.pins.txt
  set file [open $pins_file w]
  puts $file "# Generated by flow/flat_timing.tcl: partition pins of $level, mode $mode, corner $corner"
  puts $file "# reference INSTANCE PARTITION REGISTERS EARLY_PS LATE_PS CLOCK_PIN_EARLY_PS CLOCK_PIN_LATE_PS"
  puts $file "# input INSTANCE PIN ARRIVAL_PS START LAUNCH_CLOCK_PS START_ARRIVAL_PS HOLD_SLACK_PS"
  puts $file "# output INSTANCE PIN ARRIVAL_PS REQUIRED_PS HOLD_SLACK_PS"
  puts $file "# untimed INSTANCE PIN (a pin that no clocked path reaches, such as one held by case analysis)"
  set sequential_masters [concat {*}[dict values $macro_masters]]
  dict for {instance partition} $instances {

    # Average the register clock arrivals as at_mean_arrival does, without macros and clock gates
    set early {}
    set late {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set pin_name [get_full_name $pin]
      if {![string match $instance/* $pin_name]} continue
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {$master in $sequential_masters || [string match ICG* $master]} continue
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    if {![llength $early]} {
      error "flat timing: no registers in $instance"
    }
    set count [llength $early]
    set clock_pin [get_pins $instance/clk]
    puts $file [format "reference %s %s %d %.3f %.3f %.3f %.3f" $instance $partition $count \
      [expr {[tcl::mathop::+ {*}$early] / $count}] [expr {[tcl::mathop::+ {*}$late] / $count}] \
      [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise]]

    # Record every signal pin
    foreach pin [get_pins $instance/*] {
      set pin_name [get_full_name $pin]
      if {[get_name $pin] eq "clk"} continue
      set arrivals {}
      foreach edge {rise fall} {
        set value [get_property $pin arrival_min_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6} {
          lappend arrivals $value
        }
      }
      set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1]
      if {![llength $arrivals] || ![llength $ends]} {
        puts $file [format "untimed %s %s" $instance [get_name $pin]]
        continue
      }
      set arrival [tcl::mathfunc::min {*}$arrivals]
      set slack [get_property $pin slack_min]
      if {[get_property $pin direction] eq "input"} {
        set start [get_property [lindex $ends 0] startpoint]
        set start_arrival [expr {min([get_property $start arrival_min_rise], [get_property $start arrival_min_fall])}]
        set launch $start_arrival
        if {[llength [get_ports -quiet [get_full_name $start]]] == 0} {
          set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "name == CLK || name == clk"]
          if {[llength $clock_pins] != 1} {
            error "flat timing: no clock pin at the start of the path through $pin_name"
          }
          set launch [get_property $clock_pins arrival_min_rise]
        }
        puts $file [format "input %s %s %.3f %s %.3f %.3f %.3f" $instance [get_name $pin] $arrival \
          [get_full_name $start] $launch $start_arrival $slack]
      } else {
        set required {}
        foreach edge {rise fall} {
          set edge_slack [get_property $pin slack_min_$edge]
          if {[string is double -strict $edge_slack] && abs($edge_slack) < 1e6} {
            lappend required [expr {[get_property $pin arrival_min_$edge] - $edge_slack}]
          }
        }
        if {![llength $required]} {
          error "flat timing: no hold requirement behind $pin_name"
        }
        puts $file [format "output %s %s %.3f %.3f %.3f" $instance [get_name $pin] $arrival \
          [tcl::mathfunc::max {*}$required] $slack]
      }
    }
  }
  close $file
  puts "flat timing: wrote $pins_file"
}

# Write the summary
set summary_file $flat_dir/$name.txt
set file [open $summary_file w]
puts $file "# Generated by flow/flat_timing.tcl: $analysis timing of $level, mode $mode, corner $corner"
puts $file "analysis $analysis"
puts $file "mode $mode"
puts $file "corner $corner"
dict for {key value} $summary {
  puts $file "$key $value"
}
close $file
puts "flat timing: wrote $summary_file"
