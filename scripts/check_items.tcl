# Item and verdict lines of the own checks

# One line an item, such as
#   FAIL setup/phu_slice -9.2 ps (at least 0): routed wns -9.2 ps, tns -35.5 ps at the slow corner
# CI weighs a miss against signoff/pending by the figure, unit and bound of this line, so the
# verdict is taken from the figure as printed and from nothing else.
proc report_item {name figure unit bound limit text} {
  global failures
  if {![string is double -strict $figure] || ![string is double -strict $limit]} {
    error "item $name: figure '$figure' or limit '$limit' is no number"
  }
  switch -- $bound {
    "at least" {set passed [expr {$figure >= $limit}]}
    "at most"  {set passed [expr {$figure <= $limit}]}
    under      {set passed [expr {$figure < $limit}]}
    default    {error "item $name: no bound '$bound'"}
  }
  if {!$passed} {
    incr failures
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name $figure $unit ($bound $limit): $text"
}

# The last line. CI counts an output without it as a check that ended early.
proc report_verdict {check} {
  global failures
  puts [expr {$failures ? "$check FAIL $failures items" : "$check PASS"}]
  exit [expr {$failures ? 1 : 0}]
}
