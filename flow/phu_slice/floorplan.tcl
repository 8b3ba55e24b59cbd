# phu_slice floorplan, drawn as the R0 copy in the north of the die: the
# south edge faces the centre channel

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $slice_width $slice_height] \
  -core_area [list 0 0 $slice_width $slice_height]
source $platform/openRoad/make_tracks.tcl

proc snap {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# Slot banks: the four bank rows stack from the north edge down in the
# east half. The low and high macro of a bank face each other across the
# data-path channel, the low one mirrored so that its pins face east. A
# narrow channel between the stack and the east edge keeps the edge free
# for pins. Macros sit on the M4 track grid in y and on the M5 grid in x,
# so that their pins are on track.
set block [ord::get_db_block]
set ram_width 33.25
set ram_height 46.8
set bank_pitch [expr {$ram_height + $bank_gap}]
set high_x [snap [expr {$slice_width - $pin_channel - $ram_width}] 0.048]
set low_x [snap [expr {$high_x - $bank_channel - $ram_width}] 0.048]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set name [$inst getName]
  regexp {g_bank\\?\[(\d+)\\?\]\.u_(low|high)} $name -> bank half
  set y [snap [expr {$slice_height - $ram_height - $bank * $bank_pitch}] 0.048]
  if {$half eq "low"} {
    place_macro -macro_name $name -location [list $low_x $y] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list $high_x $y] -orientation R0 -exact
  }
}
set stack_bottom [expr {$slice_height - 4 * $ram_height - 3 * $bank_gap}]

# A soft blockage keeps the placer's logic out of the data-path channel,
# whose tracks the banks' read and write data need; buffers may still go
# there.
set dbu [$block getDbUnitsPerMicron]
set channel [odb::dbBlockage_create $block \
  [expr {round(($low_x + $ram_width + $macro_halo) * $dbu)}] [expr {round($stack_bottom * $dbu)}] \
  [expr {round(($high_x - $macro_halo) * $dbu)}] [expr {round($slice_height * $dbu)}]]
$channel setSoft

# Interval bank on the south edge below the stack, its pins facing east
# toward the commit pins across a strip of logic
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set interval [$inst getName]
  }
}
set interval_x [snap [expr {$slice_width - $interval_strip - 16.72}] 0.048]
place_macro -macro_name $interval -location [list $interval_x 0] -orientation MY -exact

# Pins: suspend and resume on the west edge, resume beside the window in
# the north half; records and commits on the east edge below the bank
# stack, commits nearest the interval bank; configuration, reset and scan
# on the south edge toward the centre channel.
place_pin_row [port_names rsm_*] west $pin_layer_horizontal [expr {$slice_height - 2}] [expr {$slice_height / 2}]
place_pin_row [port_names sus_*] west $pin_layer_horizontal [expr {$slice_height / 2}] 2
place_pin_row [port_names rec_*] east $pin_layer_horizontal [expr {$stack_bottom + $ram_height}] 24
place_pin_row [port_names cmt_*] east $pin_layer_horizontal 22 2
place_pin_row [port_names cfg_* rst_n scan_*] south $pin_layer_vertical 4 [expr {$low_x - 4}]

# The clock pin sits at the centre on M5, where the partition's tree begins
place_pin -pin_name clk -layer $pin_layer_vertical \
  -location [list [snap [expr {$slice_width / 2}] 0.048] [snap [expr {$slice_height / 2}] 0.048]]
