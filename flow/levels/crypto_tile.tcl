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
# and the last one stands 3 um outside the partition's clock pin. The branches are balanced with SLVT buffers
# of about 15 and 10 ps at the slow corner, which scale with the rest of the tree across corners. Delay cells
# of 110 and 35 ps took 92 to 157 ps ahead of a branch's last buffer and left the partitions' registers up to
# 48 ps apart, so 550 result and 275 far-request endpoints took hold buffers.
set level_clock_vt SL
set level_partition_clock_buffer BUFx12f_ASAP7_75t_SL
set level_partition_clock_reach 60.0
set level_partition_clock_gap 3.0
set level_clock_delay_cells {BUFx4f_ASAP7_75t_SL 15.0 BUFx2_ASAP7_75t_SL 10.0}

# Balance the branches at the fast corner, where hold is timed. Balanced at the slow corner, the partitions'
# registers came 19 to 34 ps ahead of the top's own at the fast corner, because the top's short-wired tree speeds
# up less than the partitions' trees and long branches, and the merge and far stations took hold buffers. At the
# slow corner the partitions' registers then come later than the top's, which the setup budgets of the buses
# cover.
set level_clock_balance_corner fast

# Scan
# The top has 10 chains of its own and starts each of the engines' 64 chains with 20 of its flops, taken near that
# chain's scan input, so that no chain exceeds 500 flops (specification, "Scan and clock gating"): 5,594 flops
# make 10 chains of 431 or 432 and engine chains of 390 or 391, beside dispatch's chains of 451 or 452.
set level_scan_chains 10
set level_scan_heads {cipher_engine 20}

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

# Hold repair under the shift constraints
# The south strip is full after the tree. There, the shift-mode hold repair made room for its cells by downsizing
# and rebuffering the ingress bus's select tree, which the functional mode then missed by 1.7 ns at global route.
# This setting bars downsizing in that repair. With it the route stage read +67.9 ps at global route, where it
# read -1708 ps without it (layouts top-14 and top-13), but a later trial still found cells downsized there, so
# it does not keep every size.
set level_shift_hold_keep_sizes 1

# Placement
set level_place_density 0.60

# Routing
# M7 is closed in the strip too. M6 is obstructed there, so a wire that comes down into the strip on M7 has no
# legal via to M5 and the detailed router leaves a short at each such drop. Closed, M7 keeps the global router's
# drops in the channels above the strip, and the wires enter the strip on M4 and M5.
set level_strip_closed_layers {M6 M7}

# Hold cells
# The kit's hold cells give about twice the delay of a buffer of the same area (HB4xp67 42 ps at FF into 1.4 fF,
# BUFx4 about 18 ps, both 0.102 um2), so the tree stage's hold repair may use them. Later stages may not.
set level_hold_delay_cells {*/HB?xp67_ASAP7_75t_*}

# Spare clusters
# One cluster in each square of the pitch that has room for it (specification, "Spare cells")
set level_spare_pitch 30.0
set level_spare_reach 350.0
