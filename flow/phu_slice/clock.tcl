# phu_slice clock: the level's tree from its clock pin, with the record
# output registers' clock gates hung one level nearer the root.
#
# The record outputs cross the top to the endpoint, the slice's longest
# crossing. Their 380 registers (u_record_output) sit on four copies of
# the record gate at leaves of the tree, and came out 13 ps after the
# level's mean clock arrival (run r20: 414.4 to 420.4 ps late at SS
# against a mean of 386.2 ps), which the outputs' budget does not leave:
# the flow's timer gave rec_data[192] -27.6 ps on a path of 111.5 ps that
# is already a SDFHx4, an INVx4 and a BUFx16f. The same registers' inputs
# had 278.1 ps of setup slack and 41.0 ps of hold slack, so each gate is
# fed from the input of the buffer that drove it, about 35 ps earlier at
# SS.
#
# Run r20 also moved the tree's root buffer onto the clock pin, against
# the clock-path slew at its input. The legalizer left it 11.7 um east of
# the pin, the router ran the pin's net round a detour again, the edge
# there was 108.0 to 111.2 ps at SS, and the flat insertion rose to 670.4
# ps, over the 650 ps target. So the root stays where the tree builder
# puts it: in run r21 30 um south of the pin, reached straight down the
# pin's M5 track, and no pin of the clock tree was over 100 ps.
proc level_clock_tree {} {
  global clock_max_skew clock_buffers clock_root_buffer level
  build_clock_tree_copying_gates $clock_max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *u_record_output*u_record_gate*u_icg $name]} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    set leaf_net [$clock_iterm getNet]
    set driver ""
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      error "level_clock_tree: the clock gate $name of $level hangs on no clock buffer"
    }
    set feed [[$driver findITerm A] getNet]
    $clock_iterm disconnect
    $clock_iterm connect $feed
    set left [llength [$leaf_net getITerms]]
    puts [format "figure %s record gate %s fed from %s, ahead of %s (%d pins left on its net)" \
      $level $name [$feed getName] [$driver getName] [expr {$left - 1}]]
    # A buffer that drove the gate alone is taken out with its net
    if {$left == 1} {
      [$driver findITerm A] disconnect
      [$driver findITerm Y] disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $leaf_net
    }
    incr moved
  }
  if {$moved == 0} {
    error "level_clock_tree: no record output gate found in $level"
  }

  # Leaf buffers whose registers see a slow edge take the next size up.
  # In run r21 sign-off found two register clock pins at 69.0 ps at TT
  # against the limit of 60 (u_window.entry[34].data[153]), behind a BUFx4
  # leaf whose sinks saw 77.6 ps at SS on the routed extraction; the tree
  # builder's estimate had put its largest edge at a register at 70.0 ps.
  # A leaf over 55 ps at SS on the placement's estimate is upsized until it
  # is under or the largest size is reached.
  set_propagated_clock [all_clocks]
  set sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
  set upsized 0
  for {set pass 0} {$pass < 2} {incr pass} {
    estimate_parasitics -placement
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
      if {[get_property $pin slew_max] <= 55.0} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        continue
      }
      set index [lsearch -exact $sizes [[$driver getMaster] getName]]
      if {$index < 0 || $index == [llength $sizes] - 1} {
        continue
      }
      $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      incr upsized
    }
  }
  puts "figure $level clock leaves upsized for the edge at their registers: $upsized"
}
