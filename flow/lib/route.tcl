# Global and detailed route of one level behind its clock tree, then fill
set fast_corner 1
source [file join [file dirname [info script]] load.tcl]

read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
level_port_reference 0
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use SDFHx*_ASAP7_75t_L
unset_dont_use HB*xp67_ASAP7_75t_L
source $::env(LAYOUT_HOOKS)
buffer_for_limits_only

set clock_layers M4-[lindex [split $signal_layers -] end]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![info exists routing_adjustments]} {
  set routing_adjustments [list $signal_layers 0.25]
}
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The level's own routing settings, such as adjustments in regions
set hold_margin 5
set repair_at_global_route 1
if {[file exists $flow/$level/route.tcl]} {
  source $flow/$level/route.tcl
}

# Global route. Overflow is reported, and the detailed router gets the
# guides all the same: its violations, not the overflow, decide the check.
global_route -verbose -allow_congestion \
  -congestion_report_file $results/route_congestion.rpt \
  -guide_file $results/route.guide
estimate_parasitics -global_routing
puts [format "figure %s global route wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" \
  $level [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]

# Repair of setup on the global routes where it misses, unless the level's
# routing settings leave it out. Hold is left to the routed ECO: the global
# routes' estimate is far from extraction for hold. In run r14 it showed
# the slice missing hold on its global routes by 42.3 ps (tns -8,127 ps),
# yet the ECO on its extraction came within 2.7 ps with 335 cells, while
# the top's repair there, with hold at both corners, added 18,900 cells and
# took setup from -68.0 to -182.5 ps.
if {$repair_at_global_route && [sta::worst_slack -max] < 0} {
  global_route -start_incremental
  repair_timing -setup
  # Setup repair rebuffers nets after the clock stage's last slew repair
  # (run r11: 29 pins of the endpoint over the limit at sign-off, all on
  # its rebuffer cells), so slew and load are repaired once more
  source $::env(LAYOUT_HOOKS)
  unset_case_analysis [get_ports scan_en]
  repair_design_with_case_ports -slew_margin 10
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "figure %s repaired at global route wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps, %s" \
    $level [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] [area_figures]]
}

# The kit's technology LEF has no antenna rules, so this only reports
set antenna_nets [check_antennas -report_file $results/antenna.rpt]
puts "figure $level antenna violations on global routes $antenna_nets nets"

# The router's result depends on the thread count, so the count is pinned
set_thread_count 8
set route_start [clock seconds]
detailed_route \
  -output_drc $results/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] end] \
  -verbose 1
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
proc route_violations {} {
  global results
  set violations 0
  if {[file exists $results/route_drc.rpt]} {
    set report [open $results/route_drc.rpt]
    foreach line [split [read $report] "\n"] {
      if {[string match violation* $line]} {
        incr violations
      }
    }
    close $report
  }
  return $violations
}
puts [format "figure %s detailed route %d violations in %.1f minutes" $level [route_violations] $route_minutes]

# The routed layout before the ECO, then the ECO
write_db $results/detailed.odb
source $flow/lib/eco.tcl
puts [format "figure %s after the ECO %d router violations" $level [route_violations]]

set antenna_nets [check_antennas -report_file $results/antenna.rpt]
puts "figure $level antenna violations after routing $antenna_nets nets"

# Fill every row. Gaps beside cells of each Vt take a filler of that Vt.
# Decap cells would add metal beside the routed wires, so plain fillers only.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

# The extractor drops the router's patches, so the layout is written first
write_db $results/routed.odb
write_def $results/final.def

# Timing on extracted wires. The extractor refuses a layout with shorts; the
# figures then come from the global routes, no SPEF is written, and the
# routing check fails on the missing parasitics.
file delete -force $results/final.spef
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "figure $level extraction refused: [lindex [split $message \n] 0]"
  estimate_parasitics -global_routing
} else {
  write_spef $results/final.spef
  read_spef $results/final.spef
}
# The port budgets count from the register nearest the mean arrival, which
# the constraints pick when they are read: on the extracted clock it can
# be another than on the clock stage's estimate (run r09: one about 40 ps
# after the mean), so they are read again
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
level_port_reference 1
report_checks -path_delay max -group_path_count 5 -format end > $results/route_timing.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $results/route_timing.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $results/route_timing.rpt
report_clock_skew -digits 1
puts [format "figure %s routed wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" \
  $level [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
