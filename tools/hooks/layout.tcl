# Procedures of the layout program's own that the flow calls by a neutral name

# Route and estimate the given nets on a layer range only, such as M6-M7
proc route_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Drop the layer range given to the nets, so that they route on any signal layer
proc free_net_layers {nets} {
  set_net_routing -reset $nets
}

# Setup repair by sizing and buffering only, leaving placed cells where they are
proc repair_setup_in_place {args} {
  repair_timing -setup -skip_cell_moves {*}$args
}

# Clock tree whose skew is bounded, so the builder spends no skew on timing
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Let the timing repair keep working on ends that its own estimate calls out of reach
proc repair_beyond_estimate {} {
  set_opt_config -close_reachable 1 -area_per_period 20
}

# Estimates that foretell extraction by the given rules
proc estimate_by_extraction_rules {rules} {
  set_extraction_rules_file $rules
  set_estimate_model forecast
}

# Clock tree as above, which may also copy clock gates next to their registers
proc build_clock_tree_copying_gates {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew -clone_clock_gates
}

# Slew and load repair that also buffers the nets of ports under case
# analysis, such as scan_en in mode func
proc repair_design_with_case_ports {args} {
  repair_design -case_ports {*}$args
}

# Repair of setup, hold, slew and load on the routed layout: each round
# extracts with the given rules, repairs, routes what changed and extracts
# again, and a round that makes things worse is undone. A setup margin
# (ps) other than 0 asks for that much setup slack.
proc repair_routed_layout {rules hold_margin route_args {setup_margin 0}} {
  set margin_args [expr {$setup_margin != 0 ? [list -setup_margin $setup_margin] : {}}]
  repair_routed_timing -hold_margin $hold_margin {*}$margin_args -extract_args [list -ext_model_file $rules] \
    -route_args $route_args
}

# The same in three passes, for a level whose hold cells are for hold
# alone: setup, slew and load first, with no hold repair; then hold, with
# the commands in hold_on and hold_off around it, and setup repair in that
# pass by sizing alone and no slew or load repair; then setup, slew and
# load once more, for the nets that the hold cells loaded (run r23: six
# pins of the top over the slew limit at sign-off). Setup is repaired to
# setup_margin in every pass, and slew to slew_margin (percent) inside the
# limits.
proc repair_routed_layout_hold_apart {rules hold_margin route_args hold_on hold_off {setup_margin 0} {slew_margin 0}} {
  set design_args [list -slew_margin $slew_margin]
  repair_routed_timing -skip_hold -setup_margin $setup_margin -design_args $design_args \
    -extract_args [list -ext_model_file $rules] -route_args $route_args
  uplevel #0 $hold_on
  repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin -skip_design \
    -repair_args {-skip_buffering} -extract_args [list -ext_model_file $rules] -route_args $route_args
  uplevel #0 $hold_off
  repair_routed_timing -skip_hold -setup_margin $setup_margin -design_args $design_args \
    -extract_args [list -ext_model_file $rules] -route_args $route_args
}

# Repair that buffers for the limits alone: no buffers that sharpen edges
# against crosstalk from neighbours, over and into blocks too. The setting
# is kept in the database, so later stages keep it.
proc buffer_for_limits_only {} {
  set_signoff_parts -noise_cures 0
}
