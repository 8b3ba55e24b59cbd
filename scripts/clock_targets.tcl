# Tap arrivals, skew at the flops and insertion delay of the unit flat, at one corner
set check clock_targets
source [file join [file dirname [info script]] flat_design.tcl]

# Limits of the specification, section Clocking
set tap_limit 15.0
set skew_limit 120.0
set insertion_limit 650.0

# Taps: the partitions' clock pins and the root of the top's own tree, unless TAP_PINS names them.
# The tree builder names its buffers after the net that they serve, so several cells carry
# htree_tap_west in their name. The root is the one that none of the others drives, also through
# the buffers that the tree's wire repair puts between them under names of its own (run r14:
# wire32644 between two of the west tap's buffers).
if {[info exists ::env(TAP_PINS)]} {
  set tap_names $::env(TAP_PINS)
} else {
  set tap_names {u_slice0/clk u_slice1/clk u_slice2/clk u_slice3/clk u_endpoint/clk}
  set named [get_cells -quiet *htree_tap_west*]
  set roots {}
  foreach cell $named {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    for {set step 0} {$step < 4 && [llength $driver]} {incr step} {
      set instance [get_property $driver instance]
      if {[string match *htree_tap_west* [get_full_name $instance]] || \
          ![string match wire* [get_full_name $instance]]} {
        break
      }
      set through [get_pins -of_objects $instance -filter "direction == input"]
      if {[llength $through] != 1} {
        break
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $through] -filter "direction == output"]
    }
    if {![llength $driver] || ![string match *htree_tap_west* [get_full_name [get_property $driver instance]]]} {
      lappend roots [get_full_name $input]
    }
  }
  if {[llength $roots] == 1} {
    lappend tap_names [lindex $roots 0]
  } else {
    report_item 0 taps/$corner \
      "[llength $named] top cells are named *htree_tap_west*, and [llength $roots] of them are roots ([join $roots {, }]), where the top's own tree has one"
  }
}

# Arrivals are late arrivals of the rising edge, with the constraints' derates. A partition's clock
# pin belongs to the hierarchy and has no arrival of its own. Its tap arrival is the latest at the
# cells that the pin drives inside the partition, normally one root buffer.
set taps {}
foreach name $tap_names {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    report_item 0 taps/$corner "no pin $name"
    continue
  }
  set loads $pin
  if {[get_property $pin is_hierarchical]} {
    set loads [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input && is_hierarchical == 0"]
  }
  set times {}
  foreach load $loads {
    set arrival [get_property $load arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend times $arrival
    }
  }
  if {![llength $times] || [llength $times] < [llength $loads]} {
    report_item 0 taps/$corner "no clock arrival at [expr {[llength $loads] - [llength $times]}] of the [llength $loads] cells that $name drives"
    continue
  }
  dict set taps $name [tcl::mathfunc::max {*}$times]
  puts [format "figure clock_targets %s tap %s %.1f ps, %d cells driven" $corner $name [dict get $taps $name] [llength $loads]]
}
if {[dict size $taps] == [llength $tap_names] && [dict size $taps] > 1} {
  set sorted [lsort -stride 2 -index 1 -real $taps]
  set spread [expr {[lindex $sorted end] - [lindex $sorted 1]}]
  report_item [expr {$spread <= $tap_limit}] taps/$corner \
    [format "%d taps from %.1f ps (%s) to %.1f ps (%s), %.1f ps apart, within %.0f ps" [dict size $taps] \
      [lindex $sorted 1] [lindex $sorted 0] [lindex $sorted end] [lindex $sorted end-1] $spread $tap_limit]
} elseif {[dict size $taps] == [llength $tap_names]} {
  report_item 0 taps/$corner "only [dict size $taps] tap given: $tap_names"
}

# Every register and SRAM clock pin of every level
lassign [clock_arrivals] arrivals unclocked
report_item [expr {![llength $unclocked]}] clocked/$corner \
  [format "%d of %d register and SRAM clock pins have no clock arrival%s" [llength $unclocked] \
    [expr {[dict size $arrivals] + [llength $unclocked]}] \
    [expr {[llength $unclocked] ? ", such as [join [lrange $unclocked 0 2] {, }]" : ""}]]
if {![dict size $arrivals]} {
  finish
}

# Arrivals in each level
set by_level {}
dict for {pin arrival} $arrivals {
  dict lappend by_level [level_of $pin] $arrival
}
foreach level [lsort [dict keys $by_level]] {
  set times [dict get $by_level $level]
  puts [format "figure clock_targets %s arrivals %-10s %6d pins, %.1f to %.1f ps, mean %.1f ps" $corner $level \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# Skew and insertion across all levels
set sorted [lsort -stride 2 -index 1 -real $arrivals]
lassign [lrange $sorted 0 1] earliest_pin earliest
lassign [lrange $sorted end-1 end] latest_pin latest
set skew [expr {$latest - $earliest}]
report_item [expr {$skew <= $skew_limit}] skew/$corner \
  [format "%.1f ps from %s (%.1f ps) to %s (%.1f ps), within %.0f ps" $skew $earliest_pin $earliest \
    $latest_pin $latest $skew_limit]
report_item [expr {$latest <= $insertion_limit}] insertion/$corner \
  [format "%.1f ps at %s, within %.0f ps" $latest $latest_pin $insertion_limit]

finish
