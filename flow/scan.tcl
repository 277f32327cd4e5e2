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

# Join tied test enables of clock gates to scan_en
# Gates that synthesis infers come with the test enable on a tie cell. Joined to scan_en, they pass every
# edge in shift, so that the registers behind them shift. Gates of the clock_gate wrapper have scan_en already.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net eq $scan_enable} continue
  set tied 0
  set net_name unconnected
  if {$net ne "NULL"} {
    set net_name [$net getName]
    foreach driver [$net getITerms] {
      if {[$driver getIoType] eq "OUTPUT" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    error "clock gate [$inst getName] has its test enable on $net_name, neither scan_en nor a tie cell"
  }
  $iterm disconnect
  $iterm connect $scan_enable
  incr joined
}
puts "scan: test enable of $joined clock gates joined to scan_en"

save_stage scan
