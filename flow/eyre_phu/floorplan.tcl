# eyre_phu floorplan: the west region, four slices with the centre channel
# between their rows, and the endpoint beside the east channel

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# Partitions. Slice s sits in quadrant s (0 north-west, 1 north-east,
# 2 south-west, 3 south-east); the southern ones are mirrored about the x
# axis, so that every slice turns its south edge to the centre channel.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    phu_slice {
      regexp {u_slice(\d)} $name -> s
      set x [expr {$s % 2 ? $slice_east_x : $slice_west_x}]
      if {$s < 2} {
        place_macro -macro_name $name -location [list $x $slice_north_y] -orientation R0 -exact
      } else {
        place_macro -macro_name $name -location [list $x 0] -orientation MX -exact
      }
    }
    phu_endpoint {
      place_macro -macro_name $name -location [list $endpoint_x 0] -orientation R0 -exact
      set endpoint $inst
    }
  }
}

# West edge: suspend and resume ports in lane order, port 0 at the north,
# resume p below suspend p
set band [expr {$die_height / 8}]
for {set p 0} {$p < 4} {incr p} {
  set top [expr {$die_height - 2 * $p * $band}]
  place_pin_row [port_names sus${p}_*] west $pin_layer_horizontal [expr {$top - 1}] [expr {$top - $band + 1}]
  place_pin_row [port_names rsm${p}_*] west $pin_layer_horizontal [expr {$top - $band - 1}] [expr {$top - 2 * $band + 1}]
}

# East edge: each record and commit port level with the endpoint's pin of
# the same net, across the east channel, so that both reach their buffer in
# the channel on one M4 track
foreach name [port_names rec?_* cmt?_*] {
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $endpoint} {
      set box [$iterm getBBox]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_width $y] -force_to_die_boundary
}

# Clock, reset and scan at mid-south, in the channel between slices 2
# and 3, the clock in its middle
set channel_west [expr {$slice_west_x + [ord::dbu_to_microns [[[$block findInst u_slice2] getMaster] getWidth]]}]
set channel_middle [expr {($channel_west + $slice_east_x) / 2}]
place_pin_row [port_names scan_in*] south $pin_layer_vertical [expr {$channel_west + 0.5}] [expr {$channel_middle - 0.3}]
place_pin_row [port_names scan_out* scan_en rst_n] south $pin_layer_vertical [expr {$channel_middle + 0.3}] [expr {$slice_east_x - 0.5}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $channel_middle 0] -force_to_die_boundary

# The vertical channels beside the slices carry the partitions' buses on
# M6 and M7. Soft blockages keep the top's logic out of them, so that its
# port registers, steering and resume queues stay in the west region and
# the centre channel; buffers may still go there, and so do the taps. The
# east channel is kept for the port buffers in the same way.
set dbu [$block getDbUnitsPerMicron]
set slice_width_um [ord::dbu_to_microns [[[$block findInst u_slice0] getMaster] getWidth]]
set slice_height_um [ord::dbu_to_microns [[[$block findInst u_slice0] getMaster] getHeight]]
foreach {x0 x1} [list [expr {$slice_west_x + $slice_width_um}] $slice_east_x \
                      [expr {$slice_east_x + $slice_width_um}] $endpoint_x] {
  foreach {y0 y1} [list 0 $slice_height_um $slice_north_y $die_height] {
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
  }
}
set endpoint_east [ord::dbu_to_microns [[$endpoint getBBox] xMax]]
set blockage [odb::dbBlockage_create $block [expr {round($endpoint_east * $dbu)}] 0 \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
$blockage setSoft
