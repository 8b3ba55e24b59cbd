# phu_slice settings

# Floorplan
# Placed cells over synthesized cells (15,679 over 14,685 um2 in run r09)
set placement_growth 1.0677
set utilization 0.62
set bank_channel 34.0
set bank_gap 12.0
set upper_gap 26.0
set lower_gap 32.0
set interval_gap 4.0
set macro_halo 2.0
set row_min_width 14.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set power_grid partition_grid

# Placement
set place_density 0.70
set foot_density 60

# Routing
set signal_layers M2-M5
set routing_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15}
