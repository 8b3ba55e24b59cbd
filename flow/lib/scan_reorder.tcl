# Scan chains stitched again once the clock tree stands, subtree by
# subtree. Each chain keeps its ports, its first flop and its length. The
# flops are grouped under the clock net scan_group_levels above their leaf,
# the groups are visited depth first through the tree, and each group is
# ordered by its wire plus a cost for the hold that each hop is expected to
# lack.
#
# Placement stitches by location alone, before any tree exists. Neighbours
# then often hang on leaves whose paths part near the root, and the 5% OCV
# on the unshared clock made 8,740 of the slice's scan inputs miss hold in
# mode func (scratch run r11a), where the library times SI whatever the
# enable. Reordered within stretches of 96 flops, a chain still changed
# leaf every 2.7 flops (run r12), and 8,791 scan inputs of the slice took
# hold buffers. Taken leaf by leaf (runs r13 and r14), the chains cut those
# hold cells to a third, but a leaf's flops are spread along the bit
# columns of their clock gate, and the slice's scan wire went from 35.8 to
# 126.8 mm while its global route after the tree came 2,303 tracks short.
# Ordered by subtree on the same placement, the slice has 96.7 mm of scan
# wire against 127.4 mm leaf by leaf, 2,818 hold cells against 2,839 and
# 1,355 tracks short against 2,224 (run r14s).
set block [ord::get_db_block]
estimate_parasitics -placement

proc scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# The flop or chain gate that drives a scan input, through any buffers that
# repair put on the way (eight at the top's first flop of a chain in run
# r16c, from the chain's gate across the west region)
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[scan_flop $inst] || [string match scan_in_gate_* [$inst getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A flop's place, leaf clock net and clock arrival
proc flop_place {inst} {
  set box [$inst getBBox]
  set clock [$inst findITerm CLK]
  set leaf ""
  set arrival 0.0
  if {$clock ne "NULL"} {
    set leaf [[$clock getNet] getName]
    set arrival [get_property [sta::db_to_sta_pin $clock] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "scan reorder: no clock arrival at [$inst getName]"
    }
  }
  list $inst [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $leaf $arrival
}

proc scan_wire {places} {
  set length 0.0
  set previous ""
  foreach place $places {
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $place 1] - [lindex $previous 1]) + abs([lindex $place 2] - [lindex $previous 2])}]
    }
    set previous $place
  }
  return $length
}

# The clock nets from the root down to a leaf. A gate's or buffer's input
# net is its parent; the SRAMs' own buffers never feed a register.
proc clock_path {net_name} {
  global clock_paths
  if {[dict exists $clock_paths $net_name]} {
    return [dict get $clock_paths $net_name]
  }
  set path [list $net_name]
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {A CLK} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set path [concat [clock_path [[$input getNet] getName]] [list $net_name]]
          break
        }
      }
    }
  }
  dict set clock_paths $net_name $path
  return $path
}
set clock_paths {}

# Tree levels between two leaves: how far up the tree their paths part.
# Leaves of one buffer are one level apart, and a hop between them carries
# the OCV of the last stage alone.
proc levels_apart {leaf other} {
  global levels_cache
  if {$leaf eq $other} {
    return 0
  }
  set key [lsort [list $leaf $other]]
  if {[dict exists $levels_cache $key]} {
    return [dict get $levels_cache $key]
  }
  set first [clock_path $leaf]
  set second [clock_path $other]
  set common 0
  while {$common < [llength $first] && $common < [llength $second] && \
         [lindex $first $common] eq [lindex $second $common]} {
    incr common
  }
  set levels [expr {max([llength $first], [llength $second]) - $common}]
  dict set levels_cache $key $levels
  return $levels
}
set levels_cache {}

proc hop_levels {places} {
  set levels 0
  set previous ""
  foreach place $places {
    if {$previous ne ""} {
      incr levels [levels_apart [lindex $previous 3] [lindex $place 3]]
    }
    set previous $place
  }
  return $levels
}

proc leaf_runs {places} {
  set runs 0
  set previous ""
  foreach place $places {
    if {[lindex $place 3] ne $previous} {
      incr runs
    }
    set previous [lindex $place 3]
  }
  return $runs
}

# Each chain link's successor
set next {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} continue
  incr flop_count
  set source [scan_source [$inst findITerm SI]]
  if {$source eq ""} {
    error "scan reorder: no scan source found for [$inst getName]"
  }
  if {[dict exists $next [$source getName]]} {
    error "scan reorder: [$source getName] drives two scan inputs"
  }
  dict set next [$source getName] $inst
}

set report_lines {}
set wire_before 0.0
set wire_after 0.0
set runs_before 0
set runs_after 0
set levels_before 0
set levels_after 0
set shortfall_before 0.0
set shortfall_after 0.0
set moved_hops 0
set total_hops 0
# The chains as they stand, in the order of their ports
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set gate [$block findInst scan_in_gate_$index]
  if {$gate eq "NULL"} continue
  set chain {}
  set link $gate
  while {[dict exists $next [$link getName]]} {
    set link [dict get $next [$link getName]]
    lappend chain [flop_place $link]
  }
  if {![llength $chain]} continue
  lappend chains [list $index $gate $chain]
}

# Clock arrival at a net: its driver's output, 0 at a port
proc net_arrival {net_name} {
  global net_arrivals
  if {[dict exists $net_arrivals $net_name]} {
    return [dict get $net_arrivals $net_name]
  }
  set arrival 0.0
  set net [[ord::get_db_block] findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "scan reorder: no clock arrival at [[$iterm getInst] getName]"
      }
    }
  }
  dict set net_arrivals $net_name $arrival
  return $arrival
}
set net_arrivals {}

# Arrival where two leaves' clock paths part
proc parting_arrival {leaf other} {
  global parting_cache
  set key "$leaf $other"
  if {[dict exists $parting_cache $key]} {
    return [dict get $parting_cache $key]
  }
  set first [clock_path $leaf]
  set second [clock_path $other]
  set common 0
  while {$common < [llength $first] && $common < [llength $second] && \
         [lindex $first $common] eq [lindex $second $common]} {
    incr common
  }
  set arrival [expr {$common ? [net_arrival [lindex $first [expr {$common - 1}]]] : 0.0}]
  dict set parting_cache $key $arrival
  dict set parting_cache "$other $leaf" $arrival
  return $arrival
}
set parting_cache {}

# Hold that a hop is expected to lack, in ps. Under the constraints'
# derates only the unshared parts of the two clock paths count: the hop
# gains 0.95 of the launch flop's and loses 1.05 of the capture flop's.
# Hops inside one leaf kept 11.6 ps of hold slack at the least against the
# repair's margin of 10 ps, and of the hops whose loss came to 5 to 10 ps
# one in five missed that margin (run r14s), so a loss up to
# hold_headroom is taken as met.
set hold_headroom 8.0
proc hold_shortfall {leaf arrival next_leaf next_arrival} {
  global hold_headroom
  if {$leaf eq $next_leaf} {
    return 0.0
  }
  set parting [parting_arrival $leaf $next_leaf]
  expr {max(0.0, 1.05 * ($next_arrival - $parting) - 0.95 * ($arrival - $parting) - $hold_headroom)}
}

proc hold_shortfalls {places} {
  set total 0.0
  set previous ""
  foreach place $places {
    if {$previous ne ""} {
      set total [expr {$total + [hold_shortfall {*}[lrange $previous 3 4] {*}[lrange $place 3 4]]}]
    }
    set previous $place
  }
  return $total
}

proc hold_need {a b} {
  upvar #0 group_leaf leaf group_arrival arrival
  hold_shortfall [lindex $leaf $a] [lindex $arrival $a] [lindex $leaf $b] [lindex $arrival $b]
}

proc gap {a b} {
  upvar #0 group_x x group_y y
  expr {abs([lindex $x $a] - [lindex $x $b]) + abs([lindex $y $a] - [lindex $y $b])}
}

# Cost of a hop: its wire, and hold_weight um for each ps of hold that it
# lacks
proc hop_cost {a b} {
  global hold_weight
  expr {[gap $a $b] + $hold_weight * [hold_need $a $b]}
}

# Places along the path, and its cost up to each place either way round
proc locate {{from 1}} {
  upvar #0 path path where where forward forward backward backward \
    group_x x group_y y group_leaf leaf hold_weight weight
  if {$from <= 1} {
    set forward {0.0}
    set backward {0.0}
    set from 1
    lset where [lindex $path 0] 0
  } else {
    set forward [lrange $forward 0 [expr {$from - 1}]]
    set backward [lrange $backward 0 [expr {$from - 1}]]
  }
  set previous [lindex $path [expr {$from - 1}]]
  set ahead [lindex $forward end]
  set behind [lindex $backward end]
  set k $from
  foreach id [lrange $path $from end] {
    lset where $id $k
    set length [expr {abs([lindex $x $previous] - [lindex $x $id]) + abs([lindex $y $previous] - [lindex $y $id])}]
    if {[lindex $leaf $previous] eq [lindex $leaf $id]} {
      set ahead [expr {$ahead + $length}]
      set behind [expr {$behind + $length}]
    } else {
      set ahead [expr {$ahead + $length + $weight * [hold_need $previous $id]}]
      set behind [expr {$behind + $length + $weight * [hold_need $id $previous]}]
    }
    lappend forward $ahead
    lappend backward $behind
    set previous $id
    incr k
  }
}

# Grid cells at a ring around a cell
proc ring_cells {column row ring} {
  if {!$ring} {
    return [list $column,$row]
  }
  set found {}
  for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
    lappend found $i,[expr {$row - $ring}] $i,[expr {$row + $ring}]
  }
  for {set j [expr {$row - $ring + 1}]} {$j < $row + $ring} {incr j} {
    lappend found [expr {$column - $ring}],$j [expr {$column + $ring}],$j
  }
  return $found
}

# Order of one group's flops after the flop at from: nearest neighbour by
# cost, then 2-opt and or-opt on the open path. The greedy order alone
# leaves stragglers that the last hops of a group fetch from afar, and such
# a hop loads a functional QN net (33 fF and 422 ps of slew on a window
# grant before run r12).
proc order_group {places from} {
  global group_x group_y group_leaf group_arrival path where forward backward
  set group_x {}
  set group_y {}
  set group_leaf {}
  set group_arrival {}
  foreach place [concat [list $from] $places] {
    lappend group_x [lindex $place 1]
    lappend group_y [lindex $place 2]
    lappend group_leaf [lindex $place 3]
    lappend group_arrival [lindex $place 4]
  }
  set count [llength $group_x]
  set last [expr {$count - 1}]

  # Flops on a grid, for the searches below
  set pitch 3.0
  set x_low [tcl::mathfunc::min {*}$group_x]
  set y_low [tcl::mathfunc::min {*}$group_y]
  set reach [expr {int(max([tcl::mathfunc::max {*}$group_x] - $x_low, [tcl::mathfunc::max {*}$group_y] - $y_low) / $pitch) + 1}]
  set cell_of {}
  for {set id 0} {$id < $count} {incr id} {
    set cell [list [expr {int(([lindex $group_x $id] - $x_low) / $pitch)}] [expr {int(([lindex $group_y $id] - $y_low) / $pitch)}]]
    lappend cell_of $cell
    if {$id} {
      lappend cells([join $cell ,]) $id
    }
  }

  # Near flops of each: the ten nearest of those within one ring of grid
  # cells beyond the first ring that holds ten
  set near {}
  for {set a 0} {$a < $count} {incr a} {
    lassign [lindex $cell_of $a] column row
    set found {}
    set enough -1
    for {set ring 0} {$ring <= $reach && ($enough < 0 || $ring <= $enough + 1)} {incr ring} {
      foreach cell [ring_cells $column $row $ring] {
        if {[info exists cells($cell)]} {
          foreach b $cells($cell) {
            if {$b != $a} {
              lappend found [list [gap $a $b] $b]
            }
          }
        }
      }
      if {$enough < 0 && [llength $found] >= 10} {
        set enough $ring
      }
    }
    lappend near [lmap entry [lrange [lsort -real -index 0 $found] 0 9] {lindex $entry 1}]
  }

  # Nearest neighbour by cost. No flop in ring r lies nearer than r - 1
  # cells, and the cost is at least the wire, so the search stops there.
  set path {0}
  for {set taken 1} {$taken < $count} {incr taken} {
    set current [lindex $path end]
    lassign [lindex $cell_of $current] column row
    set best ""
    set best_cost Inf
    for {set ring 0} {$ring <= 2 * $reach + 1 && ($ring - 1) * $pitch < $best_cost} {incr ring} {
      foreach cell [ring_cells $column $row $ring] {
        if {[info exists cells($cell)]} {
          foreach id $cells($cell) {
            set cost [hop_cost $current $id]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best $id
            }
          }
        }
      }
    }
    set cell [join [lindex $cell_of $best] ,]
    set cells($cell) [lsearch -all -inline -not -exact $cells($cell) $best]
    lappend path $best
  }
  set where [lrepeat $count 0]
  locate

  for {set round 0} {$round < 100} {incr round} {
    set moved 0

    # 2-opt: the flop before place k joins a near flop, and the stretch
    # between turns round
    for {set k 1} {$k <= $last} {incr k} {
      set a [lindex $path [expr {$k - 1}]]
      set b [lindex $path $k]
      foreach c [lindex $near $a] {
        set j [lindex $where $c]
        if {$j > $k} {
          set first $k
          set end $j
          set gain [expr {[hop_cost $a $b] - [hop_cost $a $c]}]
          if {$j < $last} {
            set d [lindex $path [expr {$j + 1}]]
            set gain [expr {$gain + [hop_cost $c $d] - [hop_cost $b $d]}]
          }
        } elseif {$j < $k - 1} {
          set first [expr {$j + 1}]
          set end [expr {$k - 1}]
          set d [lindex $path $first]
          set gain [expr {[hop_cost $a $b] + [hop_cost $c $d] - [hop_cost $c $a] - [hop_cost $d $b]}]
        } else {
          continue
        }
        set gain [expr {$gain + [lindex $forward $end] - [lindex $forward $first] \
          - [lindex $backward $end] + [lindex $backward $first]}]
        if {$gain > 1e-6} {
          set path [lreplace $path $first $end {*}[lreverse [lrange $path $first $end]]]
          locate $first
          incr moved
          break
        }
      }
    }

    # Or-opt: one to three flops move next to a near flop, either way round
    for {set first 1} {$first <= $last} {incr first} {
      foreach size {1 2 3} {
        set end [expr {$first + $size - 1}]
        if {$end > $last} break
        set head [lindex $path $first]
        set tail [lindex $path $end]
        set before [lindex $path [expr {$first - 1}]]
        set removed [hop_cost $before $head]
        if {$end < $last} {
          set after [lindex $path [expr {$end + 1}]]
          set removed [expr {$removed + [hop_cost $tail $after] - [hop_cost $before $after]}]
        }
        set turned [expr {[lindex $backward $end] - [lindex $backward $first] - [lindex $forward $end] + [lindex $forward $first]}]
        set best {}
        set best_gain 1e-6
        foreach c [concat [lindex $near $head] [lindex $near $tail]] {
          set j [lindex $where $c]
          foreach m [list [expr {$j - 1}] $j] {
            if {$m < 0 || ($m >= $first - 1 && $m <= $end)} continue
            set u [lindex $path $m]
            foreach straight {1 0} {
              set one [expr {$straight ? $head : $tail}]
              set other [expr {$straight ? $tail : $head}]
              set added [expr {[hop_cost $u $one] + ($straight ? 0.0 : $turned)}]
              if {$m < $last} {
                set v [lindex $path [expr {$m + 1}]]
                set added [expr {$added + [hop_cost $other $v] - [hop_cost $u $v]}]
              }
              if {$removed - $added > $best_gain} {
                set best_gain [expr {$removed - $added}]
                set best [list $m $straight]
              }
            }
          }
        }
        if {$best ne ""} {
          lassign $best m straight
          set piece [lrange $path $first $end]
          if {!$straight} {
            set piece [lreverse $piece]
          }
          if {$m > $end} {
            set path [lreplace [linsert $path [expr {$m + 1}] {*}$piece] $first $end]
          } else {
            set path [linsert [lreplace $path $first $end] [expr {$m + 1}] {*}$piece]
          }
          locate [expr {min($first, $m + 1)}]
          incr moved
          break
        }
      }
    }
    if {!$moved} break
  }
  lmap id [lrange $path 1 end] {lindex $places [expr {$id - 1}]}
}

# A level whose leaves overlap along a narrow column (the endpoint) keeps
# placement's order instead and only reorders within stretches of it: there
# chains taken leaf by leaf ran up and down the column over each other, and
# the router was left 2,358 violations on the vertical layers in its
# middle (run r13). Ordered by subtree, the endpoint's scan wire fell from
# 24.6 to 11.5 mm, but its hold cells rose from 6,276 to 7,400 (run r14s),
# and they are over their share already.
set orders {}
if {[info exists scan_by_leaf] && !$scan_by_leaf} {
  set stretch 96
  set level_penalty 10.0
  foreach entry $chains {
    lassign $entry index gate chain
    set order {}
    for {set first 0} {$first < [llength $chain]} {incr first $stretch} {
      set left [lrange $chain $first [expr {$first + $stretch - 1}]]
      set current [lindex $left 0]
      set left [lrange $left 1 end]
      lappend order $current
      while {[llength $left]} {
        set best 0
        set best_cost Inf
        set k 0
        foreach place $left {
          set cost [expr {abs([lindex $place 1] - [lindex $current 1]) + abs([lindex $place 2] - [lindex $current 2])}]
          if {[lindex $place 3] ne [lindex $current 3]} {
            set cost [expr {$cost + $level_penalty * [levels_apart [lindex $place 3] [lindex $current 3]]}]
          }
          if {$cost < $best_cost} {
            set best_cost $cost
            set best $k
          }
          incr k
        }
        set current [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $current
      }
    }
    dict set orders $index $order
  }
} else {
  # Flops by subtree: the net scan_group_levels above their leaf. In the
  # slice four levels up lie above the clock gates' copies, whose flops
  # interleave along the bit columns. Inside a group the hold cost keeps
  # hops between far-parted leaves rare. At 2 um for each ps the slice
  # took as many hold cells as leaf by leaf, at 1 um 36% more (run r14s).
  set group_levels [expr {[info exists scan_group_levels] ? $scan_group_levels : 4}]
  set hold_weight [expr {[info exists scan_hold_weight] ? $scan_hold_weight : 2.0}]
  set group_flops {}
  set children {}
  foreach entry $chains {
    foreach place [lrange [lindex $entry 2] 1 end] {
      set path [clock_path [lindex $place 3]]
      set group [lindex $path [expr {max(0, [llength $path] - 1 - $group_levels)}]]
      if {![dict exists $group_flops $group]} {
        set above [lrange $path 0 [lsearch -exact $path $group]]
        for {set k 1} {$k < [llength $above]} {incr k} {
          set parent [lindex $above [expr {$k - 1}]]
          if {![dict exists $children $parent] || [lindex $above $k] ni [dict get $children $parent]} {
            dict lappend children $parent [lindex $above $k]
          }
        }
      }
      dict lappend group_flops $group $place
    }
  }

  # Centre of each subtree's flops
  proc subtree_centre {net} {
    global children group_flops centres
    if {[dict exists $centres $net]} {
      return [dict get $centres $net]
    }
    set x 0.0
    set y 0.0
    set count 0
    if {[dict exists $group_flops $net]} {
      foreach place [dict get $group_flops $net] {
        set x [expr {$x + [lindex $place 1]}]
        set y [expr {$y + [lindex $place 2]}]
        incr count
      }
    }
    if {[dict exists $children $net]} {
      foreach child [dict get $children $net] {
        lassign [subtree_centre $child] child_x child_y child_count
        set x [expr {$x + $child_x * $child_count}]
        set y [expr {$y + $child_y * $child_count}]
        incr count $child_count
      }
    }
    set centre [list [expr {$count ? $x / $count : 0.0}] [expr {$count ? $y / $count : 0.0}] $count]
    dict set centres $net $centre
    return $centre
  }
  set centres {}

  # Subtrees depth first from the root, each buffer's children nearest
  # first from where the order stands, so that consecutive groups share as
  # much of the tree as they can
  set group_order {}
  proc visit {net x y} {
    global children group_flops group_order
    if {[dict exists $group_flops $net]} {
      lappend group_order $net
      lassign [subtree_centre $net] x y
    }
    if {![dict exists $children $net]} {
      return [list $x $y]
    }
    set left [dict get $children $net]
    while {[llength $left]} {
      set best 0
      set best_distance Inf
      set k 0
      foreach child $left {
        lassign [subtree_centre $child] child_x child_y
        set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $k
        }
        incr k
      }
      lassign [visit [lindex $left $best] $x $y] x y
      set left [lreplace $left $best $best]
    }
    return [list $x $y]
  }
  set start [lindex $chains 0 2 0]
  foreach root [dict keys $children] {
    if {[llength [clock_path $root]] == 1} {
      visit $root [lindex $start 1] [lindex $start 2]
    }
  }
  foreach group [dict keys $group_flops] {
    if {$group ni $group_order} {
      lappend group_order $group
    }
  }

  # One sequence through every group in turn, each ordered on its own
  set sequence {}
  set current $start
  foreach group $group_order {
    set order [order_group [dict get $group_flops $group] $current]
    lappend sequence {*}$order
    set current [lindex $order end]
  }

  # Each chain keeps its first flop and its length, and takes the next
  # part of the sequence
  set position 0
  foreach entry $chains {
    lassign $entry index gate chain
    set count [expr {[llength $chain] - 1}]
    dict set orders $index [concat [list [lindex $chain 0]] [lrange $sequence $position [expr {$position + $count - 1}]]]
    incr position $count
  }
}

foreach entry $chains {
  lassign $entry index gate chain
  set order [dict get $orders $index]
  if {[lindex $order 0 0] ne [lindex $chain 0 0] || [llength $order] != [llength $chain]} {
    error "scan reorder: chain $index would change its first flop or its length"
  }
  set wire_before [expr {$wire_before + [scan_wire $chain]}]
  set wire_after [expr {$wire_after + [scan_wire $order]}]
  incr runs_before [leaf_runs $chain]
  incr runs_after [leaf_runs $order]
  incr levels_before [hop_levels $chain]
  incr levels_after [hop_levels $order]
  set shortfall_before [expr {$shortfall_before + [hold_shortfalls $chain]}]
  set shortfall_after [expr {$shortfall_after + [hold_shortfalls $order]}]

  # Each SI to the QN of the flop before it. The first flop keeps its
  # place and whatever buffers placement's repair put on the wire from the
  # chain's gated input, which repair cannot see again later: held at 0 in
  # mode func, that net is a constant (run r11, 460 um unbuffered and
  # 0.96 ns of slew at the endpoint when the first SI was joined anew).
  set feed ""
  foreach place $order {
    set flop [lindex $place 0]
    incr total_hops
    set si [$flop findITerm SI]
    if {$feed ne "" && [$si getNet] ne $feed} {
      incr moved_hops
      $si disconnect
      $si connect $feed
    }
    set qn [$flop findITerm QN]
    set feed [$qn getNet]
    if {$feed eq "NULL"} {
      set feed [odb::dbNet_create $block scan_qn_[$flop getId]]
      $qn connect $feed
    }
  }
  set output_gate [$block findInst scan_out_gate_$index]
  if {$output_gate eq "NULL"} {
    error "scan reorder: chain $index has no output gate"
  }
  [$output_gate findITerm B] disconnect
  [$output_gate findITerm B] connect $feed

  # The chain's line in the report, its wire from gate to gate
  set ends [list [flop_place $gate] {*}$order [flop_place $output_gate]]
  set longest 0.0
  for {set k 1} {$k < [llength $ends]} {incr k} {
    set longest [expr {max($longest, [scan_wire [lrange $ends [expr {$k - 1}] $k]])}]
  }
  lappend report_lines [format "%-6d %-13s %-14s %6d %9.1f %8.1f  %s %s" $index scan_in\[$index\] scan_out\[$index\] \
    [llength $order] [scan_wire $ends] $longest [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
if {$total_hops != $flop_count} {
  error "scan reorder: the chains hold $total_hops of $flop_count scan flops"
}

# The chain report in placement's form, for the scan shift test
set channel [open $results/scan_chains.rpt w]
puts $channel [format "%-6s %-13s %-14s %6s %9s %8s  %s" chain input output flops wire_um hop_um "first and last flop"]
foreach line [lsort -dictionary $report_lines] {
  puts $channel $line
}
close $channel

# Buffers that fed scan inputs alone are left without loads
set removed 0
set dangling 1
while {$dangling} {
  set dangling 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
    incr removed
    set dangling 1
  }
}

if {[info exists scan_by_leaf] && !$scan_by_leaf} {
  set mode "within stretches of placement's order"
} else {
  set mode "by clock subtree, $group_levels levels above the leaf, $hold_weight um for each ps of hold"
}
puts [format "figure %s scan stitched again %s: %d flops, %d leaf runs before and %d after, %d tree levels crossed by hops before and %d after, expected hold shortfall %.0f ps before and %.0f ps after, wire %.0f um before and %.0f um after, %d scan inputs moved, %d buffers without loads removed" \
  $level $mode $flop_count $runs_before $runs_after $levels_before $levels_after $shortfall_before $shortfall_after \
  $wire_before $wire_after $moved_hops $removed]
