# Setup and hold of the unit flat across its levels, at one corner and mode
set check flat_timing
source [file join [file dirname [info script]] flat_design.tcl]

# Level of a path's start or end, or port
proc end_level {pin} {
  expr {[get_property $pin is_port] ? "port" : [level_of [get_full_name $pin]]}
}

# Every register is clocked
lassign [clock_arrivals] arrivals unclocked
report_item [expr {![llength $unclocked]}] clocked/$mode/$corner \
  [format "%d of %d register and SRAM clock pins have no clock arrival%s" [llength $unclocked] \
    [expr {[dict size $arrivals] + [llength $unclocked]}] \
    [expr {[llength $unclocked] ? ", such as [join [lrange $unclocked 0 2] {, }]" : ""}]]

# Setup is judged at SS and hold at SS and FF (the specification, section Timing)
set kinds [expr {$corner eq "SS" ? {setup max hold min} : {hold min}}]
set report $results/flat_timing_${mode}_$corner.rpt
file delete $report
foreach {kind side} $kinds {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  if {![string is double -strict $worst] || abs($worst) >= 1e6 || ![string is double -strict $total]} {
    report_item 0 $kind/$mode/$corner "no $kind path was timed (worst slack $worst)"
    continue
  }
  puts [format "figure flat_timing %s %s %s wns %.1f ps tns %.1f ps, %d failing endpoints" \
    $mode $corner $kind [expr {min($worst, 0.0)}] $total $failing]

  # Failing endpoints by the levels that launch and capture them
  set crossings {}
  set ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    set key "[end_level [get_property $end startpoint]] to [end_level [get_property $end endpoint]]"
    set slack [get_property $end slack]
    if {![dict exists $crossings $key]} {
      dict set crossings $key [list 0 $slack]
    }
    lassign [dict get $crossings $key] count least
    dict set crossings $key [list [incr count] [expr {min($least, $slack)}]]
  }
  foreach {key figures} [lsort -stride 2 -index {1 1} -real $crossings] {
    lassign $figures count least
    puts [format "  %-26s %6d failing, worst %.1f ps" $key $count $least]
  }
  if {[llength $ends] < $failing} {
    puts "  (the worst [llength $ends] of $failing failing endpoints)"
  }

  # Worst paths: endpoints here, the paths in full in the report
  report_checks -path_delay $side -group_path_count 10 -format end
  report_checks -path_delay $side -group_path_count 20 -fields {slew capacitance fanout} -digits 1 >> $report

  report_item [expr {$worst >= 0}] $kind/$mode/$corner \
    [format "worst slack %.1f ps, tns %.1f ps, %d failing endpoints" $worst $total $failing]
}
puts "worst paths in $report"

finish
