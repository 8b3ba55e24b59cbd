# Procedures of the layout program's own that the top's ECO stage calls by a
# neutral name. They stand apart from layout.tcl so that the route stages of
# every level, which read that file, don't depend on them.

# Hold repair alone on the routed layout, on extracted parasitics: each
# round extracts with the given rules, repairs, routes what changed and
# extracts again, and a round that makes things worse is undone
proc repair_routed_hold {rules hold_margin route_args} {
  repair_routed_timing -hold_margin $hold_margin -skip_design \
    -extract_args [list -ext_model_file $rules] -route_args $route_args
}

# Setup repair alone on the routed layout, in the same rounds, to a setup
# margin (ps)
proc repair_routed_setup {rules setup_margin route_args} {
  repair_routed_timing -setup_margin $setup_margin -skip_hold -skip_design \
    -extract_args [list -ext_model_file $rules] -route_args $route_args
}

# Hold repair alone as above, which pads the ends that miss the margin to
# the margin and keeps nothing more in hand
proc repair_routed_hold_exactly {rules hold_margin route_args} {
  repair_routed_timing -hold_margin $hold_margin -skip_design -hold_args {-hold_beyond 0 -hold_missed_only} \
    -extract_args [list -ext_model_file $rules] -route_args $route_args
}
