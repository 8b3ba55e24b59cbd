# Pin placement along the die's edges

# Ports matching the patterns, buses in bit order
proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  lsort -dictionary -unique $names
}

# Spread the pins evenly from one point of an edge to another, the first
# pin at the start; positions along the edge are in um from the die's
# lower left corner. Each pin moves onto the nearest free track.
proc place_pin_row {pins edge layer start end} {
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set step [expr {double($end - $start) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$start + ($i + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $height] }
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location -force_to_die_boundary
  }
}

# A partition's clock pin on the M5 track nearest a point, where the top's
# tree drops onto it from M6. The partition's own wires keep out of a frame
# around the pin, so that the abstract can leave that frame open to the top.
set clock_pin_frame {0.2 0.5}
proc place_clock_pin {x y} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layer [$tech findLayer M5]
  set grid [$block findTrackGrid $layer]
  set best ""
  foreach track [$grid getGridX] {
    set track_x [ord::dbu_to_microns $track]
    if {$best eq "" || abs($track_x - $x) < abs($best - $x)} {
      set best $track_x
    }
  }
  place_pin -pin_name clk -layer M5 -location [list $best $y]
  set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  lassign $::clock_pin_frame frame_x frame_y
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set dx [ord::microns_to_dbu $frame_x]
  set dy [ord::microns_to_dbu $frame_y]
  set clearance [ord::microns_to_dbu 0.144]
  foreach {a b c d} [list \
      [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y0 - $clearance}] \
      [expr {$x0 - $dx}] [expr {$y1 + $clearance}] [expr {$x1 + $dx}] [expr {$y1 + $dy}] \
      [expr {$x0 - $dx}] [expr {$y0 - $clearance}] [expr {$x0 - $clearance}] [expr {$y1 + $clearance}] \
      [expr {$x1 + $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $dx}] [expr {$y1 + $clearance}]] {
    odb::dbObstruction_create $block $layer $a $b $c $d
  }
}
