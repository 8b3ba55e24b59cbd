# eyre_phu grid ECO on the routed top, sourced by the tap ECO stage: for
# each partition named below, one M8 strap of VSS on its centre row and one
# of VDD beside it, each joined to M9 and to the partition's M5 straps by
# the same via stacks as the top grid's own straps of that net; then the
# signal nets that the new stacks stand in are routed again.
#
# Sign-off draws a partition's current at its centre row on its M5 straps
# (0.12 um wide in a slice), so the drop lies mostly in those straps
# between the row and the nearest M8 strap of the rail: on run r34 3.9 um
# of M5 carried 3.9 mA of VSS current to the stack at 467.76 um above the
# north slices' row, about 58 of the 78.9 mV there (sign-off's ir check,
# its current report). The north slices' centre rows lie 3.9 um from the
# nearest VSS strap of the top's grid, where the south slices' lie on a VDD
# strap and 2.7 um from a VSS strap, and the endpoint's on the H-tree's
# arm, so only the north slices take straps. No stack is laid within
# clock_pin_clearance of a partition's clock pin in x, where the H-tree
# drops onto the pin on M7 and M6. Moving the grid's own straps instead
# (runs r34c to r34f) put a row of stacks across the whole die in each
# pitch and cost the top 423 to 484 ps at global route; laid in the
# floorplan, these straps left the top's layout to be made anew, and the
# new clock tree and tap ECO left it at -2.1 ps of hold in the flow (run
# r36), so they are laid on the routed layout.

set centre_row_straps {u_slice0 u_slice1}
set clock_pin_clearance 3.0

proc centre_row_straps {instances gap clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m8 [[ord::get_db_tech] findLayer M8]
  foreach name $instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "centre_row_straps: no instance $name"
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set row [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [[$inst findITerm clk] getAvgXY] found clock_x
    if {!$found} {
      error "centre_row_straps: the clock pin of $name has no shape"
    }
    # VSS on the row, VDD one strap width and spacing below it
    foreach net {VSS VDD} target [list $row [expr {$row - round($gap * $dbu)}]] {
      set swire [lindex [[$block findNet $net] getSWires] 0]
      # The net's M8 strap across the partition nearest above the target,
      # whose via stacks are laid again at the target
      set above ""
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $m8 && [$sbox xMin] <= $x0 && [$sbox xMax] >= $x1} {
          set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
          set half [expr {([$sbox yMax] - [$sbox yMin]) / 2}]
          if {$y > $target && ($above eq "" || $y < $above)} {
            set above $y
          }
        }
      }
      if {$above eq ""} {
        error "centre_row_straps: no $net strap on M8 above the centre row of $name"
      }
      # The stacks: their vias, and the M6 and M7 patches that join each
      # via's enclosures into one rectangle
      set vias {}
      set patches {}
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          lassign [$sbox getViaXY] x y
        } else {
          set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        }
        if {$y < $above - $half || $y > $above + $half || $x < $x0 || $x > $x1} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          set bottom [[$via getBottomLayer] getName]
        } else {
          set bottom [[$sbox getTechLayer] getName]
          if {$bottom ni {M6 M7}} {
            continue
          }
        }
        if {$bottom in {M5 M6 M7} && abs($x - $clock_x) < round($clearance * $dbu)} {
          continue
        }
        set shift [expr {$target - $above}]
        if {[$sbox isVia]} {
          lappend vias [list $via $x [expr {$y + $shift}] [$sbox getWireShapeType]]
        } else {
          lappend patches [list [$sbox getTechLayer] [$sbox xMin] [expr {[$sbox yMin] + $shift}] \
            [$sbox xMax] [expr {[$sbox yMax] + $shift}] [$sbox getWireShapeType]]
        }
      }
      foreach entry $vias {
        odb::dbSBox_create $swire {*}$entry
      }
      foreach entry $patches {
        odb::dbSBox_create $swire {*}$entry
      }
      odb::dbSBox_create $swire $m8 $x0 [expr {$target - $half}] $x1 [expr {$target + $half}] STRIPE
      puts [format "figure %s centre row strap over %s: %s on M8 at %.3f um, %d vias and %d patches as at %.3f um" \
        $::level $name $net [expr {double($target) / $dbu}] [llength $vias] [llength $patches] [expr {double($above) / $dbu}]]
    }
  }
}

centre_row_straps $centre_row_straps 2.6 $clock_pin_clearance

# The router finds the signal wires that the new stacks stand in; the nets
# that its violations name lose their wires and are routed again, until
# none is left
set grid_eco_start [clock seconds]
set_thread_count 8
for {set attempt 0} {$attempt < 4} {incr attempt} {
  detailed_route \
    -output_drc $results/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] end] \
    -verbose 1
  set violations 0
  set named {}
  if {[file exists $results/route_drc.rpt]} {
    set report [open $results/route_drc.rpt]
    foreach line [split [read $report] "\n"] {
      if {[string match violation* $line]} {
        incr violations
      }
      foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        lappend named $name
      }
    }
    close $report
  }
  puts [format "figure %s grid ECO attempt %d: %d router violations" $level $attempt $violations]
  if {!$violations} {
    break
  }
  set again 0
  foreach name [lsort -unique $named] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr again
    }
  }
  if {!$again} {
    error "grid ECO: $violations router violations that name no signal net"
  }
  puts "figure $level grid ECO attempt $attempt: $again nets routed again"
}
if {$violations} {
  error "grid ECO: $violations router violations after $attempt attempts"
}
puts [format "figure %s grid ECO in %.1f minutes" $level [expr {([clock seconds] - $grid_eco_start) / 60.0}]]
