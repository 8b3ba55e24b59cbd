# eyre_phu clock: an H-tree from the south pin to six taps, and the top's
# register tree below the west region's tap

source [file join $flow lib htree.tcl]

# H-tree wires on M6 and M7 are 0.16 um wide, the next width in the
# layers' table, and keep two tracks' space to their neighbours. Pins
# below M6 are reached at the default width.
set htree_cell BUFx12_ASAP7_75t_SL
create_ndr -name htree -width {M6:M7 0.16} -spacing {M6:M7 0.128}

# The drops to the slices run about 156 um on M7 over the slice to its pin
# in the middle, where no repeater can stand. In run r17 the slices' root
# buffers saw 100.1 to 104.6 ps at SS, over the clock path's 100 ps, and
# the drops take the next width but one on M7, 0.288 um. Sign-off's
# extraction prices both widths alike (run r19), so the rule gained no edge.
create_ndr -name htree_drop -width {M6 0.16 M7 0.288} -spacing {M6:M7 0.128}

# The drops' drivers are BUFx12 like the rest of the tree. BUFx24 drivers
# (run r21) took the slices' taps about 12.5 ps earlier at SS and 10 ps at
# FF. The endpoint's branch then lay 10 ps before them at SS and 13 ps at
# FF, and no pad brought it within the tap ECO's 12 ps at both corners
# (12.1 ps at SS after four rounds, so the stage stopped).
set htree_drop_cell $htree_cell

# The top's registers are clocked this long after their tap, as a
# partition's registers are after its pin. With 300 here the top's mean
# arrival lay 70 ps before the partitions', and the ports that the
# constraints time from it missed hold by up to 72 ps at the endpoint's
# commit pins (scratch run r09c). Up to run r23 the figure was the slice
# clock stage's own estimate, 357.3 ps, taken with the port's driving
# cell ahead of its pin and before routing, where the routed slice's
# registers lie 342.7 ps behind an ideal edge at the pin (its views): the
# top's registers came 14.6 ps (SS) and 21.6 ps (FF) after the unit's mean
# in flat timing. The figure is therefore the routed slice's, from its
# slow view.
source [file dirname $results]/phu_slice/phu_slice_slow_clock.tcl
set partition_insertion $view_clock(mean)
set delay_cell BUFx4_ASAP7_75t_SL

# The tree above the clock gates is held to 20 ps, since at the level's
# 30 ps its ungated registers came out 34 ps after the mean
set register_tree_skew 20
set tap_tolerance 15

# This session is the clock stage, which writes down the die ports'
# reference for the later stages (level_constraints in the settings)
set clock_stage 1

proc level_clock_tree {} {
  global platform level htree_cell htree_drop_cell partition_insertion delay_cell register_tree_skew tap_tolerance
  global clock_buffers clock_root_buffer clock_max_skew
  set block [ord::get_db_block]
  set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getBBox] dy]]
  set clock_net [[$block findBTerm clk] getNet]
  set cells_before [llength [$block getInsts]]

  # Slices by quadrant, and the centre where the channels between them cross
  set slices {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      phu_slice {
        lappend slices $inst
      }
      phu_endpoint {
        set endpoint $inst
      }
    }
  }
  set west_edge Inf
  set south_edge Inf
  foreach slice $slices {
    set west_edge [expr {min($west_edge, [[$slice getBBox] xMin])}]
    set south_edge [expr {min($south_edge, [[$slice getBBox] yMin])}]
  }
  foreach slice $slices {
    set box [$slice getBBox]
    set column [expr {[$box xMin] == $west_edge ? "west" : "east"}]
    set row [expr {[$box yMin] == $south_edge ? "south" : "north"}]
    set quadrant($column,$row) $slice
  }
  set centre_x [ord::dbu_to_microns [expr {([[$quadrant(west,south) getBBox] xMax] + [[$quadrant(east,south) getBBox] xMin]) / 2}]]
  set centre_y [ord::dbu_to_microns [expr {([[$quadrant(west,south) getBBox] yMax] + [[$quadrant(west,north) getBBox] yMin]) / 2}]]

  # Registers and clock gates of the top itself
  set top_sinks {}
  set sum_x 0.0
  foreach iterm [$clock_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend top_sinks $iterm
      set sum_x [expr {$sum_x + [lindex [htree_location $iterm] 0]}]
    }
  }

  # Trunk on M7 up the channel between the slice columns
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set port_y [ord::dbu_to_microns [$port_box yMin]]
  set root [htree_buffer htree_root $htree_cell $port_x $port_y]
  set trunk [htree_buffer htree_trunk $htree_cell $centre_x [expr {($port_y + $centre_y) / 2}]]
  set centre [htree_buffer htree_centre $htree_cell $centre_x $centre_y]
  foreach iterm [$clock_net getITerms] {
    $iterm disconnect
  }
  [$root findITerm A] connect $clock_net
  set vertical_nets [list [htree_net htree_trunk_south $root [list [$trunk findITerm A]]] \
                          [htree_net htree_trunk_north $trunk [list [$centre findITerm A]]]]

  # Arms on M6 to the slice columns, and drops on M7 from each arm's end
  # to the pins of its two slices. The drops' mean length sets where the
  # strip branches start.
  set drop_nets {}
  set arm_loads {}
  set drop_length 0.0
  foreach column {west east} {
    set north_pin [$quadrant($column,north) findITerm clk]
    set south_pin [$quadrant($column,south) findITerm clk]
    lassign [htree_location $north_pin] arm_x north_y
    set south_y [lindex [htree_location $south_pin] 1]
    set drop_length [expr {$drop_length + ($north_y - $south_y) / 4}]
    set arm_end($column) $arm_x
    set north [htree_buffer htree_${column}_north $htree_drop_cell $arm_x [expr {$centre_y + $row_height}]]
    set south [htree_buffer htree_${column}_south $htree_drop_cell $arm_x [expr {$centre_y - $row_height}]]
    lappend drop_nets [htree_net htree_[$quadrant($column,north) getName] $north [list $north_pin]]
    lappend drop_nets [htree_net htree_[$quadrant($column,south) getName] $south [list $south_pin]]
    lappend arm_loads [$north findITerm A] [$south findITerm A]
  }

  # Strip branches on M6, five rows off the arms' line, the west one to
  # the north and the east one to the south, so that the three wires keep
  # their own tracks where they run side by side. The west region's tap
  # stands at the middle of the top's registers, and the endpoint's is its
  # clock pin. Each branch buffer starts on the arm near the centre.
  set offset(west) [expr {5 * $row_height}]
  set offset(east) [expr {-5 * $row_height}]
  set tap [htree_buffer htree_tap_west $htree_cell [expr {$sum_x / [llength $top_sinks]}] [expr {$centre_y + $offset(west)}]]
  set tap_pin(west) [$tap findITerm A]
  set tap_pin(east) [$endpoint findITerm clk]
  foreach column {west east} {
    set tap_x [lindex [htree_location $tap_pin($column)] 0]
    set step [expr {$column eq "west" ? $drop_length : -$drop_length}]
    set branch($column) [htree_buffer htree_${column}_branch $htree_cell [expr {$tap_x + $step}] [expr {$centre_y + $offset($column)}]]
    lappend arm_loads [$branch($column) findITerm A]
    lappend horizontal_nets [htree_net htree_${column}_branch $branch($column) [list $tap_pin($column)]]
  }
  lappend horizontal_nets [htree_net htree_arms $centre $arm_loads]

  set htree_nets [concat $vertical_nets $horizontal_nets]
  foreach net $htree_nets {
    $net setNonDefaultRule [$block findNonDefaultRule htree]
  }
  foreach net $drop_nets {
    $net setNonDefaultRule [$block findNonDefaultRule htree_drop]
  }
  set vertical_nets [concat $vertical_nets $drop_nets]
  set htree_nets [concat $htree_nets $drop_nets]
  route_nets_on_layers M7 [get_nets [lmap net $vertical_nets {$net getName}]]
  route_nets_on_layers M6 [get_nets [lmap net $horizontal_nets {$net getName}]]

  # Estimates from the layers' values price a wire to a block pin at twice
  # the resistance of the same wire to a cell, and a long clock wire at the
  # resistance of M5. The tree is therefore built and balanced on estimates
  # that foretell extraction, and the repair that follows sees the same.
  estimate_by_extraction_rules $platform/rcx_patterns.rules
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # A branch buffer nearer the centre drives a longer wire and delays its
  # tap. Each is moved along its arm by bisection until its tap arrives
  # at the slices' mean.
  set slice_pins [lmap slice $slices {sta::db_to_sta_pin [$slice findITerm clk]}]
  set near(west) [expr {$centre_x - 2.0}]
  set far(west) [expr {$arm_end(west) + 2.0}]
  set near(east) [expr {$centre_x + 2.0}]
  set far(east) [expr {$arm_end(east) - 2.0}]
  for {set step 0} {$step < 12} {incr step} {
    set slice_mean [htree_mean_arrival $slice_pins]
    foreach column {west east} {
      set position [lindex [htree_location [$branch($column) findITerm A]] 0]
      if {[htree_arrival [sta::db_to_sta_pin $tap_pin($column)]] > $slice_mean} {
        set near($column) $position
      } else {
        set far($column) $position
      }
      htree_place $branch($column) [expr {($near($column) + $far($column)) / 2}] [expr {$centre_y + $offset($column)}]
    }
    estimate_parasitics -placement
  }

  # The tree's cells stay where they are; the cells that they cover move aside
  detailed_placement
  estimate_parasitics -placement
  set taps {}
  foreach pin [concat $slice_pins [lmap column {west east} {sta::db_to_sta_pin $tap_pin($column)}]] {
    lappend taps [htree_arrival $pin]
    puts [format "tap %s %.1f ps" [get_full_name $pin] [lindex $taps end]]
  }
  set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
  puts [format "figure %s taps %.1f to %.1f ps, spread %.1f ps" $level \
    [tcl::mathfunc::min {*}$taps] [tcl::mathfunc::max {*}$taps] $spread]
  if {$spread > $tap_tolerance} {
    error [format "level_clock_tree: taps spread over %.1f ps, more than %.1f ps" $spread $tap_tolerance]
  }

  # Register tree below the west tap. The trees behind the clock gates
  # come first: the tree above them is then built to their delays, which
  # it would not know of if both were built in one call.
  set tap_net [htree_net htree_tap_west $tap $top_sinks]
  set_propagated_clock [all_clocks]
  lassign [htree_fanout $tap_net] tree_nets registers
  build_clock_tree $clock_max_skew -clk_nets [lmap net [lrange $tree_nets 1 end] {$net getName}] \
    -buf_list $clock_buffers -root_buf $clock_root_buffer
  build_clock_tree $register_tree_skew -clk_nets [$tap_net getName] \
    -buf_list $clock_buffers -root_buf $clock_root_buffer
  estimate_parasitics -placement
  set tap_arrival [htree_arrival [sta::db_to_sta_pin $tap_pin(west)]]
  set insertion [expr {[htree_mean_arrival $registers] - $tap_arrival}]
  puts [format "register tree insertion %.1f ps below the tap" $insertion]

  # Delay between the tap and the register tree, one buffer at a time,
  # until the insertion is within half a buffer of the partitions'
  lassign [htree_location $tap_pin(west)] tap_x tap_y
  set tree_input [sta::db_to_sta_pin [$tap findITerm Y]]
  set delays {}
  set stage 0.0
  while {$partition_insertion - $insertion > $stage / 2} {
    set before [htree_arrival $tree_input]
    set delay [htree_buffer htree_tap_west_delay[llength $delays] $delay_cell $tap_x \
      [expr {$tap_y + $row_height * ([llength $delays] + 1)}]]
    set loads [lsearch -all -inline -not -exact [$tap_net getITerms] [$tap findITerm Y]]
    lappend htree_nets [htree_net htree_tap_west_delay[llength $delays] $delay $loads]
    [$delay findITerm A] connect $tap_net
    if {![llength $delays]} {
      set tree_input [sta::db_to_sta_pin [$delay findITerm Y]]
    }
    lappend delays $delay
    estimate_parasitics -placement
    set stage [expr {[htree_arrival $tree_input] - $before}]
    if {$stage <= 0} {
      error "level_clock_tree: [$delay getName] adds no delay"
    }
    set insertion [expr {$insertion + $stage}]
  }
  lappend htree_nets $tap_net

  detailed_placement
  estimate_parasitics -placement
  set insertion [expr {[htree_mean_arrival $registers] - [htree_arrival [sta::db_to_sta_pin $tap_pin(west)]]}]
  puts [format "figure %s register tree %d registers, insertion %.1f ps below the tap with %d delay buffers" \
    $level [llength $registers] $insertion [llength $delays]]

  # Repair keeps its hands off the H-tree
  foreach inst [$block getInsts] {
    if {[string match htree_* [$inst getName]]} {
      set_dont_touch [sta::db_to_sta_inst $inst]
    }
  }
  foreach net $htree_nets {
    set_dont_touch [sta::db_to_sta_net $net]
  }
  puts "figure $level clock tree [expr {[llength [$block getInsts]] - $cells_before}] cells"
}
