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
# of the west edge from the north, so its port register, skid register,
# resume queues and resume port register are fenced in that quarter of the
# west region, and so are the steering of slice p, which serves ports p and
# p xor 1, and lane p's reset register. The fences stop short of the
# region's east edge and leave a strip beside the slices for the repeaters
# that repair adds, since those join no fence.
set fence_east [expr {round(($west_region - $west_strip) * $dbu)}]
set quarter [expr {$die_height / 4}]
for {set p 0} {$p < 4} {incr p} {
  set band($p) [odb::dbRegion_create $block port$p]
  odb::dbBox_create $band($p) 0 [expr {round(($die_height - ($p + 1) * $quarter) * $dbu)}] \
    $fence_east [expr {round(($die_height - $p * $quarter) * $dbu)}]
}

# The suspend pins of a slice face one band, the second quarter for the
# north slices and the third for the south ones. Each copy of a slice's
# partner grant is fenced in that band, so that the copy and the data muxes
# that it selects, which follow it by vote, stand level with the pins, and
# so are the registers of the slice's valid and port pins.
for {set s 0} {$s < 4} {incr s} {
  set pin_y 0
  set pins [block_pins u_slice$s sus_*]
  foreach iterm $pins {
    set pin_y [expr {$pin_y + [lindex [$iterm getAvgXY] 2]}]
  }
  set pin_y [expr {$pin_y / [llength $pins] / double($dbu)}]
  set pin_band($s) [expr {min(3, int(($die_height - $pin_y) / $quarter))}]
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_suspend_steering\.g_slice\\?\[(\d)\\?\]\.(g_copy|pin_)} $name -> s]} {
    $band($pin_band($s)) addInst $inst
    set fenced($name) $pin_band($s)
  } elseif {[regexp {^g_reset\\?\[(\d)\\?\]\.} $name -> p] ||
      [regexp {^u_suspend_steering\.g_port\\?\[(\d)\\?\]\.} $name -> p] ||
      [regexp {^u_resume_port(\d)\.} $name -> p] ||
      [regexp {^u_suspend_steering\.g_slice\\?\[(\d)\\?\]\.} $name -> p] ||
      [regexp {^u_suspend_steering\.(enable|credit_pulse|grant_home|grant_partner)\\?\[(\d)\\?\]} $name -> - p]} {
    $band($p) addInst $inst
    set fenced($name) $p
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
