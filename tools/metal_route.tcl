# Router options of the layout tool for a metal-only change

# Cure antenna violations of the rerouted nets with metal bridges alone. The router's own cure may put in
# repeaters or diodes, and a metal-only change keeps every cell of its start.
set route_options {-bridge_antennas}
