# phu_endpoint floorplan: a full-height column on the east edge of the die

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $endpoint_width $die_height] \
  -core_area [list 0 0 $endpoint_width $die_height]
source $platform/openRoad/make_tracks.tcl

# Each record packer feeds one record port from one slice, bit for bit. Its
# slice link on the west edge and its record port on the east edge share a
# band, north to south in slice order, with the bits in the same order on
# both edges, so its wires run east-west only; the column has no room for
# buses along it, and the top carries them on M7. The commit decoder, the
# configuration registers and their links to the slices take a band in the
# middle of both edges. Scan goes below the lowest band.
set middle [expr {$die_height / 2}]
set centre_band 48.0
set band [expr {($die_height - $centre_band) / 4}]
for {set s 0} {$s < 4} {incr s} {
  if {$s < 2} {
    set top [expr {$die_height - $s * $band}]
  } else {
    set top [expr {$middle - $centre_band / 2 - ($s - 2) * $band}]
  }
  set bottom [expr {$top - $band}]
  set low [expr {$s == 3 ? $bottom + 6 : $bottom + 1}]
  place_pin_row [port_names rec${s}_slice_valid rec${s}_slice_data* rec${s}_slice_credit] west \
    $pin_layer_horizontal [expr {$top - 1}] $low
  place_pin_row [port_names rec${s}_valid rec${s}_data* rec${s}_credit] east \
    $pin_layer_horizontal [expr {$top - 1}] $low
}
set centre_top [expr {$middle + $centre_band / 2 - 1}]
set centre_bottom [expr {$middle - $centre_band / 2 + 1}]
place_pin_row [concat [port_names cmt0_slice_* cmt1_slice_*] [port_names cfg_* rst_n] \
                 [port_names cmt2_slice_* cmt3_slice_*]] west $pin_layer_horizontal $centre_top $centre_bottom
place_pin_row [port_names scan_*] west $pin_layer_horizontal 5 1

# The shader's commit ports only: cmt<s>_slice_* stay on the west edge
place_pin_row [port_names cmt0_valid cmt0_ready cmt0_data* cmt1_valid cmt1_ready cmt1_data* \
                 cmt2_valid cmt2_ready cmt2_data* cmt3_valid cmt3_ready cmt3_data*] east $pin_layer_horizontal \
  $centre_top $centre_bottom

# The clock pin sits at the centre on M5, where the partition's tree begins
place_clock_pin [expr {$endpoint_width / 2}] [expr {floor($middle / 0.048) * 0.048}]
