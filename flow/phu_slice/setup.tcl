# phu_slice settings

# Floorplan
set utilization 0.62
set bank_channel 34.0
set bank_gap 18.0
set upper_gap 23.0
set lower_gap 29.0
set interval_gap 4.0
set macro_halo 2.0
set row_min_width 14.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set power_grid partition_grid

# Placement
set place_density 0.70

# Routing
set signal_layers M2-M5
