# phu_endpoint floorplan: a full-height column on the east edge of the die

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $endpoint_width $die_height] \
  -core_area [list 0 0 $endpoint_width $die_height]
source $platform/openRoad/make_tracks.tcl

# West edge: each slice's record and commit links in a band, slice order
# north to south, the four bands around the middle where the slices'
# east pins are. Configuration, status and reset take the middle between
# the bands of slices 1 and 2: the slices' configuration pins face the
# centre channel and the top's reset register stands at the die centre.
# Scan goes below the bands.
set middle [expr {$die_height / 2}]
set centre_band 24.0
set band 64.0
for {set s 0} {$s < 4} {incr s} {
  if {$s < 2} {
    set top [expr {$middle + $centre_band / 2 + (2 - $s) * $band}]
  } else {
    set top [expr {$middle - $centre_band / 2 - ($s - 2) * $band}]
  }
  place_pin_row [port_names rec${s}_slice_* cmt${s}_slice_*] west $pin_layer_horizontal \
    [expr {$top - 1}] [expr {$top - $band + 1}]
}
place_pin_row [port_names cfg_* rst_n] west $pin_layer_horizontal \
  [expr {$middle + $centre_band / 2 - 1}] [expr {$middle - $centre_band / 2 + 1}]
place_pin_row [port_names scan_*] west $pin_layer_horizontal [expr {$middle - $centre_band / 2 - 2 * $band - 2}] 2

# East edge: the top's record ports in port order north to south, each in
# a quarter of the edge, and the four commit ports together in the middle,
# also in port order. Every commit port meets the four arbiters of the
# decoder within one cycle, so we keep them next to each other.
set port_band [expr {$die_height / 4}]
set commit_band [expr {$port_band / 2}]
place_pin_row [port_names rec0_valid rec0_data* rec0_credit] east $pin_layer_horizontal \
  [expr {$die_height - 1}] [expr {$middle + $port_band + 1}]
place_pin_row [port_names rec1_valid rec1_data* rec1_credit] east $pin_layer_horizontal \
  [expr {$middle + $port_band - 1}] [expr {$middle + $commit_band + 1}]
# The shader's commit ports only: cmt<s>_slice_* stay on the west edge
place_pin_row [port_names cmt0_valid cmt0_ready cmt0_data* cmt1_valid cmt1_ready cmt1_data* \
                 cmt2_valid cmt2_ready cmt2_data* cmt3_valid cmt3_ready cmt3_data*] east $pin_layer_horizontal \
  [expr {$middle + $commit_band - 1}] [expr {$middle - $commit_band + 1}]
place_pin_row [port_names rec2_valid rec2_data* rec2_credit] east $pin_layer_horizontal \
  [expr {$middle - $commit_band - 1}] [expr {$middle - $port_band + 1}]
place_pin_row [port_names rec3_valid rec3_data* rec3_credit] east $pin_layer_horizontal \
  [expr {$middle - $port_band - 1}] 1

# The clock pin sits at the centre on M5, where the partition's tree begins
place_pin -pin_name clk -layer $pin_layer_vertical \
  -location [list [expr {floor($endpoint_width / 2 / 0.048) * 0.048}] [expr {floor($middle / 0.048) * 0.048}]]
