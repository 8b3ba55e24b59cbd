# eyre_phu tap ECO: delay cells ahead of the early taps of the H-tree, on the routed top
set fast_corner 1
source [file join [file dirname [file dirname [file normalize [info script]]]] lib load.tcl]
source $flow/lib/htree.tcl

read_db $results/route.odb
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

# Routing layers as the route stage sets them
set clock_layers M4-[lindex [split $signal_layers -] end]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![info exists routing_adjustments]} {
  set routing_adjustments [list $signal_layers 0.25]
}
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $flow/$level/route.tcl

# Timing before the ECO, on the route stage's extraction
read_spef $results/route.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
level_port_reference 1
puts [format "figure %s before the tap ECO routed wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" \
  $level [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]

# The flat clock check reads a partition's tap at the cells that its pin
# drives, its root buffer, where the top's view of it ends at the pin; the
# partition's views write that lead for each corner. Until run r31 it was
# a constant of run r11 (5.3 ps at SS, 5.5 at FF for the slice), where
# r31's slices had 0.6 ps: its tap ECO found the taps 13.3 ps apart at SS
# that flat timing put 8.0 apart, padded both early branches, and flat
# timing then found 16.1 ps. Taps within 12 ps leave 3 ps of the
# specification's 15 for the rest.
set partition_lead {}
foreach partition $partitions {
  foreach corner {slow fast} {
    source [file dirname $results]/$partition/${partition}_${corner}_clock.tcl
    dict set partition_lead $partition $corner $view_clock(lead)
  }
}
puts "figure $level partition leads to their root buffers: $partition_lead"
set tap_tolerance 12.0
set rounds 4

# Early branches: the west region's tap buffer and the endpoint's clock pin
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "phu_endpoint"} {
    set endpoint $inst
  }
}
set tap_iterm(west) [[$block findInst htree_tap_west] findITerm A]
set tap_iterm(east) [$endpoint findITerm clk]
set branch_net(west) [$block findNet htree_west_branch_net]
set branch_net(east) [$block findNet htree_east_branch_net]
lassign [htree_location $tap_iterm(west)] pad_x(west) pad_y(west)
set pad_y(east) [lindex [htree_location $tap_iterm(east)] 1]
set pad_x(east) [expr {[ord::dbu_to_microns [[$endpoint getBBox] xMin]] - 2.0}]
set chain(west) {}
set chain(east) {}

# Cells that may pad a branch: every buffer size up to x12 in each Vt
set pad_masters {}
foreach size {x2 x3 x4 x4f x6f x8 x12} {
  foreach vt {L R SL} {
    lappend pad_masters BUF${size}_ASAP7_75t_$vt
  }
}

proc tap_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc branch_tap {branch} {
  global tap_iterm
  tap_name $tap_iterm($branch)
}

# Arrivals of the taps at SS and FF as sign-off extracts them, from a
# session of the open extractor on the DEF; also the delay that each pad
# cell would add ahead of each early tap
proc measure_taps {def round} {
  global results flow level tap_iterm chain pad_masters
  set inputs {}
  foreach branch {west east} {
    set input [expr {[llength $chain($branch)] ? "[lindex $chain($branch) 0]/A" : [tap_name $tap_iterm($branch)]}]
    lappend inputs $branch [tap_name $tap_iterm($branch)] $input
  }
  set ::env(TAP_DEF) $def
  set ::env(TAP_SPEF) $results/eco_taps.spef
  set ::env(TAP_INPUTS) $inputs
  set ::env(PAD_MASTERS) $pad_masters
  set log $results/eco_taps_$round.log
  if {[catch {exec {*}$::env(TAP_MEASURE) $flow/$level/tap_arrivals.tcl > $log 2>@1} message]} {
    error "measure_taps: the tap measurement of round $round failed: [lindex [split $message \n] 0], see $log"
  }
  set measured {}
  set text [read [set file [open $log]]]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp {^(tap|input) (\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> kind name slow fast]} {
      dict set measured $kind $name [dict create slow $slow fast $fast]
    } elseif {[regexp {^pad (\S+) (\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> branch master slow fast]} {
      dict set measured pad $branch $master [dict create slow $slow fast $fast]
    }
  }
  if {![string match "*tap arrivals done*" $text] || [dict size [dict get $measured tap]] != 6} {
    error "measure_taps: round $round measured [expr {[dict exists $measured tap] ? [dict size [dict get $measured tap]] : 0}] of 6 taps, see $log"
  }
  return $measured
}

# Tap arrivals as the flat check reads them: a partition's pin takes its lead
proc flat_taps {measured} {
  global partition_lead block
  set taps {}
  dict for {name arrival} [dict get $measured tap] {
    set instance [lindex [split $name /] 0]
    set master [[[$block findInst $instance] getMaster] getName]
    foreach corner {slow fast} {
      set lead [expr {[dict exists $partition_lead $master] ? [dict get $partition_lead $master $corner] : 0.0}]
      dict set taps $name $corner [expr {[dict get $arrival $corner] + $lead}]
    }
  }
  return $taps
}

proc spread {taps corner} {
  set times [lmap {name arrival} $taps {dict get $arrival $corner}]
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

# Pad of a branch: the cell whose delay brings the tap nearest the slices'
# taps at both corners, the worse corner deciding. The trial delays are
# scaled by how far the present pad's own delay differs from its trial's.
proc choose_pad {measured branch} {
  global pad_masters block chain
  set taps [flat_taps $measured]
  foreach corner {slow fast} {
    set times {}
    dict for {name arrival} $taps {
      if {[string match u_slice* $name]} {
        lappend times [dict get $arrival $corner]
      }
    }
    set target($corner) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set input($corner) [dict get $measured input $branch $corner]
    set scale($corner) 1.0
    if {[llength $chain($branch)]} {
      set present [[[$block findInst [lindex $chain($branch) 0]] getMaster] getName]
      set scale($corner) [expr {([dict get $measured tap [branch_tap $branch] $corner] - $input($corner)) \
        / [dict get $measured pad $branch $present $corner]}]
    }
  }
  set best {}
  set best_miss Inf
  foreach master $pad_masters {
    set miss 0.0
    foreach corner {slow fast} {
      set arrival [expr {$input($corner) + $scale($corner) * [dict get $measured pad $branch $master $corner]}]
      set miss [expr {max($miss, abs($arrival - $target($corner)))}]
    }
    if {$miss < $best_miss} {
      set best $master
      set best_miss $miss
    }
  }
  puts [format "eco %s branch: %s, %.1f ps from the slices' taps by its trial delay scaled by %.2f at SS and %.2f at FF" \
    $branch $best $best_miss $scale(slow) $scale(fast)]
  return $best
}

# Replace a branch's pads by a new chain between its wire and its tap.
# The H-tree's cells and nets are dont_touch, which bars edits too, so
# they are released for the edit and marked again after it.
proc set_pads {branch masters} {
  global block chain tap_iterm branch_net pad_x pad_y
  set touched [list $branch_net($branch)]
  set tap_inst [$tap_iterm($branch) getInst]
  $tap_inst setDoNotTouch 0
  $branch_net($branch) setDoNotTouch 0
  set pads [lmap name $chain($branch) {$block findInst $name}]
  foreach pad $pads {
    $pad setDoNotTouch 0
    [[$pad findITerm Y] getNet] setDoNotTouch 0
  }
  foreach pad $pads {
    set net [[$pad findITerm Y] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
  }
  $tap_iterm($branch) disconnect
  $tap_iterm($branch) connect $branch_net($branch)

  set chain($branch) {}
  set driver_net $branch_net($branch)
  set index 0
  foreach master $masters {
    set pad [htree_buffer htree_${branch}_pad$index $master $pad_x($branch) $pad_y($branch)]
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $driver_net
    lappend chain($branch) [$pad getName]
    set driver_net [odb::dbNet_create $block htree_${branch}_pad${index}_net]
    $driver_net setSigType CLOCK
    $driver_net setNonDefaultRule [$block findNonDefaultRule htree]
    [$pad findITerm Y] connect $driver_net
    lappend touched $driver_net
    incr index
  }
  $tap_iterm($branch) disconnect
  $tap_iterm($branch) connect $driver_net
  if {![[$tap_inst getMaster] isBlock]} {
    $tap_inst setDoNotTouch 1
  }
  return $touched
}

# One round: new pads legalized with every other cell held, their nets
# and the branch wire routed again, the rows filled
proc eco_round {choice round} {
  global block results signal_layers level branch_vt
  remove_fillers
  global_route -start_incremental
  set touched {}
  dict for {branch masters} $choice {
    lappend touched {*}[set_pads $branch $masters]
  }
  # The branch's driver in the threshold voltage of this round; the cells
  # of one size share their footprint and pins, so its wires stand
  foreach branch {west east} {
    set driver [$block findInst htree_${branch}_branch]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_[dict get $branch_vt $branch]]
    if {[[$driver getMaster] getName] ne [$master getName]} {
      $driver setDoNotTouch 0
      if {![$driver swapMaster $master]} {
        error "eco_round: htree_${branch}_branch cannot take [$master getName]"
      }
      $driver setDoNotTouch 1
      puts [format "eco round %d branch driver htree_%s_branch %s" $round $branch [$master getName]]
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match htree_*_pad* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # Pads and their nets belong to the H-tree from here on
  foreach inst [$block getInsts] {
    if {[string match htree_*_pad* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      lassign [htree_location [$inst findITerm A]] x y
      puts [format "eco round %d pad %s %s at %.2f %.2f" $round [$inst getName] [[$inst getMaster] getName] $x $y]
    }
  }
  foreach net $touched {
    $net setDoNotTouch 1
  }

  # The router's result depends on the thread count, so the count is pinned.
  # Where it leaves violations, the nets that they name lose their wires
  # and are routed once more (run r21: one on a drop's wide M7 beside the
  # new pads, on a net that the round had not touched).
  set_thread_count 8
  set route_start [clock seconds]
  for {set attempt 0} {$attempt < 2} {incr attempt} {
    detailed_route \
      -output_drc $results/route_drc.rpt \
      -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -top_routing_layer [lindex [split $signal_layers -] end] \
      -verbose 1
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
    puts [format "figure %s tap ECO round %d detailed route %d violations in %.1f minutes" $level $round $violations \
      [expr {([clock seconds] - $route_start) / 60.0}]]
    if {!$violations} {
      break
    }
    foreach name [lsort -unique $named] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco round $round net $name routed again"
      }
    }
  }
  if {$violations} {
    error "eco_round: $violations router violations after round $round"
  }
  filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
  global_connect
  check_placement
}

proc report_taps {measured round} {
  global level
  set taps [flat_taps $measured]
  foreach name [lsort [dict keys $taps]] {
    puts [format "eco round %d tap %s %.1f ps at SS, %.1f ps at FF" $round $name \
      [dict get $taps $name slow] [dict get $taps $name fast]]
  }
  puts [format "figure %s tap ECO round %d taps %.1f ps apart at SS, %.1f ps at FF" $level $round \
    [spread $taps slow] [spread $taps fast]]
}

# Rounds until the taps lie within the tolerance at both corners. Where a
# branch lies less than one pad early (run r22: 11 ps at SS and 12 at FF,
# where the quickest pad adds 22 ps at SS), pads alone overshoot or fall
# short by about half a pad. Each branch then tries its driver, a BUFx12
# of SLVT, in LVT and in RVT with no pad (about 8 and 17 ps more at SS),
# and keeps, branch by branch, what brought its tap nearest the slices'.
proc within {measured} {
  global tap_tolerance
  expr {max([spread [flat_taps $measured] slow], [spread [flat_taps $measured] fast]) <= $tap_tolerance}
}

# How far a branch's tap lies from the mean of the slices' taps, the worse corner deciding
proc branch_miss {measured branch} {
  set taps [flat_taps $measured]
  set miss 0.0
  foreach corner {slow fast} {
    set times {}
    dict for {name arrival} $taps {
      if {[string match u_slice* $name]} {
        lappend times [dict get $arrival $corner]
      }
    }
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set miss [expr {max($miss, abs([dict get $taps [branch_tap $branch] $corner] - $target))}]
  }
  return $miss
}

file delete -force {*}[glob -nocomplain $results/eco_taps_*.log]
set branch_vt {west SL east SL}
set measured [measure_taps $results/route.def 0]
report_taps $measured 0
set round 0
set last_choice {west {} east {}}
while {![within $measured] && $round < $rounds} {
  set choice {}
  foreach branch {west east} {
    dict set choice $branch [list [choose_pad $measured $branch]]
  }
  if {$choice eq $last_choice} {
    break
  }
  incr round
  eco_round $choice $round
  set last_choice $choice
  write_def $results/eco_round.def
  set measured [measure_taps $results/eco_round.def $round]
  report_taps $measured $round
}
if {![within $measured]} {
  # The fine phase: each configuration measured, then the best of each branch
  set options [list [list pads $last_choice vt {west SL east SL} measured $measured]]
  foreach vt {L R} {
    incr round
    set branch_vt [list west $vt east $vt]
    eco_round {west {} east {}} $round
    write_def $results/eco_round.def
    set measured [measure_taps $results/eco_round.def $round]
    report_taps $measured $round
    lappend options [list pads {west {} east {}} vt $branch_vt measured $measured]
    if {[within $measured]} {
      break
    }
  }
  if {![within $measured]} {
    set best_pads {}
    set best_vt {}
    foreach branch {west east} {
      set best ""
      foreach option $options {
        set miss [branch_miss [dict get $option measured] $branch]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss [dict get $option pads $branch] [dict get $option vt $branch]]
        }
      }
      dict set best_pads $branch [lindex $best 1]
      dict set best_vt $branch [lindex $best 2]
      puts [format "eco fine %s branch: pads {%s}, driver in %s, %.1f ps from the slices' taps" \
        $branch [lindex $best 1] [lindex $best 2] [lindex $best 0]]
    }
    incr round
    set branch_vt $best_vt
    eco_round $best_pads $round
    write_def $results/eco_round.def
    set measured [measure_taps $results/eco_round.def $round]
    report_taps $measured $round
  }
  if {![within $measured]} {
    error "tap ECO: the taps are not within $tap_tolerance ps after $round rounds, pads and the branch drivers' threshold voltages tried"
  }
}
file delete -force $results/eco_round.def $results/eco_taps.spef

# The pads move the early branches' registers later after the route
# stage's last hold repair, so hold is repaired once more at both corners.
# The top's registers hang on the west branch, so the die ports' budgets
# are counted again from the unit's mean arrival on an extraction of the
# layout as the rounds left it (run r36: the rounds put the top's
# registers 25.4 ps after that mean at SS, where the repair still counted
# 7.8 ps from the route stage's extraction, and the die inputs then
# missed hold by 6.9 ps).
if {$round} {
  remove_fillers
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  level_port_reference 1
  source $flow/lib/eco.tcl
  filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
  global_connect
  check_placement
}
puts [format "figure %s tap ECO pads west %s, east %s after %d rounds" $level \
  [expr {[llength $chain(west)] ? [join [lmap name $chain(west) {[[$block findInst $name] getMaster] getName}] " "] : "none"}] \
  [expr {[llength $chain(east)] ? [join [lmap name $chain(east) {[[$block findInst $name] getMaster] getName}] " "] : "none"}] \
  $round]

# Straps over the north slices' centre rows, then the func crossings that
# the partitions' budgets ask more of than the views do, then the paths of
# mode shift from scan_en and into the scan outputs
source $flow/$level/grid_eco.tcl
source $flow/$level/budget_eco.tcl
source $flow/$level/scan_eco.tcl

# Outputs as the route stage writes them. The extractor drops the router's
# patches, so the layout is written first.
write_db $results/routed.odb
write_def $results/final.def
file delete -force $results/final.spef
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "figure $level extraction refused: [lindex [split $message \n] 0]"
  error "tap ECO: no extraction of the routed layout"
}
write_spef $results/final.spef
read_spef $results/final.spef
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
