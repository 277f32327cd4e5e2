# Check commands of the Makefile that no layout stage depends on

# Scan shift simulation and four-state reset check in the simulator
SCAN_SHIFT_SIM := bash tools/scan_shift_sim.sh
RESET_XCHECK := bash tools/xcheck.sh
