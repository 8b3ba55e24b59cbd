# eyre_phu routing settings

# The slices' record pins sit in 28 um beside the centre channel, and the
# endpoint's record bands take 137 um each, so the record buses turn north
# and south before they reach the endpoint. The global route made those
# turns on M7 in the channel beside the endpoint and over it, within the
# adjusted capacity, and the router left its violations there. Less of M7
# there moves some turns west over the slices: in the scratch runs of r08
# the router's violations on M7 along the strip fell from 58,610 to 41,752
# with this setting, while the global route's overflow rose, most of it
# along the strip (pending, route_eyre_phu).
set east_strip_west [expr {$slice_east_x + $slice_width - 20.0}]
set_global_routing_region_adjustment [list $east_strip_west 0 $endpoint_x $die_height] \
  -layer M7 -adjustment 0.6
