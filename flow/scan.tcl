# Scan flop replacement

source [file join [file dirname [info script]] common.tcl]
load_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in $level"
}

# Swap each flop for its scan twin
# The twin has the same clock, data and output pins, so the instance is rebuilt under its own name with its
# nets, and the scan data input is left open until the chains are stitched by location.
set swapped 0
set falling {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFLQN} $name]} {
    lappend falling [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    lappend nets $pin [$iterm getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Falling-edge flops would need lockup latches in a rising-edge chain.
if {[llength $falling]} {
  error "falling-edge flops in $level: [lrange $falling 0 9]"
}
puts "scan: $swapped flops replaced by scan flops"

save_stage scan
