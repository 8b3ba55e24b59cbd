# phu_slice placement: port registers at their pins, the read mux halves
# in the gaps and the read stage west of the stack

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Routing capacity
# The placer judges congestion by global routes, so it gets the same
# layer adjustments as the level's global route.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Free sites of each row, as lists of {x0 x1} in DBU beside the fixed cells
set row_free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_free [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y [$box yMin]
  if {![dict exists $row_free $y]} {
    continue
  }
  set pieces {}
  foreach piece [dict get $row_free $y] {
    lassign $piece x0 x1
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
      lappend pieces $piece
      continue
    }
    if {[$box xMin] > $x0} {
      lappend pieces [list $x0 [$box xMin]]
    }
    if {[$box xMax] < $x1} {
      lappend pieces [list [$box xMax] $x1]
    }
  }
  dict set row_free $y $pieces
}
set row_ys [lsort -integer [dict keys $row_free]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Put the cells in the free rows from y up, within x0 to x1, each followed
# by as many empty sites as it is wide, and fix them there.
proc place_in_box {cells x0 x1 y} {
  global row_free row_orient row_ys site_width
  set x0 [expr {(($x0 + $site_width - 1) / $site_width) * $site_width}]
  foreach row_y $row_ys {
    if {$row_y < $y} {
      continue
    }
    set pieces {}
    foreach piece [dict get $row_free $row_y] {
      lassign $piece piece_x0 piece_x1
      set start [expr {max($piece_x0, $x0)}]
      set end [expr {min($piece_x1, $x1)}]
      set x $start
      while {[llength $cells] > 0} {
        set cell [lindex $cells 0]
        set width [[$cell getMaster] getWidth]
        if {$x + $width > $end} {
          break
        }
        $cell setOrient [dict get $row_orient $row_y]
        $cell setLocation $x $row_y
        $cell setPlacementStatus FIRM
        set cells [lrange $cells 1 end]
        incr x [expr {2 * $width}]
      }
      if {$x == $start} {
        lappend pieces $piece
        continue
      }
      if {$start > $piece_x0} {
        lappend pieces [list $piece_x0 $start]
      }
      if {$x < $piece_x1} {
        lappend pieces [list $x $piece_x1]
      }
    }
    dict set row_free $row_y $pieces
    if {[llength $cells] == 0} {
      return
    }
  }
  error "no room for [llength $cells] cells"
}

# Put the cells side by side in the free row nearest to y, as close to the
# west or east edge as the row allows, and fix them there.
proc place_at_edge {cells edge y} {
  global row_free row_orient row_ys
  set width 0
  foreach cell $cells {
    incr width [[$cell getMaster] getWidth]
  }
  set nearest [lsort -integer -index 1 [lmap row_y $row_ys {list $row_y [expr {abs($row_y - $y)}]}]]
  foreach entry $nearest {
    set row_y [lindex $entry 0]
    set pieces [dict get $row_free $row_y]
    set order [expr {$edge eq "west" ? [lsort -integer -index 0 $pieces] : [lsort -integer -decreasing -index 1 $pieces]}]
    foreach piece $order {
      lassign $piece x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      if {$edge eq "west"} {
        set x $x0
        set rest [list [expr {$x0 + $width}] $x1]
      } else {
        set x [expr {$x1 - $width}]
        set rest [list $x0 $x]
      }
      set orient [dict get $row_orient $row_y]
      foreach cell [expr {$edge eq "west" ? $cells : [lreverse $cells]}] {
        $cell setOrient $orient
        $cell setLocation $x $row_y
        $cell setPlacementStatus FIRM
        incr x [[$cell getMaster] getWidth]
      }
      set index [lsearch -exact $pieces $piece]
      dict set row_free $row_y [lreplace $pieces $index $index $rest]
      return
    }
  }
  error "no free row for [lmap cell $cells {$cell getName}]"
}

# Output port registers
# Each resume and record output leaves its register through an inverter,
# since the registers give QN. Both are fixed in the row of the pin, so
# that the 200 ps the port budget leaves inside hold no long wire. The
# inverters are kept from repair, which would resize them in place. The
# flops are only fixed, since the chains are stitched through them. Both
# are released after placement.
set port_cells {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(rsm|rec)_} [$bterm getName]]} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inverter [$driver getInst]
  set cells [list $inverter]
  set input [[$inverter findITerm A] getNet]
  set flop [[$input getFirstOutput] getInst]
  if {[string match SDFH* [[$flop getMaster] getName]] && [llength [$input getITerms]] == 2} {
    set cells [list $inverter $flop]
  }
  set pin [lindex [$bterm getBPins] 0]
  set pin_box [$pin getBBox]
  set edge [expr {[$pin_box xMin] == 0 ? "west" : "east"}]
  place_at_edge $cells $edge [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $row_height / 2}]
  $inverter setDoNotTouch 1
  lappend port_cells {*}$cells
}
puts "figure $level port registers [llength $port_cells] cells fixed at their pins"

# Read data and syndrome stages
# The bank select mux is built in two halves, banks 0 and 1 and banks 2
# and 3. Each half sits in the channel in the gap between its two banks,
# so that each bank's read data leaves the channel at its nearest gap and
# no read data runs past a bank row in the channel. The halves leave the
# stack through the upper and lower gap and meet at the read data register
# and the syndrome stage, west of the third bank row. The upper half thus
# runs down the west strip above the suspend inputs, which come down the
# west edge below it.
set stack_west 1e12
set channel_x0 1e12
set channel_x1 0
set low_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set stack_west [expr {min($stack_west, [$box xMin])}]
    set channel_x0 [expr {min($channel_x0, [$box xMax])}]
    lappend low_rows [list [$box yMin] [$box yMax]]
  } else {
    set channel_x1 [expr {max($channel_x1, [$box xMin])}]
  }
}
set low_rows [lsort -integer -decreasing -index 0 $low_rows]
set halo [expr {round($macro_halo * $dbu)}]

# Write stage
# The write stage's data register is fixed at the top of the channel's
# foot during placement, at half density, where the write data start up
# the channel to the banks: the bits of the low macros on the west side,
# whose pins face east, and the rest on the east side. The low macros
# take codewords 0 and 1 and 16 bits of codeword 2, which are data bits
# 0 to 239. Left free, the
# register drifts up toward the middle of the banks' write pins and takes
# the suspend queue along, so that the suspend data cross the lower gap.
# It is released after placement.
set write_bits {}
foreach inst [$block getInsts] {
  if {[regexp {^u_slot_store\.write_lane_held\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    lappend write_bits [list $bit $inst]
  }
}
set write_bits [lmap entry [lsort -integer -index 0 $write_bits] {lindex $entry 1}]
set stack_bottom [lindex $low_rows end 0]
set write_y [expr {$stack_bottom - $halo - round(12.0 * $dbu)}]
set channel_middle [expr {($channel_x0 + $channel_x1) / 2}]
place_in_box [lrange $write_bits 0 239] [expr {$channel_x0 + $halo}] $channel_middle $write_y
place_in_box [lrange $write_bits 240 end] $channel_middle [expr {$channel_x1 - $halo}] $write_y
puts "figure $level write stage [llength $write_bits] data flops fixed at the foot of the channel"

# Density at the foot
# Below the low macro of the bottom bank row, where the suspend data cross
# from the west pins to the write stage at the foot of the channel, a
# lower density in global placement keeps room for those horizontal
# wires. The detailed placer takes a blockage with a density limit as a
# hard one, so it is removed once global placement is done.
set density_blockages [create_blockage -region [list [expr {$stack_west / double($dbu) - 5.0}] 0 \
  [expr {$channel_x0 / double($dbu) + 5.0}] [expr {$stack_bottom / double($dbu)}]] -max_density $foot_density]

proc after_global_placement {} {
  global density_blockages
  foreach blockage $density_blockages {
    odb::dbBlockage_destroy $blockage
  }
}

proc region_group {name x0 y0 x1 y1 insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

# Mux halves
# Each half's output is relayed by a buffer at the west mouth of its gap,
# so that its wires cross the low column in the gap and run to the
# register west of the stack, not along the channel past a bank row.
# The relays are kept from repair, which would take them out again, and
# the gates that join the halves go with the register.
set upper_cells {}
set lower_cells {}
set upper_relays {}
set lower_relays {}
set joins {}
set relay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^u_slot_store\.g_select.*\.(upper|lower)_banks} $name -> half]} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
  set index [llength [set ${half}_relays]]
  set relay [odb::dbInst_create $block $relay_master read_${half}_relay_$index]
  set relayed [odb::dbNet_create $block read_${half}_relayed_$index]
  [$relay findITerm A] connect $net
  [$relay findITerm Y] connect $relayed
  foreach load $loads {
    $load disconnect
    $load connect $relayed
    lappend joins [$load getInst]
  }
  $relay setDoNotTouch 1
  lappend ${half}_cells [[$net getFirstOutput] getInst]
  lappend ${half}_relays $relay
}
set relay_width [expr {round(24.0 * $dbu)}]
proc gap_box {above below} {
  global halo
  list [expr {[lindex $below 1] + $halo}] [expr {[lindex $above 0] - $halo}]
}
lassign [gap_box [lindex $low_rows 0] [lindex $low_rows 1]] upper_y0 upper_y1
lassign [gap_box [lindex $low_rows 2] [lindex $low_rows 3]] lower_y0 lower_y1
region_group upper_mux [expr {$channel_x0 + $halo}] $upper_y0 [expr {$channel_x1 - $halo}] $upper_y1 $upper_cells
region_group lower_mux [expr {$channel_x0 + $halo}] $lower_y0 [expr {$channel_x1 - $halo}] $lower_y1 $lower_cells
region_group upper_relay [expr {$stack_west - $halo - $relay_width}] $upper_y0 [expr {$stack_west - $halo}] $upper_y1 $upper_relays
region_group lower_relay [expr {$stack_west - $halo - $relay_width}] $lower_y0 [expr {$stack_west - $halo}] $lower_y1 $lower_relays

# Register and syndrome stage
set stage_flops [lsort -unique $joins]
foreach inst [$block getInsts] {
  if {[regexp {^u_slot_store\.(read|syndrome)_} [$inst getName]]} {
    lappend stage_flops $inst
  }
}
set stage_width [expr {round(20.0 * $dbu)}]
region_group read_stage [expr {$stack_west - $halo - $stage_width}] [lindex $low_rows 2 0] \
  [expr {$stack_west - $halo}] [expr {[lindex $low_rows 2 0] + round(64.8 * $dbu)}] $stage_flops
puts "figure $level read mux halves [llength $upper_cells] and [llength $lower_cells] cells in the gaps, [llength $upper_relays] and [llength $lower_relays] relays, [llength $stage_flops] register and syndrome flops west of the stack"
