# phu_slice clock: the level's tree from its clock pin, with the tree's
# root buffer moved onto the pin.
#
# The builder put the root buffer clkbuf_0_clk about 13 um east of the
# pin, and the router took the pin's net round a detour of about 68 um
# of M4 and M5 (1,406.8 ohm in sign-off's extraction of run r19). Driven
# from the top's H-tree drop, that wire gave the root buffer's input
# 101.3 to 106.4 ps of transition at SS against the constraints' 100 ps
# (design review, DR-38). On the pin, the drop drives a via stack and
# the root buffer, a BUFx12, drives the longer wire to the tree's first
# branches. The detailed placement after the repairs legalizes it.
proc level_clock_tree {} {
  global clock_max_skew clock_buffers clock_root_buffer level
  build_clock_tree_copying_gates $clock_max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer
  set block [ord::get_db_block]
  set pin [$block findBTerm clk]
  set box [[lindex [$pin getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set roots {}
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend roots [$iterm getInst]
    }
  }
  if {[llength $roots] != 1} {
    error "level_clock_tree: the clock pin of $level drives [llength $roots] cells, not the one root buffer"
  }
  set root [lindex $roots 0]
  set master [$root getMaster]
  lassign [$root getLocation] old_x old_y
  set x [expr {$pin_x - [$master getWidth] / 2}]
  set y [expr {$pin_y - [$master getHeight] / 2}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  puts [format "figure %s clock root %s moved from (%.3f, %.3f) to the pin at (%.3f, %.3f) um" \
    $level [$root getName] [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] \
    [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
}
