# Cipher engine settings

# Outline
set level_utilization 0.48
set level_planned_size {150 122}
set level_fixed_height 122
set level_core_margin 1.08

# Layers
set level_min_layer M2
set level_max_layer M5
set level_pin_layers_horizontal {M4}
set level_pin_layers_vertical {M5}

# Macros
set level_macro_halo 2.0
set level_pin_channel 12.0

# Scan
set level_scan_chains 16

# Placement
set level_place_density 0.55
