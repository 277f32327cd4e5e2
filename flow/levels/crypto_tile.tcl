# Crypto tile settings

# Outline
set level_partition_channel 12.0
set level_south_strip 12.0
set level_north_margin 2.0
set level_core_margin 1.08

# Partitions
set level_macro_halo 1.0

# Layers
set level_min_layer M2
set level_max_layer M7
set level_pin_layers_horizontal {M4}
set level_pin_layers_vertical {M5}

# Clock tree
# The tree spans the whole tile and the partitions' branches run up to 300 um, so the clock buffers are SLVT to
# keep the insertion delay, and the derates on it, small. A branch buffer drives at most 60 um of clock wire
# and the last one stands 3 um outside the partition's clock pin. The delay cells take about 110 and 35 ps at
# the slow corner.
set level_clock_vt SL
set level_partition_clock_buffer BUFx12f_ASAP7_75t_SL
set level_partition_clock_reach 60.0
set level_partition_clock_gap 3.0
set level_clock_delay_cells {HB4xp67_ASAP7_75t_R 110.0 HB1xp67_ASAP7_75t_R 35.0}

# Scan
set level_scan_chains 10

# Hold repair under the shift constraints
# The south strip is full after the tree. There, the shift-mode hold repair made room for its cells by downsizing
# and rebuffering the ingress bus's select tree, which the functional mode then missed by 1.7 ns at global route.
# It now keeps the cells' sizes.
set level_shift_hold_keep_sizes 1

# Placement
set level_place_density 0.60

# Routing
set level_strip_closed_layers {M6}
