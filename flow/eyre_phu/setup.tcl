# eyre_phu settings

# Floorplan: the west region and the channels around the partitions. The
# west region holds the top's own cells at this utilization; they are
# mostly port registers and resume queues, whose wide buses leave the
# region on M6 and M7.
set partitions {phu_slice phu_endpoint}
set aspect_ratio 1.62
set utilization 0.50
set west_gap 2.0
set slice_channel 12.0
set endpoint_gap 10.0
set macro_halo 1.0
set row_min_width 0.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set power_grid top_grid

# Placement. The west region's fences leave a strip of this width beside
# the slices for repeaters.
set place_density 0.60
set west_strip 4.0

# Routing
set signal_layers M2-M7
