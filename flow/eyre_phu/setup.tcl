# eyre_phu settings

# Floorplan: the west region and the channels around the partitions
set partitions {phu_slice phu_endpoint}
set aspect_ratio 1.62
set west_region 25.0
set west_gap 2.0
set slice_channel 12.0
set endpoint_gap 10.0
set macro_halo 1.0
set row_min_width 0.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set power_grid top_grid

# Placement
set place_density 0.60

# Routing
set signal_layers M2-M7
