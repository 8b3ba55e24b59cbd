# Scan chains of one level, stitched by location after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Chains of this level: the scan inputs that reach nothing yet. At the top
# the others already lead into the partitions.
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend chain_ports $index
    }
  }
}
set chain_ports [lsort -integer $chain_ports]
set chain_count [llength $chain_ports]
if {$chain_count == 0} {
  error "scan: no free scan input on $level"
}

# Scan flops and their centres
set tie_net [$block findNet scan_in_tie]
if {$tie_net eq "NULL"} {
  error "scan: no tie net scan_in_tie, the flops were not swapped"
}
$tie_net setDoNotTouch 0
set flops {}
set x_low 1e9
set y_low 1e9
set x_high -1e9
set y_high -1e9
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    error "scan: [$inst getName] ($master) is no rising-edge scan flop"
  }
  if {![string match SDFH* $master]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne $tie_net} {
    error "scan: SI of [$inst getName] is not on scan_in_tie"
  }

  # Every chain shifts on the rising edge, so no flop may take an inverted clock
  foreach driver [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$driver isOutputSignal] && [regexp {^(CK)?INV} [[[$driver getInst] getMaster] getName]]} {
      error "scan: [$inst getName] is clocked by the inverter [[$driver getInst] getName]"
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  lappend flops [list $inst $x $y]
  set x_low [expr {min($x_low, $x)}]
  set y_low [expr {min($y_low, $y)}]
  set x_high [expr {max($x_high, $x)}]
  set y_high [expr {max($y_high, $y)}]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan: $flop_count scan flops for $chain_count chains"
}

# Two kinds of order are tried and the shorter is kept. Strips run across
# the short side of the flops' extent, and the order snakes through them
# along the long side, which suits flops spread evenly.
# A Hilbert curve over the extent suits flops in separate groups, as at the
# top. Consecutive pieces of the order become the chains, so each chain
# fills a region of its own.
set across [expr {$x_high - $x_low <= $y_high - $y_low}]
proc snake_order {flops across low pitch} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    if {!$across} {
      lassign [list $y $x] x y
    }
    set strip [expr {int(($y - $low) / $pitch)}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}

proc wire_length {order} {
  set length 0.0
  set previous [lindex $order 0]
  foreach flop [lrange $order 1 end] {
    set length [expr {$length + abs([lindex $flop 1] - [lindex $previous 1]) + abs([lindex $flop 2] - [lindex $previous 2])}]
    set previous $flop
  }
  return $length
}

# Hilbert curve on a grid of 4096 by 4096 over the extent
set cells 4096
set size [expr {max($x_high - $x_low, $y_high - $y_low) + 0.001}]
set keyed {}
foreach flop $flops {
  lassign $flop inst x y
  set i [expr {min($cells - 1, int(($x - $x_low) / $size * $cells))}]
  set j [expr {min($cells - 1, int(($y - $y_low) / $size * $cells))}]
  set index 0
  for {set s [expr {$cells / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($i & $s) > 0}]
    set ry [expr {($j & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set i [expr {$cells - 1 - $i}]
        set j [expr {$cells - 1 - $j}]
      }
      lassign [list $j $i] i j
    }
  }
  lappend keyed [list $index $flop]
}
set best_order [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
set best_length [wire_length $best_order]
set best_kind "a Hilbert curve"

# Snakes, with the strip pitch tried in steps around the spacing of the flops
set low [expr {$across ? $y_low : $x_low}]
set area [expr {max(1.0, ($x_high - $x_low) * ($y_high - $y_low))}]
set spacing [expr {sqrt($area / $flop_count)}]
foreach factor {0.5 0.75 1.0 1.5 2.0 3.0 4.0 6.0} {
  set pitch [expr {$factor * $spacing}]
  set order [snake_order $flops $across $low $pitch]
  set length [wire_length $order]
  if {$length < $best_length} {
    set best_length $length
    set best_order $order
    set best_kind [format "strips of %.2f um" $pitch]
  }
}

# Ports at their pins
proc port_centre {name} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set box [[$block findBTerm $name] getBBox]
  list $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

proc distance {a b} {
  expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

# Lengths differ by one flop at most. A chain runs the other way when that
# brings its ends nearer to its pins.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $results/scan_chains.rpt w]
puts $report [format "%-6s %-13s %-14s %6s %9s  %s" chain input output flops wire_um "first and last flop"]
set start 0
set total_wire 0.0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [lindex $chain_ports $chain]
  set end [expr {($chain + 1) * $flop_count / $chain_count}]
  set order [lrange $best_order $start [expr {$end - 1}]]
  set start $end
  set input_pin [port_centre scan_in\[$index\]]
  set output_pin [port_centre scan_out\[$index\]]
  set ahead [expr {[distance $input_pin [lindex $order 0]] + [distance [lindex $order end] $output_pin]}]
  set reversed [expr {[distance $input_pin [lindex $order end]] + [distance [lindex $order 0] $output_pin]}]
  if {$reversed < $ahead} {
    set order [lreverse $order]
  }

  # Scan input to the first flop, each QN to the next SI
  set previous [[$block findBTerm scan_in\[$index\]] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_qn_[$inst getId]]
      $qn connect $previous
    }
  }

  # The last QN drives the scan output through a buffer. The constant that
  # drove the output until now goes with its cell when nothing else reads it.
  set output [$block findBTerm scan_out\[$index\]]
  set output_net [$output getNet]
  if {$output_net ne "NULL"} {
    foreach iterm [$output_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $driver
        }
      }
    }
    if {[llength [$output_net getITerms]] || [llength [$output_net getBTerms]] > 1} {
      $output disconnect
      set output_net "NULL"
    }
  }
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block scan_out_$index]
    $output connect $output_net
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output_net
  set last_box [[lindex $order end 0] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED

  set wire [expr {[wire_length $order] + [distance $input_pin [lindex $order 0]] + [distance [lindex $order end] $output_pin]}]
  set total_wire [expr {$total_wire + $wire}]
  lappend lengths [llength $order]
  puts $report [format "%-6d %-13s %-14s %6d %9.1f  %s %s" $index scan_in\[$index\] scan_out\[$index\] \
    [llength $order] $wire [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $report

# Tie-off of the scan inputs, now unused
if {[llength [$tie_net getITerms]] != 1} {
  error "scan: [expr {[llength [$tie_net getITerms]] - 1}] scan inputs still tied"
}
set tie_cell [[lindex [$tie_net getITerms] 0] getInst]
odb::dbNet_destroy $tie_net
odb::dbInst_destroy $tie_cell

puts [format "figure %s scan %d chains of %d to %d flops, %d flops, wire %.0f um, ordered by %s" \
  $level $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $flop_count $total_wire $best_kind]
