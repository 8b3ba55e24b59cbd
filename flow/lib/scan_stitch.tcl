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

# Local search on the order. A hop longer than a few microns is broken up
# by reversing a stretch of the order (2-opt) or by moving one to three
# flops into it (or-opt). Moves are weighed by the square of the hop
# lengths, so that a move which splits a long hop wins over one that only
# shortens the total.
set hop_limit 2.5
set grid_pitch 2.0
set order_x {}
set order_y {}
foreach flop $best_order {
  lappend order_x [lindex $flop 1]
  lappend order_y [lindex $flop 2]
}
set order [lsearch -all [lrepeat $flop_count x] x]
set position $order
array unset grid
foreach id $order {
  lappend grid([expr {int(([lindex $order_x $id] - $x_low) / $grid_pitch)}],[expr {int(([lindex $order_y $id] - $y_low) / $grid_pitch)}]) $id
}

proc hop {a b} {
  upvar #0 order_x x order_y y
  expr {abs([lindex $x $a] - [lindex $x $b]) + abs([lindex $y $a] - [lindex $y $b])}
}

proc cost {a b} {
  set length [hop $a $b]
  expr {$length * $length}
}

# Cost of the hop that leaves place k of the order, 0 past either end
proc edge_cost {k} {
  upvar #0 order order
  if {$k < 0 || $k + 1 >= [llength $order]} {
    return 0.0
  }
  cost [lindex $order $k] [lindex $order [expr {$k + 1}]]
}

proc nearest {id radius count} {
  upvar #0 order_x x order_y y grid grid x_low x_low y_low y_low grid_pitch pitch
  set column [expr {int(([lindex $x $id] - $x_low) / $pitch)}]
  set row [expr {int(([lindex $y $id] - $y_low) / $pitch)}]
  set reach [expr {int($radius / $pitch) + 1}]
  set found {}
  for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
    for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
      if {[info exists grid($i,$j)]} {
        foreach other $grid($i,$j) {
          if {$other != $id} {
            lappend found [list [hop $id $other] $other]
          }
        }
      }
    }
  }
  lmap entry [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {lindex $entry 1}
}

proc reverse_stretch {first last} {
  upvar #0 order order position position
  set order [lreplace $order $first $last {*}[lreverse [lrange $order $first $last]]]
  for {set k $first} {$k <= $last} {incr k} {
    lset position [lindex $order $k] $k
  }
}

# 2-opt: the flop a at place k joins a near flop c, or b at k + 1 does
proc two_opt {k} {
  upvar #0 order order position position
  set last [expr {[llength $order] - 1}]
  set a [lindex $order $k]
  set b [lindex $order [expr {$k + 1}]]
  set old [cost $a $b]
  set radius [expr {max([hop $a $b], 4.0)}]
  foreach c [nearest $a $radius 12] {
    set j [lindex $position $c]
    if {$j > $k + 1} {
      set after [expr {$j < $last ? [cost $b [lindex $order [expr {$j + 1}]]] : 0.0}]
      if {$old + [edge_cost $j] - [cost $a $c] - $after > 1e-9} {
        reverse_stretch [expr {$k + 1}] $j
        return 1
      }
    } elseif {$j < $k} {
      set before [expr {$j > 0 ? [cost [lindex $order [expr {$j - 1}]] $a] : 0.0}]
      if {$old + [edge_cost [expr {$j - 1}]] - [cost $c $b] - $before > 1e-9} {
        reverse_stretch $j $k
        return 1
      }
    }
  }
  foreach c [nearest $b $radius 12] {
    set j [lindex $position $c]
    if {$j < $k} {
      set before [expr {$j > 0 ? [cost [lindex $order [expr {$j - 1}]] $a] : 0.0}]
      if {$old + [edge_cost [expr {$j - 1}]] - [cost $c $b] - $before > 1e-9} {
        reverse_stretch $j $k
        return 1
      }
    } elseif {$j > $k + 1} {
      if {$old + [edge_cost [expr {$j - 1}]] - [cost $a [lindex $order [expr {$j - 1}]]] - [cost $b $c] > 1e-9} {
        reverse_stretch [expr {$k + 1}] [expr {$j - 1}]
        return 1
      }
    }
  }
  return 0
}

# Or-opt: one to three flops near the hop from a to b move in between them
proc or_opt {k} {
  upvar #0 order order position position
  set last [expr {[llength $order] - 1}]
  set a [lindex $order $k]
  set b [lindex $order [expr {$k + 1}]]
  set old [cost $a $b]
  set radius [expr {max([hop $a $b], 4.0)}]
  set best {}
  set best_gain 1e-9
  foreach c [concat [nearest $a $radius 24] [nearest $b $radius 24]] {
    set j [lindex $position $c]
    foreach size {1 2 3} {
      foreach first [list $j [expr {$j - $size + 1}]] {
        set end [expr {$first + $size - 1}]
        if {$first < 0 || $end > $last || ($first <= $k + 1 && $end >= $k)} {
          continue
        }
        set closed [expr {$first > 0 && $end < $last ? [cost [lindex $order [expr {$first - 1}]] [lindex $order [expr {$end + 1}]]] : 0.0}]
        set removed [expr {[edge_cost [expr {$first - 1}]] + [edge_cost $end] - $closed}]
        foreach forward {1 0} {
          set head [lindex $order [expr {$forward ? $first : $end}]]
          set tail [lindex $order [expr {$forward ? $end : $first}]]
          set gain [expr {$removed - ([cost $a $head] + [cost $tail $b] - $old)}]
          if {$gain > $best_gain} {
            set best_gain $gain
            set best [list $first $end $forward]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best first end forward
  set piece [lrange $order $first $end]
  if {!$forward} {
    set piece [lreverse $piece]
  }
  if {$first > $k} {
    set order [linsert [lreplace $order $first $end] [expr {$k + 1}] {*}$piece]
    set low [expr {$k + 1}]
    set high $end
  } else {
    set order [lreplace [linsert $order [expr {$k + 1}] {*}$piece] $first $end]
    set low $first
    set high $k
  }
  for {set i $low} {$i <= $high} {incr i} {
    lset position [lindex $order $i] $i
  }
  return 1
}

# Sweeps over the long hops, longest first, until none moves
set two_opt_moves 0
set or_opt_moves 0
for {set sweep 0} {$sweep < 200} {incr sweep} {
  set long {}
  for {set k 0} {$k < $flop_count - 1} {incr k} {
    set a [lindex $order $k]
    set b [lindex $order [expr {$k + 1}]]
    set length [hop $a $b]
    if {$length > $hop_limit} {
      lappend long [list $length $a $b]
    }
  }
  set moved 0
  foreach entry [lsort -real -decreasing -index 0 $long] {
    lassign $entry length a b
    set k [lindex $position $a]
    if {$k + 1 >= $flop_count || [lindex $order [expr {$k + 1}]] != $b} {
      continue
    }
    if {[two_opt $k]} {
      incr two_opt_moves
      incr moved
    } elseif {[or_opt $k]} {
      incr or_opt_moves
      incr moved
    }
  }
  if {!$moved} {
    break
  }
}
set best_order [lmap id $order {lindex $best_order $id}]
set best_length [wire_length $best_order]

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

proc longest_hop {order} {
  set longest 0.0
  set previous [lindex $order 0]
  foreach flop [lrange $order 1 end] {
    set longest [expr {max($longest, [distance $previous $flop])}]
    set previous $flop
  }
  return $longest
}

# A gate cell at the core's edge next to a port, legalized later
proc place_at_port {inst port} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set box [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The chain's ends are gated with scan_en next to the pins. With scan_en
# held at 0 in mode func, no path then starts at a scan input or ends at a
# scan output, and the scan outputs stay low as in the RTL.
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Lengths differ by one flop at most. A chain runs the other way when that
# brings its ends nearer to its pins.
set report [open $results/scan_chains.rpt w]
puts $report [format "%-6s %-13s %-14s %6s %9s %8s  %s" chain input output flops wire_um hop_um "first and last flop"]
set start 0
set total_wire 0.0
set level_hop 0.0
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

  # Gated scan input to the first flop, each QN to the next SI
  set input_gate [odb::dbInst_create $block $gate_master scan_in_gate_$index]
  [$input_gate findITerm A] connect $scan_enable
  set input [$block findBTerm scan_in\[$index\]]
  if {[$input getNet] eq "NULL"} {
    $input connect [odb::dbNet_create $block scan_in_$index]
  }
  [$input_gate findITerm B] connect [$input getNet]
  set previous [odb::dbNet_create $block scan_in_gated_$index]
  [$input_gate findITerm Y] connect $previous
  place_at_port $input_gate scan_in\[$index\]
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

  # The constant that drove the output until now goes with its cell when
  # nothing else reads it.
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

  # Last QN through the gate and a buffer to the scan output
  set output_gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
  [$output_gate findITerm A] connect $scan_enable
  [$output_gate findITerm B] connect $previous
  set gated [odb::dbNet_create $block scan_out_gated_$index]
  [$output_gate findITerm Y] connect $gated
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $output_net
  place_at_port $output_gate scan_out\[$index\]
  place_at_port $buffer scan_out\[$index\]

  set wire [expr {[wire_length $order] + [distance $input_pin [lindex $order 0]] + [distance [lindex $order end] $output_pin]}]
  set total_wire [expr {$total_wire + $wire}]
  set chain_hop [longest_hop $order]
  set level_hop [expr {max($level_hop, $chain_hop)}]
  lappend lengths [llength $order]
  puts $report [format "%-6d %-13s %-14s %6d %9.1f %8.1f  %s %s" $index scan_in\[$index\] scan_out\[$index\] \
    [llength $order] $wire $chain_hop [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $report

# Tie-off of the scan inputs, now unused
if {[llength [$tie_net getITerms]] != 1} {
  error "scan: [expr {[llength [$tie_net getITerms]] - 1}] scan inputs still tied"
}
set tie_cell [[lindex [$tie_net getITerms] 0] getInst]
odb::dbNet_destroy $tie_net
odb::dbInst_destroy $tie_cell

puts [format "figure %s scan %d chains of %d to %d flops, %d flops, wire %.0f um, longest hop %.1f um, ordered by %s and %d 2-opt and %d or-opt moves" \
  $level $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $flop_count $total_wire $level_hop \
  $best_kind $two_opt_moves $or_opt_moves]
