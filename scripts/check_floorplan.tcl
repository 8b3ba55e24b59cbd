# Floorplan and scan targets of one level, judged on its placed or routed DEF
#
#   LEVEL=phu_slice DEF=build/phu_slice/placed.def openroad -no_init -exit scripts/check_floorplan.tcl
#
# BLOCK_LEFS lists the partitions' abstracts for the top. Exit status 1 on any FAIL.

set level $::env(LEVEL)
set def_file $::env(DEF)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

source [file join [file dirname [info script]] check_items.tcl]

# Targets by level
array set utilization_target {phu_slice 62.0 phu_endpoint 66.0}
set utilization_tolerance 3.0
# The plan gave the endpoint four chains and the top six; with its commit
# buffers the endpoint holds 18,267 flops, so the two levels have five each
array set chain_target {phu_slice 10 phu_endpoint 5 eyre_phu 5}
set chain_limit 4500
array set top_layer {phu_slice M5 phu_endpoint M5 eyre_phu M7}
set bank_channel_least 20.0
# Bank row gaps from south to north
array set gap_least {lower_gap 32.0 bank_gap 12.0 upper_gap 26.0}
set top_channel 12.0
set clock_pin_reach 10.0
set placement_tolerance 0.5

# The flow's settings of this level, read apart from our own variables
set settings_file [file join [file dirname [file dirname [file normalize [info script]]]] flow $level setup.tcl]
interp create settings
settings eval [list source $settings_file]
proc setting {name} {
  if {![settings eval [list info exists $name]]} {
    return ""
  }
  settings eval [list set $name]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 99
  }
  return $number
}

set problems {}
set highest_signal [lindex [split [setting signal_layers] -] end]
if {[layer_number $highest_signal] > [layer_number $top_layer($level)]} {
  lappend problems "signal layers [setting signal_layers] reach above $top_layer($level)"
}
switch $level {
  phu_slice - phu_endpoint {
    if {[setting utilization] eq "" || abs(100.0 * [setting utilization] - $utilization_target($level)) > 0.01} {
      lappend problems "utilization [setting utilization], not [expr {$utilization_target($level) / 100.0}]"
    }
  }
  eyre_phu {
    foreach name {west_gap slice_channel endpoint_gap east_channel} {
      if {[setting $name] eq "" || [setting $name] > $top_channel} {
        lappend problems "$name [setting $name] over $top_channel um"
      }
    }
  }
}
if {$level eq "phu_slice"} {
  if {[setting macro_halo] eq "" || [setting macro_halo] <= 0} {
    lappend problems "no macro halo"
  }
  if {[setting bank_channel] eq "" || [setting bank_channel] < $bank_channel_least} {
    lappend problems "bank channel [setting bank_channel] under $bank_channel_least um"
  }
  foreach name {lower_gap bank_gap upper_gap} {
    if {[setting $name] eq "" || [setting $name] < $gap_least($name)} {
      lappend problems "$name [setting $name] under $gap_least($name) um"
    }
  }
}
set macro_halo [expr {[setting macro_halo] eq "" ? 0.0 : [setting macro_halo]}]
set shown [lmap name {utilization macro_halo bank_channel lower_gap bank_gap upper_gap west_gap slice_channel endpoint_gap east_channel signal_layers} {
  if {[setting $name] eq ""} continue
  list $name [setting $name]
}]
report_item settings [llength $problems] problems "at most" 0 \
  "[join $shown {, }][expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"

# Kit and abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x64.lef
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $def_file

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $micron}]
set die_y0 [expr {[$die yMin] / $micron}]
set die_x1 [expr {[$die xMax] / $micron}]
set die_y1 [expr {[$die yMax] / $micron}]

proc box_um {box} {
  global micron
  list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]
}

# Instances by kind
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
report_item placement $unplaced cells "at most" 0 "[llength $cells] cells and [llength $macros] macros, $unplaced not placed"

# Utilization
set core [$block getCoreArea]
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set text [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {[info exists utilization_target($level)]} {
  set target $utilization_target($level)
  report_item utilization [format %.2f [expr {abs($utilization - $target)}]] points "at most" $utilization_tolerance \
    "$text, target $target%"
} else {
  puts "utilization: $text, no target at this level"
}

# Macro halos
set cell_boxes [lmap cell $cells {list $cell {*}[box_um [$cell getBBox]]}]
set closest ""
set closest_distance 1e9
set inside_halo 0
foreach macro $macros {
  lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
  foreach entry $cell_boxes {
    lassign $entry cell cx0 cy0 cx1 cy1
    if {$cx1 <= $mx0 - $macro_halo || $cx0 >= $mx1 + $macro_halo || $cy1 <= $my0 - $macro_halo || $cy0 >= $my1 + $macro_halo} {
      continue
    }
    set distance [expr {max($mx0 - $cx1, $cx0 - $mx1, $my0 - $cy1, $cy0 - $my1, 0.0)}]
    if {$distance < $macro_halo - 0.001} {
      incr inside_halo
    }
    if {$distance < $closest_distance} {
      set closest_distance $distance
      set closest "[$cell getName] by [$macro getName]"
    }
  }
}
if {[llength $macros] == 0} {
  report_item halo 0 cells "at most" 0 "no macros at this level"
} elseif {$closest eq ""} {
  report_item halo 0 cells "at most" 0 "no cell within $macro_halo um of a macro"
} else {
  report_item halo $inside_halo cells "at most" 0 [format "%s is %.2f um from it, %s um kept out" $closest $closest_distance $macro_halo]
}

# Slot bank pairs: the two macros of a bank share a row and face each other
proc pin_side {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set pin [[$inst findITerm clk] getBBox]
  set centre [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $::micron}]
  expr {$centre < ($x0 + $x1) / 2.0 ? "west" : "east"}
}

set slot_macros [lsort -real -index 1 [lmap inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  list $inst [lindex [box_um [$inst getBBox]] 1]
}]]
if {$level eq "phu_slice"} {
  set rows {}
  set row {}
  set row_y ""
  foreach entry $slot_macros {
    lassign $entry inst y
    if {$row_y ne "" && abs($y - $row_y) > 1.0} {
      lappend rows $row
      set row {}
    }
    lappend row $inst
    set row_y $y
  }
  if {[llength $row]} {
    lappend rows $row
  }
  set problems {}
  set channels {}
  foreach row $rows {
    set pair [lmap entry [lsort -real -index 1 [lmap inst $row {list $inst [lindex [box_um [$inst getBBox]] 0]}]] {lindex $entry 0}]
    if {[llength $pair] != 2} {
      lappend problems "a row holds [llength $pair] macros"
      continue
    }
    lassign $pair left right
    set channel [expr {[lindex [box_um [$right getBBox]] 0] - [lindex [box_um [$left getBBox]] 2]}]
    lappend channels [format %.1f $channel]
    if {[pin_side $left] ne "east" || [pin_side $right] ne "west"} {
      lappend problems "[$left getName] ([$left getOrient]) and [$right getName] ([$right getOrient]) do not face each other"
    }
    if {$channel < [setting bank_channel] - $placement_tolerance} {
      lappend problems [format "channel of %.1f um" $channel]
    }
  }
  if {[llength $rows] != 4} {
    lappend problems "[llength $rows] bank rows"
  }
  set gaps {}
  foreach i {1 2 3} name {lower_gap bank_gap upper_gap} {
    if {$i >= [llength $rows]} break
    set below [lindex [box_um [[lindex $rows $i-1 0] getBBox]] 3]
    set above [lindex [box_um [[lindex $rows $i 0] getBBox]] 1]
    lappend gaps [format %.1f [expr {$above - $below}]]
    set least [expr {[setting $name] eq "" ? $gap_least($name) : max([setting $name], $gap_least($name))}]
    if {$above - $below < $least - $placement_tolerance} {
      lappend problems [format "%s of %.1f um" $name [expr {$above - $below}]]
    }
  }
  report_item orientation [llength $problems] problems "at most" 0 \
    "[llength $rows] bank rows, channels {$channels} um, row gaps {$gaps} um[expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"
} else {
  report_item orientation [llength $slot_macros] macros "at most" 0 "[llength $slot_macros] slot bank macros at this level"
}

# Top channels between partitions: the gap to the nearest neighbour east and north
if {$level eq "eyre_phu"} {
  set widest 0.0
  foreach a $macros {
    lassign [box_um [$a getBBox]] ax0 ay0 ax1 ay1
    set east 1e9
    set north 1e9
    foreach b $macros {
      lassign [box_um [$b getBBox]] bx0 by0 bx1 by1
      if {$bx0 >= $ax1 && $by0 < $ay1 && $by1 > $ay0} {
        set east [expr {min($east, $bx0 - $ax1)}]
      }
      if {$by0 >= $ay1 && $bx0 < $ax1 && $bx1 > $ax0} {
        set north [expr {min($north, $by0 - $ay1)}]
      }
    }
    foreach gap [list $east $north] {
      if {$gap < 1e9} {
        set widest [expr {max($widest, $gap)}]
      }
    }
  }
  report_item channels [expr {([llength $macros] != 5) + ($widest > $top_channel)}] problems "at most" 0 \
    [format "%d partitions, widest channel between neighbours %.1f um, at most %.1f" [llength $macros] $widest $top_channel]
}

# Pin sides
set top_level [[[ord::get_db] getTech] findLayer $top_layer($level)]
set top_routing_level [$top_level getRoutingLevel]
array set pin_at {}
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$layer getRoutingLevel] > $top_routing_level} {
        lappend high_pins "$name on [$layer getName]"
      }
    }
  }
  if {![llength $boxes]} {
    set pin_at($name) {none 0 0 ""}
    continue
  }
  lassign [box_um [lindex $boxes 0]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set distances [list [expr {$x - $die_x0}] west [expr {$die_x1 - $x}] east [expr {$y - $die_y0}] south [expr {$die_y1 - $y}] north]
  set nearest [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  if {[tcl::mathfunc::min {*}[lmap {d side} $distances {set d}]] > 1.0} {
    set nearest inside
  }
  set pin_at($name) [list $nearest $x $y [[[lindex $boxes 0] getTechLayer] getName]]
}

proc check_side {item patterns side} {
  set wrong {}
  set count 0
  foreach name [lsort -dictionary [array names ::pin_at]] {
    set hit 0
    foreach pattern $patterns {
      if {[regexp "^${pattern}$" $name]} {
        set hit 1
      }
    }
    if {!$hit} continue
    incr count
    if {[lindex $::pin_at($name) 0] ne $side} {
      lappend wrong "$name ([lindex $::pin_at($name) 0])"
    }
  }
  set text "$count pins on the $side edge"
  if {[llength $wrong]} {
    set text "[llength $wrong] of $count pins off the $side edge, such as [lrange $wrong 0 4]"
  }
  report_item pins/$item [expr {[llength $wrong] + ($count == 0)}] problems "at most" 0 $text
}

proc check_centre_clock {} {
  lassign $::pin_at(clk) side x y layer
  set dx [expr {$x - ($::die_x0 + $::die_x1) / 2.0}]
  set dy [expr {$y - ($::die_y0 + $::die_y1) / 2.0}]
  set off [expr {hypot($dx, $dy)}]
  report_item pins/clock [expr {($layer ne "M5") + ($off > $::clock_pin_reach)}] problems "at most" 0 \
    [format "clk on %s, %.1f um from the centre, at most %.1f on M5" $layer $off $::clock_pin_reach]
}

# Groups of pins, in order along an edge from north to south, must not interleave
proc check_order {item groups} {
  set previous_low ""
  set problems {}
  foreach {label pattern} $groups {
    set ys {}
    foreach name [array names ::pin_at] {
      if {[regexp "^${pattern}$" $name]} {
        lappend ys [lindex $::pin_at($name) 2]
      }
    }
    if {![llength $ys]} {
      lappend problems "$label has no pins"
      continue
    }
    set high [tcl::mathfunc::max {*}$ys]
    if {$previous_low ne "" && $high >= $previous_low} {
      lappend problems "$label reaches north of the group before it"
    }
    set previous_low [tcl::mathfunc::min {*}$ys]
  }
  report_item pins/$item [llength $problems] problems "at most" 0 \
    [expr {[llength $problems] ? [join $problems ", "] : "groups in order from north to south"}]
}

switch $level {
  phu_slice {
    check_side west {{sus_.*} {rsm_.*}} west
    check_side east {{rec_.*} {cmt_.*}} east
    check_side south {{cfg_.*} rst_n {scan_.*}} south
    check_centre_clock
  }
  phu_endpoint {
    check_side west {{rec[0-3]_slice_.*} {cmt[0-3]_slice_.*}} west
    check_side east {{rec[0-3]_(valid|data|credit).*} {cmt[0-3]_(valid|ready|data).*}} east
    check_centre_clock
  }
  eyre_phu {
    check_side west {{sus[0-3]_.*} {rsm[0-3]_.*}} west
    check_side east {{rec[0-3]_.*} {cmt[0-3]_.*}} east
    check_side south {clk rst_n {scan_.*}} south
    check_order lanes {port0 {(sus|rsm)0_.*} port1 {(sus|rsm)1_.*} port2 {(sus|rsm)2_.*} port3 {(sus|rsm)3_.*}}
    check_order records {port0 {rec0_.*} port1 {rec1_.*} port2 {rec2_.*} port3 {rec3_.*}}
    check_order commits {port0 {cmt0_.*} port1 {cmt1_.*} port2 {cmt2_.*} port3 {cmt3_.*}}
    set middle {}
    foreach name [array names pin_at] {
      if {[regexp {^(clk|rst_n|scan_.*)$} $name]} {
        set x [lindex $pin_at($name) 1]
        if {abs($x - ($die_x0 + $die_x1) / 2.0) > ($die_x1 - $die_x0) / 4.0} {
          lappend middle $name
        }
      }
    }
    report_item pins/mid_south [llength $middle] pins "at most" 0 \
      [expr {[llength $middle] ? "[llength $middle] pins outside the middle half, such as [lrange $middle 0 4]" : "clock, reset and scan pins in the middle half of the south edge"}]
  }
}

# Routing layers: pins here, and signal wires where the DEF has them
set wire_layers {}
set in_nets 0
set channel [open $def_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*NETS\s+\d+} $line]} {
    set in_nets 1
  } elseif {[regexp {^\s*END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)} $line] {
      dict set wire_layers $layer 1
    }
  }
}
close $channel
set high_wires {}
foreach layer [dict keys $wire_layers] {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] > $top_routing_level} {
    lappend high_wires $layer
  }
}
set wired [expr {[dict size $wire_layers] ? "signal wires on [lsort [dict keys $wire_layers]]" : "no signal wires in this DEF yet"}]
report_item layers [expr {[llength $high_pins] + [llength $high_wires]}] problems "at most" 0 \
  "pins and signals at most on $top_layer($level): [llength $high_pins] pins and [llength $high_wires] wire layers above it, $wired"

# Scan
proc is_flop {master} {
  regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]
}
proc is_scan_flop {master} {
  regexp {^SDF} [$master getName]
}

# The scan inputs that a net reaches, through buffers, inverters and lockup latches. Repair
# can string many of them on a chain's ends (run r23: 13 cells from the last flop to
# scan_out[48]), so the walk goes 40 cells deep.
proc scan_sinks {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 40} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list block "[$inst getName]/$pin"]
      }
    } elseif {[is_scan_flop $master]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      }
    } elseif {[regexp {^(BUF|INV|HB|CKINV|DLL|AND2)} [$master getName]]} {
      # the AND2 is the scan_en gate at a chain's ends
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend found {*}[scan_sinks [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set flops 0
set scan_flops 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[is_flop $master]} {
    incr flops
    if {[is_scan_flop $master]} {
      incr scan_flops
    }
  }
}
report_item scan/flops [expr {$flops - $scan_flops + ($flops == 0)}] problems "at most" 0 "$scan_flops of $flops flops are scan flops"

set chains {}
set through_blocks 0
set trouble {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set length 0
  set sinks [scan_sinks [$bterm getNet] 0]
  set seen {}
  while {1} {
    set next [lsearch -all -inline -index 0 $sinks flop]
    if {[llength $next] > 1} {
      lappend trouble "[$bterm getName] forks"
      break
    }
    if {![llength $next]} break
    set flop [lindex $next 0 1]
    if {[dict exists $seen $flop]} {
      lappend trouble "[$bterm getName] loops"
      break
    }
    dict set seen $flop 1
    incr length
    set sinks [scan_sinks [[$flop findITerm QN] getNet] 0]
  }
  if {[llength [lsearch -all -index 0 $sinks block]]} {
    incr through_blocks
  } elseif {$length > 0} {
    if {![llength [lsearch -all -index 0 $sinks port]]} {
      lappend trouble "[$bterm getName] ends at no scan output"
    }
    lappend chains $length
  }
}
set chained [tcl::mathop::+ 0 {*}$chains]
set longest [tcl::mathfunc::max 0 {*}$chains]
if {![llength $chains]} {
  report_item scan/chains 1 problems "at most" 0 "not stitched yet: no scan input reaches a scan flop, $scan_flops scan flops to stitch into $chain_target($level) chains"
} else {
  set problems [expr {([llength $chains] != $chain_target($level)) + ($longest >= $chain_limit) + ($chained != $scan_flops) + [llength $trouble]}]
  report_item scan/chains $problems problems "at most" 0 \
    "[llength $chains] chains (target $chain_target($level)), longest $longest flops (under $chain_limit), $chained of $scan_flops scan flops chained[expr {$through_blocks ? ", $through_blocks routed to partitions" : ""}][expr {[llength $trouble] ? ", [join $trouble {, }]" : ""}]"
}

report_verdict FLOORPLAN
