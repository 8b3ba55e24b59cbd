# Global route of a placed level, with its congestion map
source [file join [file dirname [info script]] load.tcl]

read_db $results/placed.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# The clock and the scan-in tie each reach every register; the clock tree
# and the chains replace both, so they are left out here.
global_route -skip_large_fanout_nets 1000 -allow_congestion -verbose \
  -congestion_report_file $results/congestion.rpt \
  -guide_file $results/route.guide

# Overflow: tracks missing on the gcell edges of the congestion map
set edges 0
set overflow 0
set report [open $results/congestion.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {congestion:(\d+)} $line -> tracks]} {
    incr edges
    incr overflow $tracks
  }
}
close $report

estimate_parasitics -global_routing
puts [format "figure %s global route overflow %d tracks on %d gcell edges, wns %.1f ps tns %.1f ps" \
  $level $overflow $edges [sta::worst_slack -max] [sta::total_negative_slack -max]]
write_db $results/global_route.odb
