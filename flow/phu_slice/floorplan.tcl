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
# east half, flush with the east edge. The low and high macro of a bank
# face each other across the data-path channel, the low one mirrored so
# that its pins face east. The upper and lower gap are wider than the
# middle one, since each half of the read word leaves the channel through
# them toward the window, and the lower one also carries suspend and
# window wires. Macros sit on the M4 track grid in y and on the M5 grid in
# x, so that their pins are on track.
set block [ord::get_db_block]
set ram_width 33.25
set ram_height 46.8
set high_x [snap [expr {$slice_width - $ram_width}] 0.048]
set low_x [snap [expr {$high_x - $bank_channel - $ram_width}] 0.048]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set name [$inst getName]
  regexp {g_bank\\?\[(\d+)\\?\]\.u_(low|high)} $name -> bank half
  set y [snap [expr {$slice_height - ($bank + 1) * $ram_height - ($bank >= 1 ? $upper_gap : 0) - ($bank >= 2 ? $bank_gap : 0) - ($bank >= 3 ? $lower_gap : 0)}] 0.048]
  if {$half eq "low"} {
    place_macro -macro_name $name -location [list $low_x $y] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list $high_x $y] -orientation R0 -exact
  }
}
set stack_bottom [expr {$slice_height - 4 * $ram_height - $upper_gap - $bank_gap - $lower_gap}]

# Soft blockages keep the placer's logic off the channel beside the bank
# rows, where the banks' pins take the tracks; buffers may still go there.
# Beside the gaps the channel is left to the halves of the bank select mux.
set dbu [$block getDbUnitsPerMicron]
set channel_x0 [expr {round(($low_x + $ram_width + $macro_halo) * $dbu)}]
set channel_x1 [expr {round(($high_x - $macro_halo) * $dbu)}]
set low_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [$inst getOrient] eq "MY"} {
    set box [$inst getBBox]
    set channel [odb::dbBlockage_create $block $channel_x0 [$box yMin] $channel_x1 [$box yMax]]
    $channel setSoft
    lappend low_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Gaps over the low macros: soft blockages leave their tracks to the read
# word and the suspend data that cross the low column toward the window.
set low_boxes [lsort -integer -index 1 $low_boxes]
for {set i 1} {$i < [llength $low_boxes]} {incr i} {
  lassign [lindex $low_boxes [expr {$i - 1}]] x0 - x1 below
  set above [lindex $low_boxes $i 1]
  set gap [odb::dbBlockage_create $block $x0 $below $x1 $above]
  $gap setSoft
}

# Interval bank west of the top bank row, its pins facing west toward the
# interval port. Beside the row's low macro on the north edge it adds no
# wall of its own to the routes between the window and the channel, and
# none across the suspend wires that run down the west edge to the queue.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set interval [$inst getName]
  }
}
set interval_x [snap [expr {$low_x - $interval_gap - 16.72}] 0.048]
set interval_y [snap [expr {$slice_height - 42.0}] 0.048]
place_macro -macro_name $interval -location [list $interval_x $interval_y] -orientation R0 -exact

# Pins: suspend and resume on the west edge, resume beside the window in
# the north half; records and commits on the east edge below the bank
# stack, where no macro stands between them and the logic; configuration,
# reset and scan on the south edge toward the centre channel.
place_pin_row [port_names rsm_*] west $pin_layer_horizontal [expr {$slice_height - 2}] [expr {$slice_height / 2}]
place_pin_row [port_names sus_*] west $pin_layer_horizontal [expr {$slice_height / 2}] 2
place_pin_row [port_names cmt_*] east $pin_layer_horizontal [expr {$stack_bottom - 2}] [expr {$stack_bottom - 10}]
place_pin_row [port_names rec_*] east $pin_layer_horizontal [expr {$stack_bottom - 10}] 2
place_pin_row [port_names cfg_* rst_n scan_*] south $pin_layer_vertical 4 [expr {$low_x - 4}]

# The clock pin sits at the centre on M5, where the partition's tree begins
place_clock_pin [expr {$slice_width / 2}] [snap [expr {$slice_height / 2}] 0.048]
