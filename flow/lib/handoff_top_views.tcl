# Abstract and timing of the top at one corner, for hand-off. They are
# written as views.tcl writes a partition's, except that the top's clock pin
# lies on the die edge like every other pin, so its cover needs no opening.
source [file join [file dirname [info script]] handoff_load.tcl]

read_db $::env(DATABASE)

# write_timing_model would add the ports' driving cell to every arc, so
# the views are written without it
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set results $::env(RESULTS_DIR)
write_abstract_lef -bloat_occupied_layers $results/$level.lef

# Outline
set block [ord::get_db_block]
set die [$block getDieArea]
set die_box [list 0.0 0.0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
lassign $die_box dx0 dy0 dx1 dy1

# The cover of each layer ends at the outline, and the shapes that reach
# past it (the ends of the supply straps and their vias) are covered one by
# one. A cover across the outline would block the way into the pins on the
# south edge, as the partitions' covers did in the scratch run r09a.
set overhangs [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      set x0 [ord::dbu_to_microns [$sbox xMin]]
      set y0 [ord::dbu_to_microns [$sbox yMin]]
      set x1 [ord::dbu_to_microns [$sbox xMax]]
      set y1 [ord::dbu_to_microns [$sbox yMax]]
      foreach {a b c d} [list $x0 $y0 $x1 $dy0  $x0 $dy1 $x1 $y1  $x0 $y0 $dx0 $y1  $dx1 $y0 $x1 $y1] {
        if {$a < $c && $b < $d} {
          foreach layer $layers {
            dict lappend overhangs $layer [list $a $b $c $d]
          }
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

set channel [open $results/$level.lef]
set lines [split [read $channel] "\n"]
close $channel
set out {}
set in_obs 0
set layer ""
set covered {}
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $words eq "END"} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
  } elseif {$in_obs && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $words -> x0 y0 x1 y1]} {
    if {$layer ni $covered && [dict exists $overhangs $layer]} {
      foreach box [lsort -unique [dict get $overhangs $layer]] {
        lappend out [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
      }
    }
    lappend covered $layer
    set x0 [expr {max($x0, $dx0)}]
    set y0 [expr {max($y0, $dy0)}]
    set x1 [expr {min($x1, $dx1)}]
    set y1 [expr {min($y1, $dy1)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend out [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
    }
    continue
  }
  lappend out $line
}
set shapes 0
foreach layer [dict keys $overhangs] {
  if {$layer ni $covered} {
    error "views: $level has shapes past its outline on $layer, which its abstract does not cover"
  }
  incr shapes [llength [lsort -unique [dict get $overhangs $layer]]]
}
puts "figure $level abstract: cover ends at the outline, $shapes shapes past it covered one by one"
set channel [open $results/$level.lef w]
puts -nonewline $channel [join $out "\n"]
close $channel

write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib
