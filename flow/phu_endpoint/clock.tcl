# phu_endpoint clock: the level's tree, then delay at its root until the
# registers are clocked as late after the pin as the slices' are. Records
# and commits cross between the two with no spare stage, and the top's
# taps arrive together, so the levels' insertions must match.
source [file join $flow lib htree.tcl]

# The slices' mean insertion at the slow corner (run r07)
set partition_insertion 320
set delay_cell BUFx4_ASAP7_75t_SL

proc level_clock_tree {} {
  global clock_max_skew clock_buffers clock_root_buffer partition_insertion delay_cell
  build_clock_tree $clock_max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer

  set block [ord::get_db_block]
  set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getBBox] dy]]
  set port_net [[$block findBTerm clk] getNet]
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set insertion [mean_clock_arrival clk]
  puts [format "clock tree mean insertion %.1f ps before delay" $insertion]

  # One buffer at a time, until within half a buffer of the slices
  set delays 0
  set stage 0.0
  while {$partition_insertion - $insertion > $stage / 2} {
    set name clock_root_delay$delays
    set delay [htree_buffer $name $delay_cell $pin_x [expr {$pin_y + $row_height * ($delays + 1)}]]
    htree_net $name $delay [$port_net getITerms]
    [$delay findITerm A] connect $port_net
    estimate_parasitics -placement
    set arrival [mean_clock_arrival clk]
    set stage [expr {$arrival - $insertion}]
    if {$stage <= 0} {
      error "level_clock_tree: $name adds no delay"
    }
    set insertion $arrival
    incr delays
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "figure phu_endpoint root delay %d buffers, mean insertion %.1f ps" $delays [mean_clock_arrival clk]]
}
