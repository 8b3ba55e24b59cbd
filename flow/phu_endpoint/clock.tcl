# phu_endpoint clock: the level's own tree from its clock pin, with delay
# at its root so that its registers are clocked as long after the pin as
# the slices' are after theirs.
#
# The record links from the slices and the commit links back are
# registered on both sides, and the plan wants the boundary registers of
# adjacent levels within 30 ps of each other. The endpoint's tree is about
# 300 ps deep and the slice's about 374 ps (clock stage of run r09), so
# the endpoint's registers were clocked some 75 ps early: at the top, the
# record ports missed hold by up to 21.6 ps and the commit ports setup by
# up to 26.1 ps (scratch run r09b). The target follows the slice's
# measured insertion and moves with it: the slice's clock stage writes it.
source [file dirname $results]/phu_slice/clock_insertion.tcl
set clock_insertion_target $clock_insertion
set clock_delay_cell BUFx4_ASAP7_75t_SL

proc level_clock_tree {} {
  global clock_max_skew clock_buffers clock_root_buffer clock_insertion_target clock_delay_cell level
  build_clock_tree_copying_gates $clock_max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer
  set block [ord::get_db_block]
  set pin [$block findBTerm clk]
  set box [[lindex [$pin getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  # The mean arrival counts the tree only once it is marked as built
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set insertion [mean_clock_arrival clk slow]
  set before $insertion
  set stage 0.0
  set count 0
  # One buffer at a time after the pin, until the mean is within half a
  # buffer of the target
  while {$clock_insertion_target - $insertion > $stage / 2} {
    insert_buffer -buffer_cell $clock_delay_cell -net [[$pin getNet] getName] -location $location \
      -buffer_name clock_root_delay -net_name clock_root_delay
    estimate_parasitics -placement
    set arrival [mean_clock_arrival clk slow]
    set stage [expr {$arrival - $insertion}]
    if {$stage <= 0} {
      error "level_clock_tree: a delay buffer at the clock pin of $level adds no delay"
    }
    set insertion $arrival
    incr count
  }
  puts [format "figure %s clock root delay %d buffers, mean insertion %.1f ps to %.1f ps against %.1f ps" \
    $level $count $before $insertion $clock_insertion_target]
}
