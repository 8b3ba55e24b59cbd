# Timing ECO on the routed layout, sourced by the route stage once the
# router is done: repair on extracted parasitics at the slow and fast
# corners, routed again round by round. The top's tap ECO is a stage of
# its own after this one.

# The extraction that repair reads must see the rows as the router left
# them, and new cells need room, so the repair runs before the fill
source $::env(LAYOUT_HOOKS)
set eco_start [clock seconds]
set eco_route_args [list \
  -output_drc $results/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] end]]
# A level may ask for setup slack beyond 0 (setup_margin, ps). A level that
# keeps cells for hold repair alone repairs hold in a pass of its own, and
# may ask for slew inside the limits (slew_margin, percent)
foreach {name value} {setup_margin 0 slew_margin 0 eco_reference_on_extraction 0} {
  if {![info exists $name]} {
    set $name $value
  }
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read, and the routed report
# picks it on the extraction. A level may have the repair read them again
# on an extraction too (eco_reference_on_extraction), so that both time the
# ports from the same register.
if {$eco_reference_on_extraction} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
if {[llength [info procs hold_cells_on]]} {
  repair_routed_layout_hold_apart $platform/rcx_patterns.rules $hold_margin $eco_route_args \
    hold_cells_on hold_cells_off $setup_margin $slew_margin
} else {
  repair_routed_layout $platform/rcx_patterns.rules $hold_margin $eco_route_args $setup_margin
}
puts [format "figure %s routed ECO in %.1f minutes, wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps, %s" \
  $level [expr {([clock seconds] - $eco_start) / 60.0}] [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [area_figures]]
