# Slew at every pin of the clock tree of the unit flat against the constraints' clock-path limit
set check clock_slew
source [file join [file dirname [info script]] flat_design.tcl]

# The limit as the timer holds it once the constraints are read: the lowest
# set_max_transition on the clock's paths, rise or fall
set clock [get_full_name [lindex [all_clocks] 0]]
set written $results/clock_slew_${mode}_$corner.sdc
write_sdc $written
set file [open $written]
set limit ""
foreach line [split [read $file] "\n"] {
  if {![string match set_max_transition* $line]} {
    continue
  }
  if {![regexp {^set_max_transition\s+(.*?)\s*\[get_clocks \{?([^\]\}]+)\}?\]$} $line -> options clocks]} {
    continue
  }
  set words [lsearch -all -inline -not -glob $options -*]
  if {[llength $words] != 1 || ![string is double -strict [lindex $words 0]]} {
    give_up "unread line of the written constraints: $line"
  }
  if {"-data_path" in $options && "-clock_path" ni $options} {
    continue
  }
  if {$clock in $clocks && ($limit eq "" || [lindex $words 0] < $limit)} {
    set limit [lindex $words 0]
  }
}
close $file
if {$limit eq ""} {
  give_up "$constraints sets no set_max_transition -clock_path on $clock"
}

# Pins of the tree, walked net by net from the clock's sources, across the partitions' pins and
# through buffers, inverters and clock gates, up to the register and SRAM clock pins
set sources [get_property [get_clocks $clock] sources]
set tree_pins $sources
set nets [get_nets -of_objects $sources]
set seen {}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set direction [get_property $pin direction]
      if {[get_property $pin is_hierarchical]} {
        lappend next [expr {$direction eq "input" ? [get_nets $name] : [get_nets -of_objects $pin]}]
        continue
      }
      if {$direction ne "input"} {
        continue
      }
      lappend tree_pins $pin
      set cell [get_property $pin instance]
      if {![get_property $cell is_clock_gate] && ([get_property $pin is_register_clock] || \
          [get_property $cell is_sequential] || [get_property $cell is_macro])} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend tree_pins $output
        lappend next [get_nets -of_objects $output]
      }
    }
  }
  set nets $next
}
set unreached {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $seen [get_full_name $pin]]} {
    lappend unreached [get_full_name $pin]
  }
}
report_item [expr {![llength $unreached]}] reached/$mode/$corner \
  [format "%d register and SRAM clock pins lie off the walked tree%s" [llength $unreached] \
    [expr {[llength $unreached] ? ", such as [join [lrange $unreached 0 2] {, }]" : ""}]]

set over {}
set worst {}
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    give_up "no slew at [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  set level [level_of $name]
  if {![dict exists $worst $level] || $slew > [lindex [dict get $worst $level] 1]} {
    dict set worst $level [list $name $slew]
  }
  if {$slew > $limit} {
    lappend over [list $name $slew]
  }
}
foreach level [lsort [dict keys $worst]] {
  lassign [dict get $worst $level] name slew
  puts [format "figure clock_slew %s %s %-10s worst %.1f ps at %s" $mode $corner $level $slew $name]
}
foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
  lassign $item name slew
  puts [format "  %.1f ps at %s" $slew $name]
}
report_item [expr {![llength $over]}] $mode/$corner \
  [format "%d of %d clock tree pins over the %.1f ps limit on %s" [llength $over] [llength $tree_pins] $limit $clock]

finish
