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
# The outline of run r25, on which the slice was signed off. The commit
# buffers that the endpoint took on after the freeze would make every slice
# 2.16 um taller and 1.3 um narrower at the die's aspect of 1.62 (run r34,
# setup -27.2 ps on the record outputs against -9.2), so the slices keep
# their outline and the die comes out 1.54 times taller than wide.
set slice_outline {153.792 301.320}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set power_grid partition_grid

# Placement
set place_density 0.70
set foot_density 60

# Routing
set signal_layers M2-M5
set routing_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15}
