# Make settings of the tool layer that only some stages or checks read

# Scan shift simulation and four-state reset check in the simulator
SCAN_SHIFT_SIM := bash tools/scan_shift_sim.sh
RESET_XCHECK := bash tools/xcheck.sh

# Router's net limits that hold the top's buses to their layers, read by the top's stitch stage
BUS_ROUTING := tools/bus_routing.tcl

# Sessions that only read a final layout, such as the top's abstract and the clock report
VIEW_LAYOUT = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(VIEW_THREADS)

# Router options of the metal-only change, which keep the router from adding cells
METAL_ROUTE_SCRIPT := tools/metal_route.tcl
