# Session dispatch settings

# Outline
set level_utilization 0.54
set level_planned_size {82 150}
set level_fixed_height 150
set level_core_margin 1.08
# Outline of release 1.0, which later releases keep, so that the top's floorplan and the tile's pins stay as
# they are; the starting utilization then follows the cell area (specification, "Outlines at RTL freeze")
set level_frozen_width 105.840

# Layers
set level_min_layer M2
set level_max_layer M6
set level_pin_layers_horizontal {M4 M6}
set level_pin_layers_vertical {M5}

# Macros
set level_macro_halo 2.0
set level_pin_channel 4.0

# Scan
set level_scan_chains 16

# Placement
set level_place_density 0.58

# Clock tree

# SRAM clocks
# Each SRAM gets a clock buffer of its own, moved up the tree from its nearest leaf until its inputs meet hold
# by the target at FF, while its inputs keep the floor of setup slack at SS.
set level_sram_clock_buffer BUFx12f_ASAP7_75t_R
set level_sram_hold_target 20.0
set level_sram_setup_floor 70.0

# Hold repair
# Hold is repaired to a margin just under zero. The repair otherwise pads endpoints that meet hold but lie close to
# it, for crosstalk and variation that sign-off does not model (the OCV derates are in the constraints), and
# such padding took 349 buffers in the engine, 770 in dispatch and 2,643 at the top (layouts engine-35,
# dispatch-7 and top-21).
set level_hold_margin -0.001

# Repair margins on the routed layout
# The repair after routing keeps 15 ps of setup and 4 ps of hold in hand, so that sign-off reads at least the
# 10 ps and 3 ps that a later metal-only change needs (specification, "Margins for metal-only changes").
set level_routed_setup_margin 15.0
set level_routed_hold_margin 4.0

# Hold cells
# The kit's hold cells give about twice the delay of a buffer of the same area (HB4xp67 42 ps at FF into 1.4 fF,
# BUFx4 about 18 ps, both 0.102 um2), so the tree stage's hold repair may use them. Later stages may not.
set level_hold_delay_cells {*/HB?xp67_ASAP7_75t_*}

# Spare clusters
# One cluster in each square of the pitch that has room for it (specification, "Spare cells")
set level_spare_pitch 20.0
set level_spare_reach 45.0
