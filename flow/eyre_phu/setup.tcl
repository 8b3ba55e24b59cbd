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

# The east channel holds a buffer for each record and commit port, between
# the port on the die's edge and the endpoint's pin of the same net. Its
# rows take their supply from no other strap, so it must hold a whole pair
# of the top's M5 straps wherever their 5.4 um pitch falls (5.712 um); this
# is the next step of the 0.432 um grid.
set east_channel 6.048

# The west region also carries the buses between the port bands and the
# slices' pins north and south. With each half's resume queues beside the
# slices' resume pins and its steering beside their suspend pins, at most
# one port's suspend data and one port's resume data cross any height of
# the region: 2 x 466 wires, and about 70 more for control, clock, reset and
# scan. In run r07, whose bands made 1,240 wires cross at most heights, 63%
# of the region's vertical tracks on M3, M5 and M7 were in use and the
# router stopped with shorts all along the region, so the region is sized
# for 40% of them.
set west_region_wires 1000
set west_region_track_use 0.40

# Placement. The west region's fences leave a strip of this width beside
# the slices for repeaters.
set place_density 0.60
set west_strip 4.0
set resume_band_share 0.6

# Routing
set signal_layers M2-M7

# Hold buffers. The top pads its die ports and the crossings into its
# resume queues, where the repair took BUFx2 and BUFx4 of RVT (run r20:
# 17,326 of them, 11.4% of the top's cell area). HB4xp67 of RVT gives 37.8
# ps at FF for 0.102 um2 where BUFx2 gives 16.7 ps for 0.073 um2, 1.6 times
# the delay for the area, so hold repair at the top takes the RVT hold
# cells in place of the RVT buffers (run r21: 4.88%). Only hold repair:
# with them free for every repair (run r21), slew and load repair put
# HB1xp67 cells on long nets, eight pins came to 331 to 418 ps against 320
# at sign-off, and the top's scan outputs missed setup in mode shift by
# 180 ps behind four of them.
proc hold_cells_on {} {
  set_dont_use [get_lib_cells BUF*_ASAP7_75t_R]
  unset_dont_use HB*xp67_ASAP7_75t_R
}
proc hold_cells_off {} {
  unset_dont_use BUF*_ASAP7_75t_R
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
}
