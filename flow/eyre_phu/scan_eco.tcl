# eyre_phu scan ECO on the routed top, sourced by the tap ECO stage before
# its outputs: the paths of mode shift that start at scan_en or end at a
# scan output, which the route stage's repair never sees, since it times
# mode func, where scan_en is held at 0 and the scan outputs with it.
#
# Three passes in mode shift, each on its own endpoints:
#  1. hold of every path into the die's scan outputs, from scan_en through
#     the top's chain-end gates and through the partitions' own gates
#     (their views' scan_en to scan_out arcs), to scan_hold_margin;
#  2. hold at each partition's scan_en pin, to the partition's own budget
#     for that pin;
#  3. setup of the top's part of each partition scan output, from the
#     partition's pin to the die's scan output, to the partition's budget.
# A partition's budgets count from its reference register, whose early
# clock lies behind its clock pin by its views' mean arrival less the
# derate: the pin's check is given the value that the budget asks, where
# that is stricter than the view's own. The func constraints are read
# again at the end.

# Margins. Flat timing counts the die's ports from the unit's mean clock
# arrival over every level's registers, whose early and late clocks lie
# further apart at FF than those of the top's own reference: on run r34
# the path from scan_en to scan_out[48] held hold by -0.7 ps in the flow
# and by -7.2 ps flat. The die's scan outputs are therefore held to 20 ps
# in the flow. A partition's budget is held to 3 ps.
set scan_hold_margin 20
set scan_budget_margin 3
# The constraints' clock uncertainty (clock and variation constraints)
set scan_setup_uncertainty 21.0
set scan_hold_uncertainty 8.0
set eco_route_args [list \
  -output_drc $results/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] end]]

set scan_sdc [string map {.func.sdc .shift.sdc} $::env(SDC_FILE)]
if {$scan_sdc eq $::env(SDC_FILE) || ![file isfile $scan_sdc]} {
  error "scan ECO: no constraints of mode shift beside $::env(SDC_FILE)"
}

# The partitions' budgets and their views' mean clock arrival come from
# the budget ECO (level_budgets, level_budget, budget_view_mean), which
# runs first
proc scan_budget {partition port kind} {
  level_budget [level_budgets constraints/$partition.shift.sdc 5000] $port $kind
}

# Endpoints of a pass: hold (or setup) checks to any other pin are cut,
# and the cut is taken back after the pass
proc scan_only_endpoints {kind keep} {
  global scan_partitions scan_cuts
  # The partitions' views count as registers, so their pins come here too
  set others {}
  foreach pin [all_registers -data_pins] {
    if {[get_full_name $pin] ni $keep} {
      lappend others $pin
    }
  }
  foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "CLK"} {
        lappend others $pin
      }
    }
  }
  foreach {instance partition} $scan_partitions {
    foreach pin [get_pins $instance/* -filter "direction == input"] {
      set name [get_full_name $pin]
      if {$name ni $keep && $name ne "$instance/clk"} {
        lappend others $pin
      }
    }
  }
  foreach port [all_outputs] {
    if {[get_full_name $port] ni $keep} {
      lappend others $port
    }
  }
  set_false_path -$kind -to $others
  lappend scan_cuts $kind $others
}
proc scan_restore {} {
  global scan_cuts
  foreach {kind others} $scan_cuts {
    unset_path_exceptions -$kind -to $others
  }
  set scan_cuts {}
}

# Late arrival of the rising clock at a pin, at one corner
proc scan_clock_late {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "scan ECO: no rising clock edge at $pin"
  }
  return $late
}

set scan_results [list]
# A side that a pass cuts has no timed end, whose slack the timer gives as
# a huge number: it is written as none
proc scan_slack_text {slack} {
  expr {abs($slack) > 1e30 ? "none" : [format "%.1f ps" $slack]}
}
proc scan_pass_report {name} {
  global level
  puts [format "figure %s scan ECO %s: wns %s, hold wns %s, %s" $level $name \
    [scan_slack_text [sta::worst_slack -max]] [scan_slack_text [sta::worst_slack -min]] [area_figures]]
}

set block [ord::get_db_block]
set scan_partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend scan_partitions [$inst getName] [[$inst getMaster] getName]
  }
}
set scan_cuts {}

proc scan_mode {} {
  global scan_sdc scan_partitions
  unset_case_analysis [get_ports scan_en]
  foreach {instance partition} $scan_partitions {
    unset_case_analysis [get_pins $instance/scan_out*]
  }
  read_sdc $scan_sdc
  set_propagated_clock [all_clocks]
}

remove_fillers
hold_cells_on

# 1. Hold into the die's scan outputs
scan_mode
scan_only_endpoints hold [lmap port [get_ports scan_out*] {get_full_name $port}]
scan_only_endpoints setup {}
repair_routed_hold $platform/rcx_patterns.rules $scan_hold_margin $eco_route_args
scan_pass_report "hold at the die's scan outputs to $scan_hold_margin ps"
scan_restore

# 2. Hold at the partitions' scan_en pins, to their budgets
scan_mode
set keep {}
foreach {instance partition} $scan_partitions {
  lappend keep $instance/scan_en
}
scan_only_endpoints hold $keep
scan_only_endpoints setup {}
foreach {instance partition} $scan_partitions {
  set budget [scan_budget $partition scan_en input_min]
  foreach corner {slow fast} {
    set pin [get_pins $instance/scan_en]
    set end [lindex [find_timing_paths -through $pin -path_delay min -scene $corner] 0]
    set view [expr {[$end margin] * 1e12}]
    set asked [expr {0.95 * [dict get $budget_view_mean $partition $corner] + $budget - $scan_hold_uncertainty}]
    puts [format "figure %s scan ECO %s/scan_en at %s: view's hold %.1f ps, budget %.0f ps asks %.1f ps" \
      $level $instance $corner $view $budget $asked]
    if {$asked > $view} {
      set_assigned_check -hold -scene $corner -from [get_pins $instance/clk] -to $pin $asked
    }
  }
}
# The scan enable tree is held as built; the last net to each partition's
# pin is let go for this repair, so that it may take hold cells
set scan_leaf_nets [lsort -unique [lmap {instance partition} $scan_partitions {get_full_name [get_nets -of_objects [get_pins $instance/scan_en]]}]]
unset_dont_touch [get_nets $scan_leaf_nets]
repair_routed_hold $platform/rcx_patterns.rules $scan_budget_margin $eco_route_args
set_dont_touch [get_nets $scan_leaf_nets]
scan_pass_report "hold at the partitions' scan_en pins to their budgets"
scan_restore

# 3. Setup of the top's part of the partitions' scan outputs: a path delay
# from each pin, whose output delay and clock count as for the die's port
hold_cells_off
scan_mode
scan_only_endpoints hold {}
# A path delay from an inner pin counts from 0 at the pin, where the die
# port's check counts from its reference's clock: that clock's latency
# joins the budget
set port_check [lindex [find_timing_paths -to [get_ports scan_out*] -path_delay max -scene slow] 0]
set port_latency [expr {[$port_check target_clk_delay] * 1e12}]
set scan_paths {}
foreach {instance partition} $scan_partitions {
  set budget [scan_budget $partition scan_out0 output_max]
  set start [expr {[scan_clock_late [get_pins $instance/clk] slow] + 0.95 * [dict get $budget_view_mean $partition slow]}]
  foreach pin [get_pins $instance/scan_out*] {
    set_max_delay [expr {$budget + $scan_setup_uncertainty - $start + $port_latency}] -from $pin
    lappend scan_paths $pin
  }
  puts [format "figure %s scan ECO %s scan outputs: budget %.0f ps from its reference at %.1f ps, the die's at %.1f ps" \
    $level $instance $budget $start $port_latency]
}
repair_routed_setup $platform/rcx_patterns.rules $scan_budget_margin $eco_route_args
scan_pass_report "setup of the partitions' scan outputs to their budgets"
unset_path_exceptions -setup -from $scan_paths
scan_restore
# The checks given the budgets' values are taken back, so that the stage's
# report times the views' own checks
sta::remove_delay_slew_annotations

filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement
