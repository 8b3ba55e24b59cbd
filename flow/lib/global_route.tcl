# Global route of a placed level, with its congestion map
source [file join [file dirname [info script]] load.tcl]

read_db $results/placed.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set_routing_layers -signal $signal_layers
if {![info exists routing_adjustments]} {
  set routing_adjustments [list $signal_layers 0.25]
}
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow: tracks missing on the gcell edges of a congestion map
proc overflow_figures {file} {
  set edges 0
  set overflow 0
  set report [open $file]
  foreach line [split [read $report] "\n"] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      incr edges
      incr overflow $tracks
    }
  }
  close $report
  format "overflow %d tracks on %d gcell edges" $overflow $edges
}

# The clock and the scan-in tie each reach every register; the clock tree
# and the chains replace both, so they are left out here.
file delete $results/congestion.rpt $results/congestion_first.rpt
global_route -skip_large_fanout_nets 1000 -allow_congestion \
  -congestion_report_file $results/congestion.rpt
file rename $results/congestion.rpt $results/congestion_first.rpt

# Timing repair on the routes
# Detours round the congestion and the layers given to long wires make
# the routed timing worse than the placement estimate, so paths are sized
# and buffered again on the routes' parasitics, and the nets that these
# change are routed again.
estimate_parasitics -global_routing
puts [format "figure %s first global route %s, wns %.1f ps tns %.1f ps" $level \
  [overflow_figures $results/congestion_first.rpt] [sta::worst_slack -max] [sta::total_negative_slack -max]]
# The repair's own estimate gives up early on a block whose worst path is
# far out, and leaves ends that sizing alone would close.
source $::env(LAYOUT_HOOKS)
repair_beyond_estimate
global_route -start_incremental
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/congestion.rpt \
  -guide_file $results/route.guide

estimate_parasitics -global_routing
puts [format "figure %s global route %s, wns %.1f ps tns %.1f ps, %s" \
  $level [overflow_figures $results/congestion.rpt] [sta::worst_slack -max] [sta::total_negative_slack -max] [area_figures]]
report_checks -path_delay max -group_path_count 5 -format end > $results/grt_timing.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $results/grt_timing.rpt
write_db $results/global_route.odb
