# Scan chains stitched again once the clock tree stands, leaf by leaf.
# Each chain keeps its ports, its first flop and its length, and each leaf
# clock net's flops follow each other, so that a hop between two leaves
# comes once for each leaf rather than wherever placement's order crossed
# from one leaf to another.
#
# Placement stitches by location alone, before any tree exists. Neighbours
# then often hang on leaves whose paths part near the root, and the 5% OCV
# on the unshared clock made 8,740 of the slice's scan inputs miss hold in
# mode func (scratch run r11a), where the library times SI whatever the
# enable. A hop inside a leaf has no unshared clock at all. Reordered
# within stretches of 96 flops, a chain still changed leaf every 2.7 flops
# (run r12), and with hold repaired at SS and FF 8,791 scan inputs of the
# slice took hold buffers. Each chain's flops were kept until run r12, since
# a leaf's stragglers in a chain pulled long hops onto functional QN nets
# (33 fF and 422 ps of slew on a window grant); here the chains take whole
# leaves instead, in the order in which placement's stitch reached them.
set block [ord::get_db_block]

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

proc flop_place {inst} {
  set box [$inst getBBox]
  set clock [$inst findITerm CLK]
  list $inst [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [expr {$clock eq "NULL" ? "" : [[$clock getNet] getName]}]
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

# A level whose leaves overlap along a narrow column (the endpoint) keeps
# placement's order instead and only reorders within stretches of it: there
# chains taken leaf by leaf ran up and down the column over each other, and
# the router was left 2,358 violations on the vertical layers in its
# middle (run r13).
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
  # Leaves in the order in which the chains reach them: each leaf takes
  # the middle of its flops' places along the chains, which placement
  # stitched along the die, so leaves that follow each other lie side by
  # side.
  set rank 0
  set leaf_ranks {}
  set leaf_flops {}
  foreach entry $chains {
    foreach place [lrange [lindex $entry 2] 1 end] {
      dict lappend leaf_ranks [lindex $place 3] $rank
      dict lappend leaf_flops [lindex $place 3] $place
      incr rank
    }
  }
  set leaves {}
  dict for {leaf ranks} $leaf_ranks {
    set ranks [lsort -integer $ranks]
    lappend leaves [list $leaf [lindex $ranks [expr {[llength $ranks] / 2}]]]
  }
  set leaves [lsort -integer -index 1 $leaves]

  # One sequence through every leaf in turn, each leaf from the flop
  # nearest the last one taken, and always on to the nearest flop of the
  # leaf
  set sequence {}
  set current [lindex $chains 0 2 0]
  foreach entry $leaves {
    set left [dict get $leaf_flops [lindex $entry 0]]
    while {[llength $left]} {
      set best 0
      set best_cost Inf
      set k 0
      foreach place $left {
        set cost [expr {abs([lindex $place 1] - [lindex $current 1]) + abs([lindex $place 2] - [lindex $current 2])}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $k
        }
        incr k
      }
      set current [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend sequence $current
    }
  }

  # Each chain keeps its first flop and its length, and takes the next
  # part of the sequence, which lies where its flops lay before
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

puts [format "figure %s scan stitched again %s: %d flops, %d leaf runs before and %d after, %d tree levels crossed by hops before and %d after, wire %.0f um before and %.0f um after, %d scan inputs moved, %d buffers without loads removed" \
  $level [expr {[info exists scan_by_leaf] && !$scan_by_leaf ? "within stretches of placement's order" : "leaf by leaf"}] $flop_count $runs_before $runs_after $levels_before $levels_after $wire_before $wire_after $moved_hops $removed]
