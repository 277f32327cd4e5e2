# Router options of the layout tool for a metal-only change

# Cure antenna violations of the rerouted nets with metal bridges alone. The router's own cure may put in
# repeaters or diodes, and a metal-only change keeps every cell of its start.
set route_options {-bridge_antennas}

# Drop the layer and length requests of every net that the change does not touch
# The bus plan's requests (tools/bus_routing.tcl) stay in the routed database, and each detailed_route call routes
# anew the bus nets that still miss them. On the release 1.4 top that moved 23 untouched nets near the engines'
# pins, also with an edit list that changes nothing, and took 20 s of passes; without the requests the router
# routes only the touched nets and the neighbours that make way for them.
set unrequested {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    lappend unrequested [$net getName]
  }
}
set_net_routing -reset [get_nets $unrequested]
puts "metal route: layer and length requests dropped on [llength $unrequested] untouched nets"
