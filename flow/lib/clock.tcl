# Clock tree of one level, then repair of setup and hold behind it
source [file join [file dirname [info script]] load.tcl]

read_db $results/placed.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use SDFHx*_ASAP7_75t_L
unset_dont_use HB*xp67_ASAP7_75t_L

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

# Tree from the level's clock pin
set cells_before [get_cells *]
source $::env(LAYOUT_HOOKS)
if {[llength [info procs level_clock_tree]]} {
  level_clock_tree
} else {
  build_clock_tree $clock_max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer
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

foreach iterm $macro_clock_pins {
  set x [lindex [$iterm getAvgXY] 1]
  set y [lindex [$iterm getAvgXY] 2]
  set nearest ""
  set nearest_distance Inf
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set register_iterm [sta::sta_to_db_pin $pin]
    if {[[[$register_iterm getInst] getMaster] isBlock] || ![ungated_leaf [$register_iterm getNet]]} continue
    set location [$register_iterm getAvgXY]
    set distance [expr {abs([lindex $location 1] - $x) + abs([lindex $location 2] - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest [$register_iterm getNet]
    }
  }
  if {$nearest eq ""} {
    error "clock: no ungated register clock for [[$iterm getInst] getName]"
  }
  $iterm connect $nearest
  puts "[[$iterm getInst] getName] clock pin joined to [$nearest getName]"
}

# Port budgets follow the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set clock_cells [expr {[llength [get_cells *]] - [llength $cells_before]}]
report_clock_skew -digits 1
report_clock_latency -digits 1
puts [format "figure %s tree %d cells, mean insertion %.1f ps, wns %.1f ps, hold wns %.1f ps" \
  $level $clock_cells [mean_clock_arrival clk] [sta::worst_slack -max] [sta::worst_slack -min]]

# Setup, then hold with a margin; hold buffers are counted by their area
repair_timing -setup
set cells_before_hold {}
foreach inst [$block getInsts] {
  dict set cells_before_hold [$inst getName] 1
}
# Ports hold from 15 ps before the mean arrival, so every register away
# from the mean needs delay on its inputs: hold repair may add more
# buffers than its default share.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before_hold [$inst getName]]} {
    set master [$inst getMaster]
    incr hold_cells
    set hold_area [expr {$hold_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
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
  $level [mean_clock_arrival clk] $hold_cells $hold_area [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [area_figures]]

write_db $results/cts.odb
write_def $results/cts.def
