# eyre_phu budget ECO on the routed top, sourced by the tap ECO stage after
# the grid ECO and before the scan ECO, in mode func.
#
# The route stage's repair times each partition by its views, whose checks
# and arcs are the partition's own: it meets flat timing, but it doesn't
# hold the top's part of a crossing to the share that the partitions'
# budgets leave it. On the crossings below it left that part over the
# budget in flat timing (make crossing-budgets on run r37) where run r33's
# layout kept it within, and this pass mends them:
#  - setup at SS at the endpoint's commit credit inputs from slices 0 and
#    2 and its record inputs from slice 2: the pins get the setup checks
#    that the budgets ask, and the routed repair meets them;
#  - hold at SS of slice 1's record and commit credit outputs and of the
#    endpoint's record inputs from slice 1, which share their nets, and
#    hold at FF of the endpoint's commit outputs to slice 2: a pad ahead of
#    each receiver whose figure misses the budget (Hold pads, below);
#  - the endpoint's own share of its shader inputs, which grows with the
#    edge that the top gives it (Edges, below), and the die's inputs into
#    them, which the views read as faster than flat timing does.
# The partition budget document, section Measured budgets, gives the
# budgets; the partitions' constraints hold them.
#
# A budget counts from the partition's reference register, whose clock
# lies behind the partition's clock pin by its views' mean arrival,
# derated: 1.05 times that for the late edge, 0.95 times for the early.
#  - An input's setup: the latest arrival at the pin may come the budget's
#    -max after the reference's late clock. The pin's setup check is given
#    that value where it is stricter than the view's own.
#  - An output's hold: the outside must hold the output at least the
#    budget's -min past the reference's late clock, so the earliest time at
#    which the receiver needs the pin to change (its arrival less the hold
#    slack of the paths through it) may lie at most that far behind it.
# Compared pin by pin with flat timing on run r37, these figures read
# setup at inputs 6 to 34 ps worse and hold at outputs 0 to 16 ps worse
# than flat timing does at the pins above, so the pass over-repairs rather
# than under-repairs them.
#  - An input's hold: the earliest arrival at the pin may come no sooner
#    than the budget's -min after the reference's early clock. With the
#    credit for the clock path common to both registers, as the view's
#    check takes it, this reads 2 to 17 ps better than flat timing at the
#    endpoint's inputs (run r37); without it, from 2.6 ps better to 6.5 ps
#    worse, and the pass reads it so.

set budget_margin 3
# The constraints' clock uncertainty (clock and variation constraints)
set budget_setup_uncertainty 21.0
set budget_hold_uncertainty 8.0
set budget_late_derate 1.05
set budget_early_derate 0.95

# Crossings of this pass: instance, its pins, side, kind and corner
set budget_crossings {
  u_endpoint {cmt0_slice_credit cmt2_slice_credit rec2_slice_valid rec2_slice_data*} input setup slow
  u_slice1   {rec_valid rec_data* cmt_credit} output hold slow
  u_endpoint {rec1_slice_valid rec1_slice_data*} input hold slow
  u_endpoint {cmt2_slice_valid cmt2_slice_data*} output hold fast
}

source [file join [file dirname $::env(LAYOUT_HOOKS)] eco.tcl]

set budget_route_args [list \
  -output_drc $results/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] end]]

# Port budgets of a partition's constraints: {pattern kind ps}, where kind
# is the delay's -min or -max of an input or output delay. The file is
# sourced in an interpreter of its own, in which get_ports returns its
# patterns and every other tool command does nothing.
proc level_budgets {file period} {
  set reader [interp create]
  $reader eval {
    set budgets {}
    rename source source_file
    proc unknown {args} { return "" }
    proc source {args} {}
    proc get_ports {args} { return [list ports [lindex $args end]] }
    proc record {side args} {
      global budgets
      set ports [lindex $args end]
      if {[lindex $ports 0] ne "ports"} {
        error "set_${side}_delay names no ports: $args"
      }
      set extremes {}
      set value ""
      foreach word [lrange $args 0 end-1] {
        if {$word in {-min -max}} {
          lappend extremes [string range $word 1 end]
        } elseif {[string is double -strict $word]} {
          set value $word
        }
      }
      if {$value eq ""} {
        error "set_${side}_delay on [lindex $ports 1] has no delay"
      }
      foreach extreme [expr {[llength $extremes] ? $extremes : {min max}}] {
        foreach pattern [lindex $ports 1] {
          lappend budgets [list $pattern ${side}_$extreme $value]
        }
      }
    }
    proc set_input_delay {args} { record input {*}$args }
    proc set_output_delay {args} { record output {*}$args }
  }
  $reader eval [list set period $period]
  $reader eval [list source_file $file]
  set budgets [$reader eval {set budgets}]
  interp delete $reader
  return $budgets
}
# The last budget of a kind that a port's pattern matches
proc level_budget {budgets port kind} {
  set found ""
  foreach entry $budgets {
    lassign $entry pattern entry_kind value
    if {$entry_kind eq $kind && [string match $pattern $port]} {
      set found $value
    }
  }
  if {$found eq ""} {
    error "budget ECO: no $kind budget for $port"
  }
  return $found
}

# Mean clock arrival behind the pin of each partition and corner, from its
# views
set budget_view_mean {}
foreach partition $partitions {
  foreach corner {slow fast} {
    source [file dirname $results]/$partition/${partition}_${corner}_clock.tcl
    dict set budget_view_mean $partition $corner $view_clock(mean)
  }
}

# Early and late arrival of the rising clock at a pin, at one corner
proc budget_clock_edges {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "budget ECO: no rising clock edge at $pin"
  }
  list $early $late
}

# Partition instances and their masters
set budget_partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set budget_partitions [$inst getName] [[$inst getMaster] getName]
  }
}

# What each pin of a crossing asks, as {pin figure budget receiver value
# edge}: figure and budget in ps after the partition's reference; the
# receiver, the pin whose check or pad repairs it; for setup, the check's
# value and how much stricter it is than the view's, where the view's is
# the looser; and the edge at the receiver, or both
proc budget_asks {instance patterns side kind corner} {
  global budget_partitions budget_view_mean budget_late_derate budget_early_derate
  global budget_setup_uncertainty budget_hold_uncertainty
  set partition [dict get $budget_partitions $instance]
  set budgets [level_budgets constraints/$partition.func.sdc 714]
  set mean [dict get $budget_view_mean $partition $corner]
  lassign [budget_clock_edges [get_pins $instance/clk] $corner] early late
  set period [expr {[get_property [get_clocks clk] period]}]
  set asks {}
  foreach pattern $patterns {
    foreach pin [get_pins $instance/$pattern] {
      set name [get_full_name $pin]
      set port [string range $name [string length $instance/] end]
      switch $side,$kind {
        input,setup {
          set budget [level_budget $budgets $port input_max]
          set end [lindex [find_timing_paths -to $pin -path_delay max -scene $corner] 0]
          if {$end eq ""} {
            error "budget ECO: no timed path to $name"
          }
          set figure [expr {[$end data_arrival_time] * 1e12 - $early - $budget_late_derate * $mean}]
          set value [expr {$period - $budget_setup_uncertainty - $budget_late_derate * $mean - $budget}]
          set view [expr {[$end margin] * 1e12}]
          lappend asks [list $name $figure $budget $name [expr {$value > $view ? [list $value [expr {$value - $view}]] : ""}] both]
        }
        input,hold {
          # The earliest arrival at the pin may come no sooner than the
          # budget's -min after the reference's early clock. The figure
          # takes no credit for the clock path that the launching and
          # capturing registers share, as the view's check does
          set budget [level_budget $budgets $port input_min]
          foreach edge {rise fall} {
            set end [lindex [find_timing_paths -${edge}_to $pin -path_delay min -scene $corner] 0]
            if {$end eq ""} {
              continue
            }
            set figure [expr {[$end data_arrival_time] * 1e12 - $late - $budget_early_derate * $mean}]
            lappend asks [list $name $figure $budget $name "" $edge]
          }
        }
        output,hold {
          set budget [level_budget $budgets $port output_min]
          set worst [lindex [find_timing_paths -through $pin -path_delay min -scene $corner] 0]
          if {$worst eq ""} {
            error "budget ECO: no timed path through $name"
          }
          # Each edge at the receiver has a check of its own in the view,
          # so each edge is read on its own paths
          set receiver [get_full_name [$worst pin]]
          foreach edge {rise fall} {
            set end [lindex [find_timing_paths -through $pin -${edge}_to [get_pins $receiver] -path_delay min -scene $corner] 0]
            if {$end eq ""} {
              continue
            }
            set arrival ""
            foreach point [$end points] {
              if {[get_full_name [$point pin]] eq $name} {
                set arrival [expr {[$point arrival] * 1e12}]
              }
            }
            if {$arrival eq ""} {
              error "budget ECO: the worst path through $name has no point there"
            }
            set needed [expr {$arrival - [$end slack] * 1e12}]
            set figure [expr {$early + $budget_late_derate * $mean + $budget_hold_uncertainty - $needed}]
            lappend asks [list $name $figure $budget $receiver "" $edge]
          }
        }
        default {
          error "budget ECO: no rule for the $kind of an $side"
        }
      }
    }
  }
  return $asks
}

# Worst figure of a crossing against its budget: {margin pin}
proc budget_worst {asks kind} {
  set worst ""
  foreach ask $asks {
    lassign $ask pin figure budget
    set margin [expr {$kind eq "setup" ? $budget - $figure : $figure - $budget}]
    if {$worst eq "" || $margin < [lindex $worst 0]} {
      set worst [list $margin $pin]
    }
  }
  return $worst
}

proc budget_report {when} {
  global budget_crossings level
  foreach {instance patterns side kind corner} $budget_crossings {
    lassign [budget_worst [budget_asks $instance $patterns $side $kind $corner] $kind] margin pin
    puts [format "figure %s budget ECO %s %s %s %s at %s: margin %.1f ps at %s" \
      $level $when $instance [join $patterns ,] $kind $corner $margin $pin]
  }
}

# The receiver's clock pin of a check: a partition's clk, or a register's
# clock pin
proc budget_check_clock {pin} {
  set cell [get_cells -of_objects [get_pins $pin]]
  if {[[ord::get_db_block] findInst [get_full_name $cell]] ne ""
      && [[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
    return [get_pins [get_full_name $cell]/clk]
  }
  set clocks [get_pins -of_objects $cell -filter "is_clock == 1"]
  if {[llength $clocks] != 1} {
    error "budget ECO: $pin has [llength $clocks] clock pins"
  }
  return $clocks
}

# Edges at the endpoint's shader inputs. The endpoint's constraints drive
# each of its inputs from a BUFx4, some 15 ps of edge at the pin at SS, and
# its own layout is closed against that edge; its share of a shader input
# grows with a slower one. The top drives them from its port buffers, some
# of which its hold repair made hold cells: HB1xp67 gave 52 ps at
# cmt3_data[53], where flat timing found the endpoint's share 7.6 ps over
# its budget (run r37), and a BUFx4 there took the view's setup check 15 ps
# earlier in the top's timer (scratch run r38a). A driver whose edge at
# such a pin is slower than budget_edge_limit becomes a BUFx4 of its own
# threshold voltage, held as it is; the hold repair below restores the die
# inputs' hold ahead of it where the swap shortened it.
set budget_edge_limit 25.0
set budget_edge_pins {u_endpoint/rec?_credit u_endpoint/cmt?_valid u_endpoint/cmt?_data*}

proc budget_sharpen_edges {} {
  global budget_edge_limit budget_edge_pins level results signal_layers
  set block [ord::get_db_block]
  set swaps {}
  foreach pattern $budget_edge_pins {
    foreach pin [get_pins $pattern] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $budget_edge_limit} {
        continue
      }
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(HB[0-9]xp67|BUFx2|BUFx3)_ASAP7_75t_(R|L|SL)$} $master -> kind vt]} {
          continue
        }
        dict set swaps [$inst getName] [list BUFx4_ASAP7_75t_$vt [get_full_name $pin] $slew $master]
      }
    }
  }
  puts "figure $level budget ECO [dict size $swaps] drivers of the endpoint's shader inputs with edges over $budget_edge_limit ps"
  if {![dict size $swaps]} {
    return
  }
  set touched {}
  set moved {}
  dict for {name swap} $swaps {
    lassign $swap to pin slew from
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    if {![$inst swapMaster [[ord::get_db] findMaster $to]]} {
      error "budget ECO: $name cannot take $to"
    }
    # Held from here on, so that no later repair makes it a hold cell
    # again: the hold repair adds its cells ahead of it instead (run r38:
    # it took 79 of 150 back to HB1xp67 or HB2xp67)
    $inst setDoNotTouch 1
    lappend moved $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched $net
      }
    }
    puts [format "budget ECO edge %s %s to %s, %.1f ps at %s" $name $from $to $slew $pin]
  }
  budget_route_changes $moved $touched edges
}

# Hold pads. The partitions' budgets ask more hold of some crossings than
# the views do, and the routed repair, given the budgets' values as checks,
# padded them two to five times over: an SS need of 18 ps took 103 ps at
# slice 1's commit credit, which the same crossing's setup then lacked
# (scratch run r38b), and at FF a hold cell at the driver's end of a long
# wire gave 207 ps of edge at slice 2's commit inputs (run r38). Each
# receiver whose figure misses the budget therefore gets pads of its own,
# BUFx2 cells of LVT at the receiver's pin, whose short stub keeps the
# edge: 34 to 44 ps at SS and 24 ps at FF each (scratch run r38b).
set budget_pad_cell BUFx2_ASAP7_75t_L
proc budget_pad_receivers {round} {
  global budget_crossings budget_pad_cell budget_margin level
  set block [ord::get_db_block]
  set needs {}
  foreach {instance patterns side kind corner} $budget_crossings {
    if {$kind ne "hold"} {
      continue
    }
    foreach ask [budget_asks $instance $patterns $side $kind $corner] {
      lassign $ask pin figure budget receiver value edge
      set need [expr {$budget - $figure + $budget_margin}]
      if {$need > 0 && (![dict exists $needs $receiver] || $need > [lindex [dict get $needs $receiver] 0])} {
        dict set needs $receiver [list $need $pin $corner]
      }
    }
  }
  puts "figure $level budget ECO pad round $round: [dict size $needs] receivers padded with $budget_pad_cell"
  if {![dict size $needs]} {
    return 0
  }
  set moved {}
  set touched {}
  dict for {receiver need} $needs {
    lassign $need ps pin corner
    set iterm [$block findITerm $receiver]
    if {$iterm eq "NULL"} {
      error "budget ECO: no pin $receiver to pad"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "budget ECO: $receiver has no shape"
    }
    lappend touched [$iterm getNet]
    set inst [insert_buffer -buffer_cell $budget_pad_cell -load_pins [get_pins $receiver] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold -net_name budget_pad]
    lappend moved $inst
    lappend touched [[$inst findITerm Y] getNet]
    puts [format "budget ECO pad %s before %s, %.1f ps asked at %s for %s" [$inst getName] $receiver $ps $corner $pin]
  }
  budget_route_changes $moved $touched "pads of round $round"
  return 1
}

# Legalizes the given cells with every other cell held where it stands,
# and routes the given nets again
proc budget_route_changes {moved touched what} {
  global level results signal_layers
  set block [ord::get_db_block]
  global_route -start_incremental
  # A new cell stands where it was put, held there by the insertion: it is
  # legalized with the rest
  set names {}
  foreach inst $moved {
    $inst setPlacementStatus PLACED
    dict set names [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  # The router's result depends on the thread count, so the count is
  # pinned; nets that a violation names are routed once more
  set_thread_count 8
  for {set attempt 0} {$attempt < 2} {incr attempt} {
    detailed_route -output_drc $results/route_drc.rpt \
      -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -top_routing_layer [lindex [split $signal_layers -] end]
    set violations 0
    set named {}
    if {[file exists $results/route_drc.rpt]} {
      set report [open $results/route_drc.rpt]
      foreach line [split [read $report] "\n"] {
        if {[string match violation* $line]} {
          incr violations
        }
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
          lappend named $name
        }
      }
      close $report
    }
    puts "figure $level budget ECO $what routed with $violations violations"
    if {!$violations} {
      break
    }
    foreach name [lsort -unique $named] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if {$violations} {
    error "budget ECO: $violations router violations after the $what"
  }
}

remove_fillers
budget_report before
budget_sharpen_edges
# A pad's delay depends on the wire ahead of it and on the view's check
# behind it, whose hold time grows with the sharper edge: receivers that
# still miss get a further pad, for up to budget_pad_rounds rounds
set budget_pad_rounds 3
for {set round 1} {$round <= $budget_pad_rounds} {incr round} {
  if {![budget_pad_receivers $round]} {
    break
  }
}
# Hold once more at both corners, where the swaps shortened the die inputs'
# paths, aiming at the margin and no further
hold_cells_on
repair_routed_hold_exactly $platform/rcx_patterns.rules $budget_margin $budget_route_args
hold_cells_off
# Setup to the budgets' values
set budget_checks 0
foreach {instance patterns side kind corner} $budget_crossings {
  if {$kind ne "setup"} {
    continue
  }
  foreach ask [budget_asks $instance $patterns $side $kind $corner] {
    lassign $ask pin figure budget check value edge
    if {$value ne ""} {
      set_assigned_check -setup -scene $corner -from [budget_check_clock $check] -to [get_pins $check] [lindex $value 0]
      incr budget_checks
    }
  }
}
puts "figure $level budget ECO $budget_checks setup checks given the budgets' values"
# The die's inputs into the endpoint's shader inputs. The view's setup
# check at these pins reads 16 to 18 ps more slack than flat timing does on
# the same paths (runs r37 and r39: +21.7 and +16.6 ps in the top's timer
# at cmt3_data[35], +5.5 and -1.1 ps flat), where the partition's own
# clock tree and hold cells stand behind the pin; the paths are repaired
# with their checks raised by budget_shader_setup_allowance.
set budget_shader_setup_allowance 20.0
set budget_shader_checks 0
set budget_shader_worst ""
foreach pin [get_pins $budget_edge_pins] {
  set end [lindex [find_timing_paths -to $pin -path_delay max -scene slow] 0]
  if {$end eq ""} {
    continue
  }
  set_assigned_check -setup -scene slow -from [get_pins u_endpoint/clk] -to $pin \
    [expr {[$end margin] * 1e12 + $budget_shader_setup_allowance}]
  incr budget_shader_checks
}
proc budget_shader_worst {} {
  global budget_edge_pins
  set worst ""
  foreach pin [get_pins $budget_edge_pins] {
    set end [lindex [find_timing_paths -to $pin -path_delay max -scene slow] 0]
    if {$end ne "" && ($worst eq "" || [$end slack] < [lindex $worst 0])} {
      set worst [list [$end slack] [get_full_name $pin]]
    }
  }
  format "%.1f ps at %s" [expr {[lindex $worst 0] * 1e12}] [lindex $worst 1]
}
puts "figure $level budget ECO $budget_shader_checks shader input checks raised by $budget_shader_setup_allowance ps, worst [budget_shader_worst]"
repair_routed_setup $platform/rcx_patterns.rules $budget_margin $budget_route_args
puts "figure $level budget ECO shader input checks after the repair: worst [budget_shader_worst]"
budget_report after
# The checks are taken back, so that the scan ECO and the stage's report
# time the views' own checks
sta::remove_delay_slew_annotations
puts [format "figure %s budget ECO: wns %.1f ps, hold wns %.1f ps, %s" $level \
  [sta::worst_slack -max] [sta::worst_slack -min] [area_figures]]
