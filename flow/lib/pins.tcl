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
