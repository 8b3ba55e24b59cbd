# phu_endpoint settings

# Floorplan
set utilization 0.66
set macro_halo 0.0
set row_min_width 0.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set power_grid partition_grid

# Placement
set place_density 0.66

# Routing
set signal_layers M2-M5
