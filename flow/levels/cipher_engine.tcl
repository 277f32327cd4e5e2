# Cipher engine settings

# Outline
set level_utilization 0.48
set level_planned_size {154 133}
set level_fixed_height 133
set level_core_margin 1.08
# Outline of release 1.0, which later releases keep, so that the top's floorplan and the tile's pins stay as
# they are; the starting utilization then follows the cell area (specification, "Outlines at RTL freeze")
set level_frozen_width 155.088

# Layers
set level_min_layer M2
set level_max_layer M5
set level_pin_layers_horizontal {M4}
set level_pin_layers_vertical {M5}

# Macros
set level_macro_halo 2.0
set level_pin_channel 12.0
set level_pattern_end_channel 6.0
set level_mouth_depth 10.0

# Scan
set level_scan_chains 16

# Placement
set level_place_density 0.55

# Clock tree
# Clusters of more than 20 um let a leaf reach registers through long thin wires, and one such leaf broke the
# clock slew limit.
set level_clock_cluster_diameter 20

# SRAM clocks
# Each SRAM gets a clock buffer of its own, moved up the tree from its nearest leaf until its inputs meet hold
# by the target at FF, while its inputs keep the floor of setup slack at SS.
set level_sram_clock_buffer BUFx12f_ASAP7_75t_R
set level_sram_hold_target 20.0
set level_sram_setup_floor 70.0

# Timing repair
# The repair otherwise gives setup slack back for area down to about 1.5% of the period, and the S-box loop
# then came out of routing at +29.7 ps (layout engine-sram-1). With 60 ps in hand it came out at +71.8 ps
# (engine-sram-3).
set level_setup_margin 60.0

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
