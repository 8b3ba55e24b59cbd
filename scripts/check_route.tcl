# Routing of a level: every signal net routed, the router's DRC report empty, and the routed
# slack at the slow corner as the flow reported it, with extracted wires
#
#   LEVEL=phu_endpoint DIR=build/phu_endpoint openroad -no_init -exit -threads 1 scripts/check_route.tcl
#
# DIR holds final.def, final.spef, route_drc.rpt and route.log; BLOCK_LEFS lists the partitions'
# abstracts for the top. Exit status 1 on any FAIL or on anything that can't be read, which
# stops the check before its verdict line.

set level $::env(LEVEL)
set dir $::env(DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

source [file join [file dirname [info script]] check_items.tcl]

proc read_text {path} {
  if {![file readable $path]} {
    report_item inputs/$::level 1 missing "at most" 0 "$path is missing"
    exit 1
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Kit and abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x64.lef
if {[info exists ::env(BLOCK_LEFS)] && $level eq "eyre_phu"} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
if {![file readable $dir/final.def]} {
  report_item inputs/$level 1 missing "at most" 0 "$dir/final.def is missing"
  exit 1
}
read_def $dir/final.def

# A port on the pin of a partition that it meets, which needs no wire
proc abutting {net} {
  if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    return 0
  }
  set port [[lindex [$net getBTerms] 0] getBBox]
  set pin [[lindex [$net getITerms] 0] getBBox]
  expr {[$port xMin] <= [$pin xMax] && [$pin xMin] <= [$port xMax] && [$port yMin] <= [$pin yMax] && [$pin yMin] <= [$port yMax]}
}

# Unrouted signal nets: two or more pins and no wire
set block [ord::get_db_block]
set unrouted {}
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL" && ![abutting $net]} {
    lappend unrouted [$net getName]
  }
}
report_item unrouted/$level [llength $unrouted] nets "at most" 0 \
  "[llength $unrouted] of $nets signal nets without wires[expr {[llength $unrouted] ? ", first [lrange $unrouted 0 4]" : ""}]"

# The router's DRC report lists one violation a block of lines
set violations 0
foreach line [split [read_text $dir/route_drc.rpt] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
report_item route_drc/$level $violations violations "at most" 0 "$violations violations in $dir/route_drc.rpt"

report_item parasitics/$level [expr {![file exists $dir/final.spef]}] missing "at most" 0 \
  [expr {[file exists $dir/final.spef] ? "extracted to $dir/final.spef" : "no extracted parasitics in $dir"}]

# Slack on extracted wires, from the route stage's last figure
set routed ""
foreach line [split [read_text $dir/route.log] "\n"] {
  if {[string match "figure $level routed wns *" $line]} {
    set routed $line
  }
}
if {![regexp {routed wns (\S+) ps tns (\S+) ps, hold wns (\S+) ps tns (\S+) ps} $routed -> wns tns hold_wns hold_tns]} {
  report_item inputs/$level 1 missing "at most" 0 "no routed slack in $dir/route.log"
  exit 1
}
report_item setup/$level $wns ps "at least" 0 "routed wns $wns ps, tns $tns ps at the slow corner"
report_item hold/$level $hold_wns ps "at least" 0 "routed hold wns $hold_wns ps, tns $hold_tns ps at the slow corner"

report_verdict ROUTE
