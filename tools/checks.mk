# Make settings of the tool layer that only some stages or checks read

# Scan shift simulation and four-state reset check in the simulator
SCAN_SHIFT_SIM := bash tools/scan_shift_sim.sh
RESET_XCHECK := bash tools/xcheck.sh

# Router's net limits that hold the top's buses to their layers, read by the top's stitch stage
BUS_ROUTING := tools/bus_routing.tcl
