# phu_endpoint settings

# Floorplan
# Placed cells over synthesized cells (5,871 over 5,363 um2 in run r09)
set placement_growth 1.095
set utilization 0.66
set macro_halo 0.0
set row_min_width 0.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set power_grid partition_grid
# The top feeds each partition through the via stacks where its M5 straps
# cross the top's M8 straps. The endpoint has three straps a rail, so each
# stack and strap carries a third of its current: at 0.12 um they took most
# of the top's static drop (run r33: 25% on VDD at the endpoint). Straps
# 0.312 um wide (a width that the kit allows) take 2.6 times the cuts.
set strap_width 0.312

# Placement
set place_density 0.66

# Clock stage: the scan chains keep placement's order within stretches,
# since the column is too narrow for chains taken leaf by leaf (run r13)
set scan_by_leaf 0

# Routing
set signal_layers M2-M5
