# Bus layers of the top by the router's net limits

set bus_block [ord::get_db_block]

# Nets on a partition's pins of one prefix
proc bus_pin_nets {instance prefix} {
  set inst [$::bus_block findInst $instance]
  if {$inst eq "NULL"} {
    error "bus routing: no instance $instance"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match ${prefix}* $pin] && ![string match *_credit $pin] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {![llength $nets]} {
    error "bus routing: no nets on $instance/${prefix}*"
  }
  return $nets
}

# Nets on the top's ports of one prefix
proc bus_port_nets {prefix} {
  set nets {}
  foreach bterm [$::bus_block getBTerms] {
    set port [$bterm getName]
    if {[string match ${prefix}* $port] && ![string match *_credit $port] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  if {![llength $nets]} {
    error "bus routing: no nets on the ports ${prefix}*"
  }
  return $nets
}

# Hold a bus to a range of layers
proc hold_bus {name layers nets} {
  set names [lsort -unique [lmap net $nets { string map {\[ \\\[ \] \\\]} [$net getName] }]]
  set_net_routing -layers $layers [get_nets $names]
  puts "bus routing: $name on $layers, [llength $names] nets"
}

# Buses of the plan
hold_bus ingress M4-M5 [concat [bus_port_nets ing_] [bus_pin_nets u_dispatch in_]]
hold_bus "near request" M4-M6 [concat [bus_pin_nets u_dispatch req0_] [bus_pin_nets u_dispatch req1_]]
hold_bus "far request" M4-M7 [concat [bus_pin_nets u_dispatch req2_] [bus_pin_nets u_dispatch req3_] \
  [bus_pin_nets u_engine_2 req_] [bus_pin_nets u_engine_3 req_]]
hold_bus "near result" M5-M7 [concat [bus_pin_nets u_engine_0 rsp_] [bus_pin_nets u_engine_1 rsp_]]
hold_bus "far result" M4-M6 [concat [bus_pin_nets u_engine_2 rsp_] [bus_pin_nets u_engine_3 rsp_]]
hold_bus done M5-M7 [bus_pin_nets u_dispatch done_]
hold_bus egress M4-M7 [bus_port_nets egr_]
