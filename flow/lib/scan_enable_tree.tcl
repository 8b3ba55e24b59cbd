# Balanced buffer tree from scan_en to its sinks, in place of repair's buffers
set scan_enable_block [ord::get_db_block]

# Sizes, spans (um) and slew (ps) at the slow corner. A leaf's 32 enable
# pins of about 1 fF and its wire come to some 40 fF, which a BUFx5 drives
# within the slew target; the spans keep a leaf's wire and a branch's
# longest link short enough to need no repeater.
set scan_enable_leaf_loads 32
set scan_enable_leaf_span 30.0
set scan_enable_branches 8
set scan_enable_branch_span 60.0
set scan_enable_repeat 120.0
set scan_enable_slew_target 90.0
set scan_enable_buffers {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set scan_enable_vt L

# Repeaters on long links are sized for delay, not slew: a BUFx12f drives
# 120 um in about half the time of the BUFx4 that the slew target gives
set scan_enable_repeater BUFx12f
set scan_enable_fixed {}

proc scan_enable_master {size} {
  global scan_enable_vt
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$scan_enable_vt]
  if {$master eq "NULL"} {
    error "scan enable tree: no cell ${size}_ASAP7_75t_$scan_enable_vt"
  }
  return $master
}

# Buffer or inverter by its Liberty function, cached by master
proc scan_enable_kind {master} {
  global scan_enable_kinds
  set name [$master getName]
  if {![info exists scan_enable_kinds($name)]} {
    set kind sink
    if {![$master isBlock]} {
      set cell [lindex [get_lib_cells -quiet */$name] 0]
      if {$cell ne ""} {
        if {[get_property $cell is_buffer]} {
          set kind buffer
        } elseif {[get_property $cell is_inverter]} {
          set kind inverter
        }
      }
    }
    set scan_enable_kinds($name) $kind
  }
  return $scan_enable_kinds($name)
}

proc scan_enable_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Groups of items {x y ...} by bisection across the wider side, until each
# holds at most count items and spans at most span um (half perimeter)
proc scan_enable_groups {items count span} {
  set done {}
  set pending [list $items]
  while {[llength $pending]} {
    set group [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] <= $count && ($width + $height <= $span || [llength $group] == 1)} {
      lappend done $group
      continue
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $group]
    set half [expr {[llength $sorted] / 2}]
    lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $done
}

# Macros and partitions, which no buffer may stand on
set scan_enable_blockages {}
foreach inst [$scan_enable_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend scan_enable_blockages [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

proc scan_enable_blocked {x y} {
  global scan_enable_blockages
  foreach box $scan_enable_blockages {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Repeaters at even shares of a link, and the point at a distance along an
# L-shaped path. Of the link's two L shapes we take the one whose repeaters
# stand on fewer macros, since those follow the channels between them.
proc scan_enable_steps {repeaters} {
  set steps {}
  for {set step 1} {$step <= $repeaters} {incr step} {
    lappend steps [expr {double($step) / ($repeaters + 1)}]
  }
  return $steps
}

proc scan_enable_walk {path distance} {
  lassign $path start corner end
  set first [expr {abs([lindex $corner 0] - [lindex $start 0]) + abs([lindex $corner 1] - [lindex $start 1])}]
  if {$distance <= $first} {
    set from $start
    set to $corner
    set share [expr {$first > 0 ? $distance / $first : 0.0}]
  } else {
    set second [expr {abs([lindex $end 0] - [lindex $corner 0]) + abs([lindex $end 1] - [lindex $corner 1])}]
    set from $corner
    set to $end
    set share [expr {$second > 0 ? ($distance - $first) / $second : 0.0}]
  }
  list [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $share}] \
       [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $share}]
}

# A buffer at the centre of its group, or at the member nearest the centre
# where that lies on a macro, unless a place is given. It joins the fence
# that most members are in. A member further than the repeater spacing is
# reached through repeaters.
proc scan_enable_buffer {name members {fenced 1} {place {}}} {
  global scan_enable_block scan_enable_repeat
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 0]}]
    set y [expr {$y + [lindex $member 1]}]
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]
  if {[scan_enable_blocked $x $y]} {
    set nearest Inf
    foreach member $members {
      set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set point [lrange $member 0 1]
      }
    }
    lassign $point x y
  }
  if {[llength $place]} {
    lassign $place x y
  }

  set inst [odb::dbInst_create $scan_enable_block [scan_enable_master BUFx4] $name]
  if {$inst eq "NULL"} {
    error "scan enable tree: an instance named $name exists already"
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set votes {}
  foreach member $members {
    set region [[[lindex $member 2] getInst] getRegion]
    if {$region ne "NULL"} {
      dict incr votes [$region getName]
    }
  }
  if {$fenced && [dict size $votes] && 2 * [lindex [lsort -integer -decreasing [dict values $votes]] 0] > [llength $members]} {
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    [$scan_enable_block findRegion $best] addInst $inst
  }
  set net [odb::dbNet_create $scan_enable_block ${name}_net]
  [$inst findITerm Y] connect $net
  lappend ::scan_enable_cells $inst
  lappend ::scan_enable_nets $net

  foreach member $members {
    lassign $member member_x member_y
    set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
    set repeaters [expr {int(ceil($distance / $scan_enable_repeat)) - 1}]
    if {$repeaters > 0} {
      set best Inf
      foreach corner [list [list $x $member_y] [list $member_x $y]] {
        set path [list [lrange $member 0 1] $corner [list $x $y]]
        set points [lmap step [scan_enable_steps $repeaters] {scan_enable_walk $path [expr {$distance * $step}]}]
        set blocked [llength [lsearch -all -inline -exact [lmap point $points {scan_enable_blocked {*}$point}] 1]]
        if {$blocked < $best} {
          set best $blocked
          set chosen $points
        }
      }
      foreach point $chosen {
        set member [scan_enable_buffer scan_enable_repeat_[incr ::scan_enable_repeaters] [list $member] 0 $point]
        set repeater [[lindex $member 2] getInst]
        $repeater swapMaster [scan_enable_master $::scan_enable_repeater]
        dict set ::scan_enable_fixed [$repeater getName] 1
      }
    }
    [lindex $member 2] connect $net
  }
  list $x $y [$inst findITerm A]
}

# Cone of scan_en through buffers and inverters, with each sink's polarity
set scan_enable_bterm [$scan_enable_block findBTerm scan_en]
if {$scan_enable_bterm eq "NULL"} {
  error "scan enable tree: $level has no port scan_en"
}
set scan_enable_net [$scan_enable_bterm getNet]
set scan_enable_old_cells {}
set scan_enable_old_nets {}
set scan_enable_sinks {}
set pending [list [list $scan_enable_net 0]]
while {[llength $pending]} {
  lassign [lindex $pending end] net inverted
  set pending [lrange $pending 0 end-1]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      error "scan enable tree: scan_en reaches the output [$bterm getName] through [$net getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set kind [scan_enable_kind [$inst getMaster]]
    if {$kind eq "sink"} {
      if {$inverted} {
        error "scan enable tree: [$inst getName]/[[$iterm getMTerm] getName] sees scan_en inverted"
      }
      lappend scan_enable_sinks [concat [scan_enable_point $iterm] [list $iterm]]
      continue
    }
    lappend scan_enable_old_cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend scan_enable_old_nets [$output getNet]
        lappend pending [list [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
      }
    }
  }
}
if {![llength $scan_enable_sinks]} {
  error "scan enable tree: scan_en of $level reaches no sink"
}

# Old buffers and inverters out, held or not; the sinks are joined again below
foreach object [concat [list $scan_enable_net] $scan_enable_old_nets $scan_enable_old_cells] {
  $object setDoNotTouch 0
}
foreach inst $scan_enable_old_cells {
  odb::dbInst_destroy $inst
}
foreach net $scan_enable_old_nets {
  odb::dbNet_destroy $net
}

# Leaves, then the levels above them until at most tops buffers are left.
# A level whose buffers stand too far apart to group within the span is
# grouped by count alone. A group of one needs no buffer of its own, and
# its member moves up a level.
proc scan_enable_levels {prefix items tops} {
  global scan_enable_leaf_loads scan_enable_leaf_span scan_enable_branches scan_enable_branch_span
  set count $scan_enable_leaf_loads
  set span $scan_enable_leaf_span
  set levels {}
  set depth 0
  while {1} {
    set groups [scan_enable_groups $items $count $span]
    if {$depth && 2 * [llength $groups] > [llength $items]} {
      set groups [scan_enable_groups $items $count Inf]
    }
    set items {}
    set index 0
    foreach group $groups {
      if {[llength $group] == 1} {
        lappend items [lindex $group 0]
        continue
      }
      lappend items [scan_enable_buffer ${prefix}_${depth}_$index $group]
      incr index
    }
    lappend levels [llength $groups]
    if {[llength $groups] <= $tops} {
      return [list $items $levels]
    }
    set count $scan_enable_branches
    set span $scan_enable_branch_span
    if {[incr depth] > 12} {
      error "scan enable tree: more than 12 levels above the leaves"
    }
  }
}

# The chain gates and the partitions' pins pass scan_en on to a scan output
# within the same cycle, through the chain's last gate, where the port
# budgets leave some 400 ps from input to output in mode shift. They get a
# short tree of their own beside the main one, whose upper buffers the port
# buffer drives directly.
set scan_enable_cells {}
set scan_enable_nets {}
set scan_enable_repeaters 0
set scan_enable_enables {}
set scan_enable_others {}
foreach sink $scan_enable_sinks {
  if {[[[lindex $sink 2] getMTerm] getName] eq "SE"} {
    lappend scan_enable_enables $sink
  } else {
    lappend scan_enable_others $sink
  }
}
set roots {}
set scan_enable_shape {}
if {[llength $scan_enable_enables]} {
  lassign [scan_enable_levels scan_enable $scan_enable_enables 1] roots levels
  lappend scan_enable_shape "[join $levels /] for [llength $scan_enable_enables] enables"
}
if {[llength $scan_enable_others]} {
  lassign [scan_enable_levels scan_enable_direct $scan_enable_others [expr {$scan_enable_branches - 1}]] tops levels
  lappend roots {*}$tops
  lappend scan_enable_shape "[join $levels /] for [llength $scan_enable_others] other sinks"
}

# The port's buffer, with repeaters on the way to each root where it is far
set box [[lindex [$scan_enable_bterm getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
set port_buffer [scan_enable_buffer scan_enable_port $roots 0 [list $port_x $port_y]]
[lindex $port_buffer 2] connect $scan_enable_net
lappend scan_enable_nets $scan_enable_net

# Sizes by load: each buffer is made larger until its output slew at the
# slow corner is within the target, on legal places. Under a case analysis
# scan_en's nets carry no slew, so it is lifted until the figures are out.
detailed_placement
set scan_enable_pin [sta::get_port_pin [get_ports scan_en]]
set scan_enable_value [sta::pin_case_logic_value $scan_enable_pin]
if {$scan_enable_value in {0 1}} {
  unset_case_analysis [get_ports scan_en]
}
# The worst slew on a buffer's net, at its far pins too: a link round a
# macro reached a leaf at 338 ps on sign-off's extraction while its driver
# stood at 74 ps
proc scan_enable_slew {inst} {
  set slew 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
  }
  return $slew
}
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach inst $scan_enable_cells {
    if {[dict exists $scan_enable_fixed [$inst getName]]} continue
    set size [regsub {_ASAP7.*} [[$inst getMaster] getName] ""]
    set position [lsearch -exact $scan_enable_buffers $size]
    set slew [scan_enable_slew $inst]
    if {$slew > $scan_enable_slew_target && $position < [llength $scan_enable_buffers] - 1} {
      $inst swapMaster [scan_enable_master [lindex $scan_enable_buffers [expr {$position + 1}]]]
      incr resized
    } elseif {$slew < $scan_enable_slew_target / 3 && $position > 0} {
      $inst swapMaster [scan_enable_master [lindex $scan_enable_buffers [expr {$position - 1}]]]
      incr resized
    }
  }
  if {!$resized} break
}
detailed_placement

# Repair must leave the tree as built: its buffering follows the func
# mode's timing, in which scan_en is a constant, and strung the net out
# into a chain of some 40 buffers before (run r14)
foreach inst $scan_enable_cells {
  set_dont_touch [sta::db_to_sta_inst $inst]
}
foreach net $scan_enable_nets {
  set_dont_touch [sta::db_to_sta_net $net]
}

# Figures at the slow corner
estimate_parasitics -placement
set start [get_property $scan_enable_pin arrival_max_rise]
set latest -Inf
set worst_slew 0.0
foreach sink $scan_enable_sinks {
  set pin [sta::db_to_sta_pin [lindex $sink 2]]
  set latest [expr {max($latest, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
foreach inst $scan_enable_cells {
  set worst_slew [expr {max($worst_slew, [scan_enable_slew $inst])}]
}
if {$scan_enable_value in {0 1}} {
  set_case_analysis $scan_enable_value [get_ports scan_en]
}
if {$latest == -Inf} {
  error "scan enable tree: no arrival at the sinks of scan_en"
}
puts [format "figure %s scan enable tree %d sinks, %d buffers (%s from the leaves up, %d repeaters), latest sink %.1f ps after the port at SS, slew at most %.1f ps" \
  $level [llength $scan_enable_sinks] [llength $scan_enable_cells] [join $scan_enable_shape ", "] $scan_enable_repeaters \
  [expr {$latest - $start}] $worst_slew]
