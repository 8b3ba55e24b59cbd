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
  # The pieces below and above the pin leave a slot along the pin's track,
  # where the partition's own clock wire comes in on M5. Without it the
  # slice's router reached the pin through the frame (a short, run r07).
  foreach {a b c d} [list \
      [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
      [expr {$x1 + $clearance}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y0 - $clearance}] \
      [expr {$x0 - $dx}] [expr {$y1 + $clearance}] [expr {$x0 - $clearance}] [expr {$y1 + $dy}] \
      [expr {$x1 + $clearance}] [expr {$y1 + $clearance}] [expr {$x1 + $dx}] [expr {$y1 + $dy}] \
      [expr {$x0 - $dx}] [expr {$y0 - $clearance}] [expr {$x0 - $clearance}] [expr {$y1 + $clearance}] \
      [expr {$x1 + $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $dx}] [expr {$y1 + $clearance}]] {
    odb::dbObstruction_create $block $layer $a $b $c $d
  }
}

# Pins beside a supply strap of their own layer. Once the grid stands, a pin
# nearer than the margin to a strap, in either direction, moves along its
# edge a track at a time to the nearest place clear of straps and of other
# pins. In run r09 the top's router could reach neither copy of one slice
# pin on M5 that stood a track beside a strap's end: the end's spacing kept
# it from coming in on M5, and a via from M6 met the partition's cover.
# The clock pin keeps its place and frame.
proc keep_pins_off_straps {margin} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $margin]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          lappend straps([[$sbox getTechLayer] getName]) \
            [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set now([$bterm getName]) [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend names [$bterm getName]
      }
    }
  }
  set moved 0
  foreach name $names {
    lassign $now($name) layer_name x0 y0 x1 y1
    if {![info exists straps($layer_name)] ||
        ![boxes_within [list $x0 $y0 $x1 $y1] $straps($layer_name) $margin]} {
      continue
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set pitch [$layer getPitch]
    set others {}
    foreach other $names {
      if {$other ne $name && [lindex $now($other) 0] eq $layer_name} {
        lappend others [lrange $now($other) 1 end]
      }
    }
    set placed 0
    for {set step 1} {$step < 40 && !$placed} {incr step} {
      foreach sign {1 -1} {
        set shift [expr {$sign * $step * $pitch}]
        if {$vertical} {
          set box [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
        } else {
          set box [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
        }
        if {[boxes_within $box $straps($layer_name) $margin] || [boxes_within $box $others $pitch]} {
          continue
        }
        lassign $box a b c d
        place_pin -pin_name $name -layer $layer_name \
          -location [list [ord::dbu_to_microns [expr {($a + $c) / 2}]] [ord::dbu_to_microns [expr {($b + $d) / 2}]]] \
          -force_to_die_boundary
        set now($name) [concat $layer_name $box]
        incr moved
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "pins: no place clear of the straps for $name on $layer_name"
    }
  }
  puts "figure [$block getName] pins moved off supply straps: $moved"
  return $moved
}

# Whether a box comes nearer than the margin to any of the boxes
proc boxes_within {box boxes margin} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a b c d
    if {$a - $margin < $x1 && $x0 < $c + $margin && $b - $margin < $y1 && $y0 < $d + $margin} {
      return 1
    }
  }
  return 0
}
