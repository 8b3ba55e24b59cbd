# Clock tree of one level, then repair of setup and hold behind it, hold
# at the slow and the fast corner
set fast_corner 1
source [file join [file dirname [info script]] load.tcl]

read_db $results/placed.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use SDFHx*_ASAP7_75t_L
unset_dont_use HB*xp67_ASAP7_75t_L
source $::env(LAYOUT_HOOKS)
buffer_for_limits_only

# The platform estimates clock wires at 51 ohm/um; the tree runs on M5
set clock_layers M4-[lindex [split $signal_layers -] end]
set clock_wire_layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Tree settings; a level may change them in its own clock.tcl. SLVT
# buffers keep the insertion inside the level's 300 ps.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_max_skew 30
set hold_margin 10
if {[file exists $flow/$level/clock.tcl]} {
  source $flow/$level/clock.tcl
}
set_wire_rc -clock -layer $clock_wire_layer

# The tree builder would put SRAMs on a tree of their own, clocked well
# before the registers. We take their clock pins off here and join each to
# the nearest register's leaf net once the tree stands.
set block [ord::get_db_block]
set clock_net [$block findNet [get_full_name [get_nets -of_objects [get_ports clk]]]]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && !([info exists partitions] && [$master getName] in $partitions)} {
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}

# Tree from the level's clock pin. The builder may copy a clock gate into
# the regions of its registers. With one gate for each window entry placed
# high in the tree, every two entries' registers shared nothing of their
# clock below the gates' feed, so the 5% OCV fell on some 300 ps: 8,740
# scan inputs missed hold, and the tree was 401 to 449 ps deep. With 217
# copies it was 338 to 377 ps and 2,912 scan inputs missed (scratch run
# r11a on the same placement).
set cells_before [get_cells *]
source $::env(LAYOUT_HOOKS)
if {[llength [info procs level_clock_tree]]} {
  level_clock_tree
} else {
  build_clock_tree_copying_gates $clock_max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer
}
repair_clock_nets
set_propagated_clock [all_clocks]

# A leaf net reached from the clock pin through buffers alone; one behind a
# clock gate would gate the SRAM's clock too
proc ungated_leaf {net} {
  global ungated_nets
  if {[info exists ungated_nets([$net getName])]} {
    return $ungated_nets([$net getName])
  }
  set ungated 0
  if {[llength [$net getBTerms]]} {
    set ungated 1
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[regexp {^(BUF|CKBUF|HB)} [[$driver getMaster] getName]]} {
          set ungated [ungated_leaf [[$driver findITerm A] getNet]]
        }
      }
    }
  }
  set ungated_nets([$net getName]) $ungated
}

# Each SRAM clock pin gets two buffers of its own: one beside a buffer of
# the register tree, fed from that buffer's input net, and one at the pin.
# The feed is the net above the ungated register leaf buffer nearest to the
# pin, or a net nearer the root where the wire to the pin is long, picked so
# that the pin is clocked closest to the level's mean register arrival.
# Joined to a register leaf instead (run r09), three 25 fF pins and their
# wires hung on one leaf buffer and came out about 280 ps after the mean,
# which gave the SRAM write data its hold buffers and that leaf's
# registers their slew.
set macro_clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set macro_feed_levels 6
# Where the register leaf lies far from the pin, repeaters split the wire
# between the two buffers into pieces of at most this length (um). In run
# r23 the slices' bank 0 low SRAM lay 125 um from its nearest register
# leaf, and the buffer at its pin saw 111.5 ps at SS against the clock
# path's 100 ps (flat clock slew check); run r21, whose placement put a
# leaf nearer, passed at 88.2 ps.
set macro_wire_limit 60.0
set leaf_drivers {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  set register_iterm [sta::sta_to_db_pin $pin]
  if {[[[$register_iterm getInst] getMaster] isBlock]} continue
  set net [$register_iterm getNet]
  if {[dict exists $leaf_drivers [$net getName]] || ![ungated_leaf $net]} continue
  foreach driver_iterm [$net getITerms] {
    if {[$driver_iterm isOutputSignal]} {
      dict set leaf_drivers [$net getName] [$driver_iterm getInst]
    }
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set macro_index 0
set macro_chains {}
foreach iterm $macro_clock_pins {
  set x [lindex [$iterm getAvgXY] 1]
  set y [lindex [$iterm getAvgXY] 2]
  set leaf_driver ""
  set nearest_distance Inf
  dict for {net driver} $leaf_drivers {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set leaf_driver $driver
    }
  }
  if {$leaf_driver eq ""} {
    error "clock: no ungated register leaf for [[$iterm getInst] getName]"
  }

  # Feeds from the leaf's input net towards the root
  set feeds {}
  set driver $leaf_driver
  while {[llength $feeds] < $macro_feed_levels} {
    set feed [[$driver findITerm A] getNet]
    lappend feeds $feed
    set driver [net_driver $feed]
    if {$driver eq "" || ![regexp {^(BUF|CKBUF|HB)} [[$driver getMaster] getName]]} break
  }

  set first [odb::dbInst_create $block $macro_clock_buffer clock_macro_${macro_index}_feed]
  set second [odb::dbInst_create $block $macro_clock_buffer clock_macro_${macro_index}_pin]
  set leaf [odb::dbNet_create $block clknet_macro_${macro_index}]
  $leaf setSigType CLOCK
  lassign [$leaf_driver getLocation] feed_x feed_y
  $first setLocation $feed_x $feed_y
  $second setLocation $x $y
  $first setPlacementStatus PLACED
  $second setPlacementStatus PLACED
  set length [ord::dbu_to_microns [expr {abs($feed_x - $x) + abs($feed_y - $y)}]]
  set pieces [expr {max(1, int(ceil($length / $macro_wire_limit)))}]
  set driver $first
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set between [odb::dbNet_create $block clknet_macro_${macro_index}_wire[expr {$piece > 1 ? $piece - 1 : ""}]]
    $between setSigType CLOCK
    [$driver findITerm Y] connect $between
    if {$piece < $pieces} {
      set driver [odb::dbInst_create $block $macro_clock_buffer clock_macro_${macro_index}_repeater$piece]
      $driver setLocation [expr {round($feed_x + ($x - $feed_x) * $piece / double($pieces))}] \
        [expr {round($feed_y + ($y - $feed_y) * $piece / double($pieces))}]
      $driver setPlacementStatus PLACED
      [$driver findITerm A] connect $between
    } else {
      [$second findITerm A] connect $between
    }
  }
  if {$pieces > 1} {
    puts [format "%s clock pin %.1f um from its register leaf: %d repeaters" [[$iterm getInst] getName] $length [expr {$pieces - 1}]]
  }
  [$second findITerm Y] connect $leaf
  $iterm connect $leaf
  lappend macro_chains [list $iterm $first $feeds]
  incr macro_index
}

# The feeds are picked in two steps. All chains move up the tree together
# first, and each takes the level that clocks it nearest the mean. Chains
# share the nets above them, so each is then tried on its feeds again with
# the others fixed. Of the feeds within macro_window of the mean it takes
# the one with the most setup slack on its worse side, its write inputs or
# its read data: every SRAM input has 50 to 200 ps of hold slack at SS, and
# clocked at the mean, bank 0's write data missed by 47.9 ps (DR-24).
set macro_window 40.0
proc feed_chain {chain level_up} {
  lassign $chain iterm first feeds
  set feed [lindex $feeds [expr {min($level_up, [llength $feeds] - 1)}]]
  [$first findITerm A] disconnect
  [$first findITerm A] connect $feed
  return $feed
}

proc macro_slacks {iterm} {
  set inst [sta::db_to_sta_inst [$iterm getInst]]
  set inputs Inf
  set outputs Inf
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
      set inputs [expr {min($inputs, $slack)}]
    } elseif {[get_property $pin direction] eq "output"} {
      set outputs [expr {min($outputs, $slack)}]
    }
  }
  list $inputs $outputs
}

if {$macro_index} {
  detailed_placement
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  set target [mean_clock_arrival clk slow]
  set best {}
  for {set level_up 0} {$level_up < $macro_feed_levels} {incr level_up} {
    foreach chain $macro_chains {
      feed_chain $chain $level_up
    }
    estimate_parasitics -placement
    foreach chain $macro_chains {
      set iterm [lindex $chain 0]
      set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
      set name [[$iterm getInst] getName]
      if {![dict exists $best $name] || abs($arrival - $target) < abs([lindex [dict get $best $name] 1] - $target)} {
        dict set best $name [list $level_up $arrival]
      }
    }
  }
  foreach chain $macro_chains {
    feed_chain $chain [lindex [dict get $best [[[lindex $chain 0] getInst] getName]] 0]
  }

  foreach chain $macro_chains {
    lassign $chain iterm first feeds
    set name [[$iterm getInst] getName]
    set picked ""
    set picked_slack -Inf
    set nearest ""
    set nearest_gap Inf
    for {set level_up 0} {$level_up < [llength $feeds]} {incr level_up} {
      feed_chain $chain $level_up
      estimate_parasitics -placement
      set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
      set slack [tcl::mathfunc::min {*}[macro_slacks $iterm]]
      if {abs($arrival - $target) < $nearest_gap} {
        set nearest_gap [expr {abs($arrival - $target)}]
        set nearest [list $level_up $arrival $slack]
      }
      if {abs($arrival - $target) <= $macro_window && $slack > $picked_slack} {
        set picked_slack $slack
        set picked [list $level_up $arrival $slack]
      }
    }
    if {$picked eq ""} {
      set picked $nearest
    }
    lassign $picked level_up arrival slack
    set feed [feed_chain $chain $level_up]
    puts [format "%s clock pin fed from %s, %d levels above its nearest register leaf, at %.1f ps against a mean of %.1f ps, setup slack %.1f ps" \
      $name [$feed getName] [expr {$level_up + 1}] $arrival $target $slack]
  }
  estimate_parasitics -placement
}

source $flow/lib/scan_reorder.tcl

# Port budgets follow the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
level_port_reference 1

set clock_cells [expr {[llength [get_cells *]] - [llength $cells_before]}]
report_clock_skew -digits 1
report_clock_latency -digits 1
puts [format "figure %s tree %d cells, mean insertion %.1f ps, wns %.1f ps, hold wns %.1f ps" \
  $level $clock_cells [mean_clock_arrival clk slow] [sta::worst_slack -max] [sta::worst_slack -min]]

foreach iterm $macro_clock_pins {
  set pin [sta::db_to_sta_pin $iterm]
  puts [format "figure %s macro clock %s %.1f ps" $level [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# scan_en gets a balanced tree of its own once the builder's gate copies
# and the chains stand, and before any repair, which would string it out
# again. In run r14 the slew repair with scan_en free had made it a chain
# of 34 stages that reached the slice's last enable 3,460 ps after the port
# (estimate), and mode shift missed setup by 1,110 ps at sign-off. Rebuilt
# as a tree on that layout, it reaches it after 565 ps in 8 stages.
source $flow/lib/scan_enable_tree.tcl

# Setup, slew and load, then hold with a margin; hold buffers are counted
# by their area. Slew repair runs with scan_en free: under its case
# analysis the nets behind scan_en's port buffer are constants, which
# repair leaves alone, and the SE nets of the window's gate copies reached
# 1.16 ns at sign-off (run r11; 358 ps by the clock stage's estimate, and
# no pin over the limit with scan_en free). Hold is repaired with scan_en
# held, in mode func.
repair_timing -setup
puts "figure $level inputs given a port buffer again: [buffer_bare_inputs]"
unset_case_analysis [get_ports scan_en]
repair_design_with_case_ports -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
set cells_before_hold {}
foreach inst [$block getInsts] {
  dict set cells_before_hold [$inst getName] 1
}
# Ports hold from 8 ps before the mean arrival, so every register away
# from the mean needs delay on its inputs: hold repair may add more
# buffers than its default share.
# A level may keep cells for hold repair alone (the top's hold cells)
if {[llength [info procs hold_cells_on]]} {
  hold_cells_on
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
if {[llength [info procs hold_cells_off]]} {
  hold_cells_off
}
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before_hold [$inst getName]]} {
    set master [$inst getMaster]
    incr hold_cells
    set hold_area [expr {$hold_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
unset_case_analysis [get_ports scan_en]
repair_design_with_case_ports -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

# Figures
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 5 -format end > $results/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $results/cts_timing.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $results/cts_timing.rpt
puts [format "figure %s clock tree mean insertion %.1f ps, %d hold cells %.1f um2, wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps, %s" \
  $level [mean_clock_arrival clk slow] $hold_cells $hold_area [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [area_figures]]

# The mean insertion, which the endpoint and the top pad their trees to
set channel [open $results/clock_insertion.tcl w]
puts $channel [format "set clock_insertion %.1f" [mean_clock_arrival clk slow]]
close $channel

write_db $results/cts.odb
write_def $results/cts.def
