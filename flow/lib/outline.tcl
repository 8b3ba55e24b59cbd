# Outline of the die and the partitions from the synthesized cell area
set results $::env(RESULTS_DIR)
set flow [file dirname [file dirname [file normalize [info script]]]]

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# Cell and macro area from the LEF footprints. Registers count as their
# scan twins, which the floorplan puts in their place.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
set db [ord::get_db]
proc footprint {name} {
  set master [[ord::get_db] findMaster $name]
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Core area of each level at its utilization, placed cells and macros over
# the core. Placement adds port buffers and repair to the synthesized cells,
# by the share that each level's settings give. The top's own cells fill
# the west region.
foreach level {phu_slice phu_endpoint eyre_phu} {
  set placement_growth 1.0
  source $flow/$level/setup.tcl
  source $results/$level/synth_figures.tcl
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  dict for {name count} $synth_cell_counts {
    if {$name in {phu_slice phu_endpoint}} {
      continue
    }
    regsub {^DFFHQNx(\d)_} $name {SDFHx\1_} name
    set area [expr {$count * [footprint $name]}]
    if {[[$db findMaster $name] isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells $count
    }
  }
  set core($level) [expr {($cell_area * $placement_growth + $macro_area) / $utilization}]
  puts [format "%-13s %7d cells  %9.1f um2 cells, %9.1f um2 placed  %8.1f um2 macros  %9.1f um2 at %.0f%%" \
    $level $cells $cell_area [expr {$cell_area * $placement_growth}] $macro_area $core($level) [expr {100 * $utilization}]]
}

# The west region, two slices side by side, and the endpoint, two rows
# of slices with the channel between them, and the die aspect_ratio
# times taller than wide. The west region and the endpoint run the full
# height of the die. We solve for the slice height by bisection.
set fixed_width [expr {$west_gap + $slice_channel + $endpoint_gap}]
proc die_error {height} {
  global core fixed_width slice_channel aspect_ratio
  set die_height [expr {2 * $height + $slice_channel}]
  set die_width [expr {$fixed_width + 2 * $core(phu_slice) / $height + ($core(phu_endpoint) + $core(eyre_phu)) / $die_height}]
  expr {$die_height - $aspect_ratio * $die_width}
}
set low 50.0
set high 2000.0
while {$high - $low > 0.01} {
  set middle [expr {($low + $high) / 2}]
  if {[die_error $middle] > 0} {
    set high $middle
  } else {
    set low $middle
  }
}

# The sizes snap to the site and track grid. A slice is an odd number of
# row pairs high, so that its M4 pins stay on track when it is mirrored
# about the x axis at y = 0.
set slice_height [expr {1.08 + [snap_up [expr {$low - 1.08}] 2.16]}]
# The partitions' widths snap down, so that each outline stays within its
# area at the utilization rather than a grid step over it
set slice_width [snap_down [expr {$core(phu_slice) / $slice_height}] 0.432]
# A slice that gives its outline keeps it, and the die's aspect follows
if {[info exists slice_outline]} {
  lassign $slice_outline slice_width slice_height
  if {($slice_width + 0.432) * $slice_height < $core(phu_slice)} {
    error "outline: the slice's outline $slice_outline is more than a grid step under its [format %.1f $core(phu_slice)] um2"
  }
}
# The north row snaps down to the row-pair grid, so the channel between the
# rows stays within slice_channel.
set slice_north_y [expr {2.16 * floor(($slice_height + $slice_channel) / 2.16 + 1e-6)}]
set die_height [expr {$slice_north_y + $slice_height}]
set endpoint_width [snap_down [expr {$core(phu_endpoint) / $die_height}] 0.432]
# The west region holds the top's cells at the top's utilization, and
# carries the buses that run north and south between the port bands and
# the slices' pins at its track use, on its vertical signal layers.
source $flow/eyre_phu/setup.tcl
set tech [$db getTech]
set tracks_per_um 0.0
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL" &&
      [$layer getRoutingLevel] >= [[$tech findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel] &&
      [$layer getRoutingLevel] <= [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]} {
    set tracks_per_um [expr {$tracks_per_um + 1.0 / [ord::dbu_to_microns [$layer getPitch]]}]
  }
}
set west_cells [expr {$core(eyre_phu) / $die_height}]
set west_wiring [expr {$west_region_wires / ($tracks_per_um * $west_region_track_use)}]
set west_region [snap_up [expr {max($west_cells, $west_wiring)}] 0.432]
set slice_west_x [snap_up [expr {$west_region + $west_gap}] 0.432]
set slice_east_x [expr {0.432 * floor(($slice_west_x + $slice_width + $slice_channel) / 0.432 + 1e-6)}]
set endpoint_x [snap_up [expr {$slice_east_x + $slice_width + $endpoint_gap}] 0.432]
# The east channel for the top's port buffers lies outside the solve for
# the aspect ratio, so that the partitions keep their outlines.
set die_width [expr {$endpoint_x + $endpoint_width + [snap_up $east_channel 0.432]}]

set out [open $results/outline.tcl w]
foreach name {slice_width slice_height endpoint_width west_region die_width die_height
              slice_west_x slice_east_x slice_north_y endpoint_x} {
  puts $out [format "set %s %.3f" $name [set $name]]
}
close $out

puts [format "slice         %.3f x %.3f um" $slice_width $slice_height]
puts [format "endpoint      %.3f x %.3f um" $endpoint_width $die_height]
puts [format "west region   %.3f x %.3f um (%.1f um for its cells, %.1f um for %d wires at %.0f%% of %.1f tracks a um)" \
  $west_region $die_height $west_cells $west_wiring $west_region_wires [expr {100 * $west_region_track_use}] $tracks_per_um]
puts [format "die           %.3f x %.3f um, %.3f mm2, height %.2f times the width" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_height / $die_width}]]
puts [format "slices at x %.3f and %.3f, north row at y %.3f; endpoint at x %.3f, east channel %.3f um" \
  $slice_west_x $slice_east_x $slice_north_y $endpoint_x [expr {$die_width - $endpoint_x - $endpoint_width}]]
