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

# Scan
set level_scan_chains 10

# Placement
set level_place_density 0.60

# Routing
set level_strip_closed_layers {M6}
