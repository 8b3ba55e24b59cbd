# phu_endpoint floorplan: a full-height column on the east edge of the die

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $endpoint_width $die_height] \
  -core_area [list 0 0 $endpoint_width $die_height]
source $platform/openRoad/make_tracks.tcl

# West edge: each slice's record and commit links in a band, slice order
# north to south, the four bands around the middle where the slices'
# east pins are; configuration above them, reset and scan below.
set middle [expr {$die_height / 2}]
set band [expr {$die_height / 8}]
for {set s 0} {$s < 4} {incr s} {
  set top [expr {$middle + (2 - $s) * $band}]
  place_pin_row [port_names rec${s}_slice_* cmt${s}_slice_*] west $pin_layer_horizontal \
    [expr {$top - 1}] [expr {$top - $band + 1}]
}
place_pin_row [port_names cfg_*] west $pin_layer_horizontal [expr {$die_height - 2}] [expr {$middle + 2 * $band + 2}]
place_pin_row [port_names rst_n scan_*] west $pin_layer_horizontal [expr {$middle - 2 * $band - 2}] 2

# East edge: the top's record and commit ports, port order north to south
set port_band [expr {$die_height / 4}]
for {set p 0} {$p < 4} {incr p} {
  set top [expr {$die_height - $p * $port_band}]
  place_pin_row [port_names rec${p}_valid rec${p}_data* rec${p}_credit cmt${p}_valid cmt${p}_ready cmt${p}_data*] \
    east $pin_layer_horizontal [expr {$top - 1}] [expr {$top - $port_band + 1}]
}

# The clock pin sits at the centre on M5, where the partition's tree begins
place_pin -pin_name clk -layer $pin_layer_vertical \
  -location [list [expr {floor($endpoint_width / 2 / 0.048) * 0.048}] [expr {floor($middle / 0.048) * 0.048}]]
