# Procedures of a scripted clock tree: buffers on chosen sites, nets between them

# Instance centred on the site nearest to a point, in the row under that point
proc htree_place {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set site [[$row getSite] getWidth]
      set left [expr {[$box xMin] + $site * round(($x - $width / 2.0 - [$box xMin]) / $site)}]
      set left [expr {max([$box xMin], min($left, [$box xMax] - $width))}]
      $inst setPlacementStatus PLACED
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      return $inst
    }
  }
  error "htree_place: no row under [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

proc htree_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  htree_place $inst $x $y
}

# Clock net from a buffer's output to the given input pins, which leave
# their old nets. The net takes the name with "_net" appended, since a
# net and a cell of one name stop some netlist readers.
proc htree_net {name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# Arrival of the rising clock edge at a pin, midway between early and late
proc htree_arrival {pin} {
  set scene {}
  if {[info exists ::fast_corner] && $::fast_corner} {
    set scene {-scene slow}
  }
  with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "htree_arrival: no rising clock edge at $pin"
  }
  expr {($early + $late) / 2}
}

proc htree_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "htree_location: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Clock nets and register clock pins behind a net, through buffers and
# clock gates but not into blocks
proc htree_fanout {net} {
  set nets {}
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set outputs {}
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $other]]} {
          lappend outputs [$other getNet]
        }
      }
      if {[llength $outputs]} {
        lappend pending {*}$outputs
      } else {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  list $nets $pins
}

proc htree_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [htree_arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

