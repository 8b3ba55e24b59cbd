# eyre_phu placement: the top's signals on M6 and M7, and its registers in
# the west region in lane order

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Crossings. Every net that reaches a partition pin runs over the
# partitions, which use M1 to M5, so it is routed and estimated on M6 (east
# and west) and M7 (north and south). Repair buffers on these nets take the
# layers over.
set crossing_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getName] ne "clk"} {
      lappend crossing_nets [$net getName]
    }
  }
}
source $::env(LAYOUT_HOOKS)
route_nets_on_layers M6-M7 [get_nets [lsort -unique $crossing_nets]]

proc block_pins {instance pattern} {
  set iterms {}
  foreach iterm [[[ord::get_db_block] findInst $instance] getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# West region bands. Port p's suspend and resume pins take the p-th quarter
# of the west edge from the north. The slices' suspend pins face the second
# quarter (north slices) or the third (south slices), and their resume pins
# the first or the fourth. Each cell is fenced so that, in each half of the
# die, at most one port's suspend data and one port's resume data run
# north or south across the bands:
#   - the steering of slice s, with its grant, credit and enable
#     registers, and the suspend port registers of ports s and s xor 1,
#     in the band of slice s's suspend pins;
#   - both resume queues of port p in the band of the resume pins of its
#     slices, where their data arrive;
#   - the resume port register of port p and its reset lane in port p's
#     own band, beside its pins.
# In run r07, which kept each port's queues and suspend register in its own
# band, about 1,240 wires crossed most heights of the region and the router
# stopped with shorts along it. The fences stop short of the region's east
# edge and leave a strip beside the slices for the repeaters that repair
# adds, since those join no fence.
# The outer bands, which hold both resume queues of their half, take
# resume_band_share of the half's height: at a quarter of the die (run r08)
# their cells stood at about 75% of the fence and the router left its
# violations there.
set fence_east [expr {round(($west_region - $west_strip) * $dbu)}]
set half [expr {$die_height / 2}]
set outer [expr {$resume_band_share * $half}]
set band_edges [list $die_height [expr {$die_height - $outer}] $half $outer 0]
for {set p 0} {$p < 4} {incr p} {
  set band($p) [odb::dbRegion_create $block port$p]
  odb::dbBox_create $band($p) 0 [expr {round([lindex $band_edges [expr {$p + 1}]] * $dbu)}] \
    $fence_east [expr {round([lindex $band_edges $p] * $dbu)}]
}

# The band that a slice's pins of one kind face, by their mean height
proc pin_band {slice pattern} {
  global band_edges dbu
  set pin_y 0
  set pins [block_pins $slice $pattern]
  foreach iterm $pins {
    set pin_y [expr {$pin_y + [lindex [$iterm getAvgXY] 2]}]
  }
  set pin_y [expr {$pin_y / [llength $pins] / double($dbu)}]
  for {set p 0} {$p < 3} {incr p} {
    if {$pin_y >= [lindex $band_edges [expr {$p + 1}]]} {
      return $p
    }
  }
  return 3
}
for {set s 0} {$s < 4} {incr s} {
  set suspend_band($s) [pin_band u_slice$s sus_data*]
  set resume_band($s) [pin_band u_slice$s rsm_data*]
  puts "figure eyre_phu slice $s suspend pins face band $suspend_band($s), resume pins band $resume_band($s)"
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  set where ""
  if {[regexp {^u_suspend_steering\.g_slice\\?\[(\d)\\?\]\.} $name -> s] ||
      [regexp {^u_suspend_steering\.(enable|credit_pulse|grant_home|grant_partner)\\?\[(\d)\\?\]} $name -> - s] ||
      [regexp {^u_suspend_steering\.g_port\\?\[(\d)\\?\]\.} $name -> s]} {
    set where $suspend_band($s)
  } elseif {[regexp {^u_resume_port(\d)\.u_(home|partner)_queue\.} $name -> p]} {
    set where $resume_band($p)
  } elseif {[regexp {^u_resume_port(\d)\.} $name -> p] || [regexp {^g_reset\\?\[(\d)\\?\]\.} $name -> p]} {
    set where $p
  }
  if {$where ne ""} {
    $band($where) addInst $inst
    set fenced($name) $where
  }
}

# The reset register feeds every partition, so it is fenced at the die
# centre, where the centre channel meets the channel between the slice
# columns.
set centre [odb::dbRegion_create $block reset]
set centre_x [expr {($slice_west_x + $slice_width + $slice_east_x) / 2}]
odb::dbBox_create $centre [expr {round(($centre_x - 4) * $dbu)}] [expr {round(($slice_height + 2) * $dbu)}] \
  [expr {round(($centre_x + 4) * $dbu)}] [expr {round(($slice_north_y - 2) * $dbu)}]
set reset_register [$block findInst {reset_top$_DFF_P_}]
$centre addInst $reset_register
set fenced([$reset_register getName]) reset

# Logic cells keep no module name after synthesis, so each joins the band
# of most of its neighbours on small nets. Nets that fan out wide, such as
# the clock, reset and scan enable, say nothing about where a cell
# belongs.
foreach net [$block getNets] {
  if {[llength [$net getITerms]] > 64} {
    set wide([$net getName]) 1
  }
}
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$inst isFixed] && ![info exists fenced([$inst getName])]} {
    lappend pending $inst
  }
}
for {set pass 0} {$pass < 6 && [llength $pending]} {incr pass} {
  set unplaced {}
  foreach inst $pending {
    array unset votes
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [info exists wide([$net getName])]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [[$other getInst] getName]
        if {[info exists fenced($neighbour)] && $fenced($neighbour) ne "reset"} {
          incr votes($fenced($neighbour))
        }
      }
    }
    if {[array size votes] == 0} {
      lappend unplaced $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get votes]] 0]
    $band($best) addInst $inst
    set fenced([$inst getName]) $best
  }
  set pending $unplaced
}
puts "figure eyre_phu fenced [array size fenced] cells in four bands, [llength $pending] left free"
