# Views of a routed partition for the top: abstract and timing at one corner.
# Each corner is written in a session of its own, since with several corners
# loaded the fast view takes the slow clock-to-output.
source [file join [file dirname [info script]] load.tcl]
source $flow/lib/pins.tcl

read_db $results/routed.odb

# write_timing_model would add the ports' driving cell to every arc, so
# the views are written without it.
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# A routed level whose extraction was refused (shorts) has no SPEF; its
# views then take estimates, and its routing check fails
if {[file exists $results/final.spef]} {
  read_spef $results/final.spef
} else {
  puts "figure $level views from estimated parasitics: no extracted parasitics"
  estimate_parasitics -placement
}

write_abstract_lef -bloat_occupied_layers $results/$level.lef

# The abstract covers all of M5, the clock pin too. The top's tree drops onto
# the pin from M6, so the cover opens over the frame that the partition's
# own wires keep clear around the pin.
set block [ord::get_db_block]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
lassign $clock_pin_frame frame_x frame_y
set hole [list [expr {[ord::dbu_to_microns [$pin_box xMin]] - $frame_x}] [expr {[ord::dbu_to_microns [$pin_box yMin]] - $frame_y}] \
               [expr {[ord::dbu_to_microns [$pin_box xMax]] + $frame_x}] [expr {[ord::dbu_to_microns [$pin_box yMax]] + $frame_y}]]
# The cover also reaches past the outline wherever any M5 shape does, such
# as the ends of the supply straps and their vias, 23 nm. Along the edges
# that carry M5 pins that band blocked the top's way into every pin: in the
# scratch run r09a the top's router left 260 shorts there, one a pin. The
# cover therefore ends at the outline, and the shapes that do reach past it
# are covered one by one.
set die [$block getDieArea]
set die_box [list 0.0 0.0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set m5 [[ord::get_db_tech] findLayer M5]
set overhangs {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[$via getBottomLayer] ne $m5 && [$via getTopLayer] ne $m5} {
          continue
        }
      } elseif {[$sbox getTechLayer] ne $m5} {
        continue
      }
      set box [list [ord::dbu_to_microns [$sbox xMin]] [ord::dbu_to_microns [$sbox yMin]] \
                    [ord::dbu_to_microns [$sbox xMax]] [ord::dbu_to_microns [$sbox yMax]]]
      lassign $box x0 y0 x1 y1
      lassign $die_box dx0 dy0 dx1 dy1
      foreach {a b c d} [list $x0 $y0 $x1 $dy0  $x0 $dy1 $x1 $y1  $x0 $y0 $dx0 $y1  $dx1 $y0 $x1 $y1] {
        if {$a < $c && $b < $d} {
          lappend overhangs [list $a $b $c $d]
        }
      }
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
    set bbox [$wire getBBox]
    if {$bbox ne "NULL" && ([$bbox xMin] < 0 || [$bbox yMin] < 0 || [$bbox xMax] > [$die xMax] || [$bbox yMax] > [$die yMax])} {
      error "views: the wires of [$net getName] reach past the outline of $level"
    }
  }
}
set overhangs [lsort -unique $overhangs]
puts "figure $level abstract: M5 cover ends at the outline, [llength $overhangs] shapes past it covered one by one"

set channel [open $results/$level.lef]
set lines [split [read $channel] "\n"]
close $channel
set out {}
set in_obs 0
set layer ""
set opened 0
set overhangs_written 0
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $words eq "END"} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
  } elseif {$in_obs && $layer eq "M5" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $words -> x0 y0 x1 y1]} {
    lassign $die_box dx0 dy0 dx1 dy1
    set x0 [expr {max($x0, $dx0)}]
    set y0 [expr {max($y0, $dy0)}]
    set x1 [expr {min($x1, $dx1)}]
    set y1 [expr {min($y1, $dy1)}]
    if {!$overhangs_written} {
      foreach box $overhangs {
        lappend out [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
      }
      set overhangs_written 1
    }
    lassign $hole hx0 hy0 hx1 hy1
    if {$x0 < $hx0 && $hx1 < $x1 && $y0 < $hy0 && $hy1 < $y1} {
      foreach {a b c d} [list $x0 $y0 $x1 $hy0  $x0 $hy1 $x1 $y1  $x0 $hy0 $hx0 $hy1  $hx1 $hy0 $x1 $hy1] {
        lappend out [format "     RECT  %.3f %.3f %.3f %.3f ;" $a $b $c $d]
      }
      incr opened
      continue
    }
    lappend out [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
    continue
  }
  lappend out $line
}
if {$opened != 1} {
  error "views: the M5 cover of $level was opened $opened times over the clock pin, not once"
}
set channel [open $results/$level.lef w]
puts -nonewline $channel [join $out "\n"]
close $channel
write_timing_model -library_name ${level}_$::env(CORNER) $results/${level}_$::env(CORNER).lib

# The registers' number and their mean clock arrival at this corner behind
# an ideal edge at the clock pin, which the top counts into the unit's mean
# clock arrival (proc unit_reference_shift in the top's settings)
set registers [llength [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins]]
# and the clock's lead from the pin to the cells that it drives (the
# root buffer), where the flat clock check reads a partition's tap; the
# top's tap ECO adds it to the arrival at the pin
set lead 0.0
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"] {
  set lead [expr {max($lead, [get_property $pin arrival_max_rise])}]
}
set channel [open $results/${level}_$::env(CORNER)_clock.tcl w]
puts $channel "set view_clock(registers) $registers"
puts $channel [format "set view_clock(mean) %.1f" [mean_clock_arrival clk]]
puts $channel [format "set view_clock(lead) %.1f" $lead]
close $channel
puts [format "figure %s views at %s: %d registers, mean clock arrival %.1f ps behind the pin, lead to the root %.1f ps" \
  $level $::env(CORNER) $registers [mean_clock_arrival clk] $lead]
