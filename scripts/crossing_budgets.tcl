# Every partition port timed flat against its budget: the partition's share and what the outside asks

set mode $::env(MODE)
set corner $::env(CORNER)
set title "CROSSING BUDGETS"

# Constraints that can't be read stop the check before the design is loaded
proc refuse {text} {
  global title
  puts "FAIL crossing_budgets/budgets: $text"
  puts "$title FAIL 1 items"
  exit 1
}

# One set_input_delay or set_output_delay of a partition's constraints, kept as
# {side extreme ps direction patterns}
proc record_delay {side args} {
  global delays
  set ports [lindex $args end]
  if {[lindex $ports 0] ne "ports"} {
    error "set_${side}_delay names no ports: [lindex $args end]"
  }
  set extremes {}
  set values {}
  set words [lrange $args 0 end-1]
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -max {
        lappend extremes max
      }
      -min {
        lappend extremes min
      }
      -clock -
      -reference_pin {
        incr index
      }
      -add_delay {}
      default {
        if {![string is double -strict $word]} {
          error "set_${side}_delay: '$word' is not read here"
        }
        lappend values $word
      }
    }
  }
  if {[llength $values] != 1} {
    error "set_${side}_delay on [lindex $ports 2] has [llength $values] delays"
  }
  if {![llength $extremes]} {
    set extremes {min max}
  }
  foreach extreme $extremes {
    lappend delays [list $side $extreme [lindex $values 0] {*}[lrange $ports 1 2]]
  }
}

# Port delays of a partition's constraints for this mode, in the order set. The file is sourced in
# an interpreter of its own in which get_ports returns its patterns and every other tool command
# does nothing.
proc read_budgets {file} {
  global delays
  if {![file isfile $file]} {
    refuse "no constraints $file"
  }
  set delays {}
  set reader [interp create]
  $reader eval {
    proc unknown {args} {
      return ""
    }
    proc get_ports {args} {
      set direction *
      set patterns {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word eq "-filter"} {
          incr index
          if {![regexp {^direction\s*==\s*(input|output)$} [string trim [lindex $args $index]] -> direction]} {
            error "get_ports -filter [lindex $args $index] is not read here"
          }
        } elseif {$word ne "-quiet"} {
          lappend patterns {*}$word
        }
      }
      list ports $direction $patterns
    }
    proc all_inputs {} {
      list ports input *
    }
    proc all_outputs {} {
      list ports output *
    }
  }
  $reader alias set_input_delay record_delay input
  $reader alias set_output_delay record_delay output
  if {[catch {$reader eval [list source $file]} message]} {
    interp delete $reader
    refuse "$file: $message"
  }
  interp delete $reader
  if {![llength $delays]} {
    refuse "$file sets no port delay"
  }
  return $delays
}

# Budget of a port on one side as {group least most}, from the last delay of each extreme that
# names it. The group is the patterns of the one that sets the most, and of the one that sets
# the least where they differ.
proc port_budget {module side port} {
  global budgets
  set found [dict create min {} max {}]
  foreach delay $budgets($module) {
    lassign $delay delay_side extreme value direction patterns
    if {$delay_side ne $side || $direction ni [list * $side]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        dict set found $extreme [list $value [join $patterns ,]]
        break
      }
    }
  }
  lassign [dict get $found max] most group
  lassign [dict get $found min] least least_group
  if {$least_group ne $group} {
    append group + $least_group
  }
  list $group $least $most
}

set modules {phu_slice phu_endpoint}
foreach module $modules {
  set variable BUDGETS_$module
  set file [expr {[info exists ::env($variable)] ? $::env($variable) : "constraints/$module.$mode.sdc"}]
  set budgets($module) [read_budgets $file]
  set budget_file($module) $file
}

# Clock uncertainty of the partitions' own constraints, which their output budgets are checked with
set clock_constraints constraints/phu_clock.sdc
set channel [open $clock_constraints]
set text [read $channel]
close $channel
foreach side {setup hold} {
  if {![regexp -line "^set_clock_uncertainty -$side (\[0-9.\]+) " $text -> uncertainty($side)]} {
    refuse "$clock_constraints sets no $side uncertainty"
  }
}

set check crossing_budgets
source [file join [file dirname [info script]] flat_design.tcl]

set scene [lindex [sta::scenes] 0]
set period [get_property [get_clocks clk] period]

proc add_cap {name node value} {
  upvar $name caps
  dict set caps $node [expr {([dict exists $caps $node] ? [dict get $caps $node] : 0.0) + $value}]
}

# SPEF of a partition: the port nets only, as {direction node caps resistors connections} by
# port name. Caps are in pF by node, coupling caps counted on the node of this net, resistors
# are {node node ohm}, and connections {node direction name}, where name is instance/pin.
proc read_port_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel

  # Units
  foreach {key unit} {C_UNIT {PF 1.0 FF 1e-3}  R_UNIT {OHM 1.0 KOHM 1e3}} {
    if {![regexp -line "^\\*$key\\s+(\[0-9.\]+)\\s+(\\S+)" $text -> size name]
        || ![dict exists $unit [string toupper $name]]} {
      give_up "$file: no *$key that is read here"
    }
    set scale($key) [expr {$size * [dict get $unit [string toupper $name]]}]
  }

  # Blocks of the nets that reach a port
  set blocks {}
  set at 0
  while {[set at [string first "\n*P " $text $at]] >= 0} {
    set start [string last "\n*D_NET " $text $at]
    set end [string first "\n*END" $text $at]
    if {$start < 0 || $end < 0} {
      give_up "$file: a *P line at offset $at stands in no *D_NET block"
    }
    dict set blocks $start $end
    set at $end
  }
  if {![dict size $blocks]} {
    give_up "$file has no port nets"
  }

  # Name map, for the instances and ports that those blocks name
  set map {}
  set first [string first "\n*NAME_MAP" $text]
  if {$first >= 0} {
    set last [string first "\n*D_NET " $text $first]
    foreach line [split [string range $text $first+10 $last] "\n"] {
      if {[regexp {^(\*[0-9]+)\s+(\S+)$} $line -> key name]} {
        dict set map $key $name
      } elseif {[regexp {^\*[A-Z]} $line]} {
        break
      } elseif {[string trim $line] ne ""} {
        give_up "$file: unread line in the name map: $line"
      }
    }
  }

  set nets {}
  dict for {start end} $blocks {
    set section ""
    set caps {}
    set couplings {}
    set resistors {}
    set connections {}
    set ports {}
    foreach line [split [string range $text $start+1 $end] "\n"] {
      set line [string trim $line]
      if {$line eq ""} {
        continue
      }
      if {[regexp {^\*(D_NET|CONN|CAP|RES)\M} $line -> keyword]} {
        set section $keyword
        continue
      }
      switch -- $section {
        CONN {
          if {![regexp {^\*([PI])\s+(\S+)\s+([IOB])\M} $line -> kind node direction]} {
            give_up "$file: unread connection: $line"
          }
          set name $node
          if {[regexp {^(\*[0-9]+)(:.*)?$} $node -> key pin] && [dict exists $map $key]} {
            set name [dict get $map $key]$pin
          }
          set name [regsub -all {\\(.)} $name {\1}]
          if {$kind eq "P"} {
            lappend ports $name $node $direction
          } else {
            set colon [string last : $name]
            lappend connections [list $node $direction "[string range $name 0 $colon-1]/[string range $name $colon+1 end]"]
          }
        }
        CAP {
          if {[regexp {^[0-9]+\s+(\S+)\s+([-+0-9.eE]+)$} $line -> node value]
              && [string is double -strict $value]} {
            add_cap caps $node [expr {$value * $scale(C_UNIT)}]
          } elseif {[regexp {^[0-9]+\s+(\S+)\s+(\S+)\s+([-+0-9.eE]+)$} $line -> one two value]
              && [string is double -strict $value]} {
            lappend couplings [list $one $two [expr {$value * $scale(C_UNIT)}]]
          } else {
            give_up "$file: unread capacitance: $line"
          }
        }
        RES {
          if {![regexp {^[0-9]+\s+(\S+)\s+(\S+)\s+([-+0-9.eE]+)$} $line -> one two value]
              || ![string is double -strict $value]} {
            give_up "$file: unread resistance: $line"
          }
          lappend resistors [list $one $two [expr {$value * $scale(R_UNIT)}]]
        }
        default {
          give_up "$file: unread line outside a section: $line"
        }
      }
    }
    if {![llength $ports]} {
      give_up "$file: a port net at offset $start names no port"
    }

    # A coupling cap counts on whichever of its nodes belongs to this net
    set own [dict keys $caps]
    foreach resistor $resistors {
      lappend own {*}[lrange $resistor 0 1]
    }
    foreach connection $connections {
      lappend own [lindex $connection 0]
    }
    foreach {port port_node port_direction} $ports {
      lappend own $port_node
    }
    foreach coupling $couplings {
      lassign $coupling one two value
      set node [expr {$one in $own ? $one : ($two in $own ? $two : "")}]
      if {$node eq ""} {
        give_up "$file: a coupling cap of port [lindex $ports 0] joins none of its nodes"
      }
      add_cap caps $node $value
    }
    foreach {port port_node port_direction} $ports {
      dict set nets $port [list $port_direction $port_node $caps $resistors $connections]
    }
  }
  return $nets
}

# The net as a tree from one node: parent and resistor of every node, and the nodes in the
# order found. Resistors that close a loop or stand apart are left out and counted.
proc net_tree {resistors root} {
  global loops
  set neighbours {}
  foreach resistor $resistors {
    lassign $resistor one two ohms
    dict lappend neighbours $one [list $two $ohms]
    dict lappend neighbours $two [list $one $ohms]
  }
  set parent [dict create $root {}]
  set order [list $root]
  for {set index 0} {$index < [llength $order]} {incr index} {
    set node [lindex $order $index]
    if {![dict exists $neighbours $node]} {
      continue
    }
    foreach next [dict get $neighbours $node] {
      lassign $next other ohms
      if {[dict exists $parent $other]} {
        continue
      }
      dict set parent $other [list $node $ohms]
      lappend order $other
    }
  }
  incr loops [expr {[llength $resistors] - [llength $order] + 1}]
  list $parent $order
}

# Capacitance below every node of a tree, with the pin caps
proc tree_loads {parent order caps} {
  set below {}
  foreach node $order {
    dict set below $node [expr {[dict exists $caps $node] ? [dict get $caps $node] : 0.0}]
  }
  foreach node [lreverse $order] {
    set up [lindex [dict get $parent $node] 0]
    if {$up ne ""} {
      dict set below $up [expr {[dict get $below $up] + [dict get $below $node]}]
    }
  }
  return $below
}

# Resistors from a node up to the root of its tree, each with the capacitance below it
proc path_up {parent below node} {
  set path {}
  while {[set step [dict get $parent $node]] ne {}} {
    lassign $step up ohms
    lappend path [list $ohms [dict get $below $node]]
    set node $up
  }
  return $path
}

# Elmore figures of a port net inside its partition, in ohm, pF and ps, with the pin caps of its
# connections. Output: {internal R C}, where the port sees internal + R * (load outside). Input:
# the delay from the port node to each load, by instance/pin.
proc port_elmore {net pin_caps} {
  lassign $net direction port_node caps resistors connections
  set driver ""
  foreach connection $connections {
    lassign $connection node pin_direction name
    if {![dict exists $pin_caps $name]} {
      return -code error "the netlist has no pin $name"
    }
    add_cap caps $node [dict get $pin_caps $name]
    if {$pin_direction eq "O"} {
      set driver $node
    }
  }
  set total [tcl::mathop::+ 0.0 {*}[dict values $caps]]
  if {$direction eq "O"} {
    if {$driver eq ""} {
      return -code error "no driver in the partition"
    }
    lassign [net_tree $resistors $driver] parent order
    if {![dict exists $parent $port_node]} {
      return [list 0.0 0.0 $total]
    }
    set below [tree_loads $parent $order $caps]
    set internal 0.0
    set ohms_up 0.0
    foreach step [path_up $parent $below $port_node] {
      lassign $step ohms load
      set internal [expr {$internal + $ohms * $load}]
      set ohms_up [expr {$ohms_up + $ohms}]
    }
    return [list $internal $ohms_up $total]
  }
  lassign [net_tree $resistors $port_node] parent order
  set below [tree_loads $parent $order $caps]
  set delays {}
  foreach connection $connections {
    lassign $connection node pin_direction name
    set delay 0.0
    if {[dict exists $parent $node]} {
      foreach step [path_up $parent $below $node] {
        lassign $step ohms load
        set delay [expr {$delay + $ohms * $load}]
      }
    }
    dict set delays $name $delay
  }
  return $delays
}

# Leaf pins and top ports on the net of a hierarchical pin
proc net_pins {pin} {
  set pins {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

# A finite arrival or required time, or empty
proc timed {pin property} {
  set value [get_property $pin $property]
  expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : ""}
}

# Elmore delay from driver to load in ps, at one edge and side
proc elmore {driver load edge side} {
  expr {[sta::find_elmore $driver $load $edge $side] * 1e12}
}

# Arrival at an output pin, latest or earliest. The timer's wire delay from the driver is shared
# out at the pin in the ratio of the Elmore delays: figures are those of port_elmore.
proc output_at_pin {driver outside figures edge extreme} {
  global scene
  set start [timed $driver arrival_${extreme}_$edge]
  if {$start eq ""} {
    return ""
  }
  lassign $figures internal ohms_up own
  set load_outside [expr {max([sta::Net_capacitance [$driver net] $scene $extreme] * 1e12 - $own, 0.0)}]
  set ratios {}
  foreach load $outside {
    set end [timed $load arrival_${extreme}_$edge]
    set full [elmore $driver $load $edge $extreme]
    if {$end ne "" && $full > 1e-3} {
      lappend ratios [expr {($end - $start) / $full}]
    }
  }
  set ratio [expr {[llength $ratios] ? [tcl::mathfunc::$extreme {*}$ratios] : 1.0}]
  expr {$start + ($internal + $ohms_up * $load_outside) * $ratio}
}

# Time at an output pin by which the outside needs it (max) or until which it needs it held (min),
# with the load that sets it: each outside load's required time less the wire's delay from the pin
proc output_required_at_pin {outside at_pin edge extreme} {
  set found ""
  foreach load $outside {
    set end [timed $load arrival_${extreme}_$edge]
    set required [timed $load required_${extreme}_$edge]
    if {$end eq "" || $required eq ""} {
      continue
    }
    set at [expr {$required - ($end - $at_pin)}]
    if {$found eq "" || ($extreme eq "max" ? $at < [lindex $found 0] : $at > [lindex $found 0])} {
      set found [list $at $load]
    }
  }
  return $found
}

# Latest (max) or earliest (min) arrival at an input pin that its loads accept, with the load
# that sets it and the arrival at the pin itself: the load's required time, and its arrival,
# less the wire's share inside the partition
proc input_at_pin {driver inside figures instance edge extreme} {
  set start [timed $driver arrival_${extreme}_$edge]
  if {$start eq ""} {
    return ""
  }
  set found ""
  set arrival ""
  foreach load $inside {
    set end [timed $load arrival_${extreme}_$edge]
    set required [timed $load required_${extreme}_$edge]
    if {$end eq "" || $required eq ""} {
      continue
    }
    set name [string range [get_full_name $load] [string length $instance/] end]
    set full [elmore $driver $load $edge $extreme]
    set part [expr {$full > 1e-3 ? min(1.0, [dict get $figures $name] / $full) : 0.0}]
    set at_pin [expr {$required - ($end - $start) * $part}]
    if {$found eq "" || ($extreme eq "max" ? $at_pin < [lindex $found 0] : $at_pin > [lindex $found 0])} {
      set found [list $at_pin $load]
    }
    set reached [expr {$end - ($end - $start) * $part}]
    if {$arrival eq "" || ($extreme eq "max" ? $reached > $arrival : $reached < $arrival)} {
      set arrival $reached
    }
  }
  if {$found ne ""} {
    lappend found $arrival
  }
  return $found
}

# Where the worst path at a judged pin leaves the partition, or empty when it stays inside: back
# from an output's driver to its launch, or on from an input's load to its capture
proc path_outside {instance side leaf edge extreme} {
  if {$side eq "output"} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$leaf vertices] 0] $edge $extreme]
    foreach pin [$path pins] {
      if {[sta::is_clock $pin]} {
        set name [get_full_name $pin]
        return [expr {[string match $instance/* $name] ? "" : $name}]
      }
      if {![string match $instance/* [get_full_name $pin]]} {
        return [get_full_name $pin]
      }
    }
    return "an input port"
  }
  set ends [find_timing_paths -${edge}_through $leaf -path_delay $extreme -group_path_count 1]
  if {![llength $ends]} {
    return "no path"
  }
  set name [get_full_name [get_property [lindex $ends 0] endpoint]]
  expr {[string match $instance/* $name] ? "" : $name}
}

# The common part of the clock paths of the worst path through a pin, which varies only once, as
# the flat timer counts it. Required times at pins already hold it, arrivals don't.
proc common_path {through edge kind} {
  set ends [find_timing_paths -${edge}_through $through -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -group_path_count 1]
  if {![llength $ends]} {
    return 0.0
  }
  expr {abs([[lindex $ends 0] check_crpr]) * 1e12}
}

set partitions {u_slice0 phu_slice u_slice1 phu_slice u_slice2 phu_slice u_slice3 phu_slice u_endpoint phu_endpoint}
set loops 0

# Output pin at the end of a partition's root: from the first cell on its clock pin, on through
# each cell whose output drives exactly one cell, to the first that drives more. Empty where the
# pin reaches more than one cell, as before a clock tree is built.
proc root_end {instance} {
  set cells {}
  foreach leaf [net_pins [get_pins $instance/clk]] {
    if {[string match $instance/* [get_full_name $leaf]] && [$leaf is_load]} {
      lappend cells $leaf
    }
  }
  if {[llength $cells] != 1} {
    return ""
  }
  set input [lindex $cells 0]
  while 1 {
    set output [get_pins -quiet -of_objects [$input instance] -filter "direction == output"]
    if {[llength $output] != 1} {
      give_up "no single output on the root cell [get_full_name [$input instance]] of $instance"
    }
    set loads {}
    foreach leaf [net_pins $output] {
      if {[$leaf is_load]} {
        lappend loads $leaf
      }
    }
    if {[llength $loads] != 1} {
      return $output
    }
    set input [lindex $loads 0]
  }
}

# Reference of each partition's port delays, as its constraints pick it: of its rising-edge
# registers without SRAMs and clock gates, the one whose clock lies nearest their mean, each
# taken halfway between early and late
set macros [lmap lib $::env(MACRO_LIB_FILES) {file rootname [file tail $lib]}]
set registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set instance [level_of [get_full_name $pin]]
  if {$instance eq "top"} {
    continue
  }
  set cell [$pin instance]
  if {[get_property $cell ref_name] in $macros} {
    continue
  }
  set gate 0
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  set early [timed $pin arrival_min_rise]
  set late [timed $pin arrival_max_rise]
  if {$gate || $early eq "" || $late eq ""} {
    continue
  }
  dict lappend registers $instance [list [expr {($early + $late) / 2.0}] $early $late [get_full_name $pin]]
}

# A partition's own timing has its reference's clock late for setup and early for hold, and its
# capturing registers the other way round, where flat the top's part of the tree varies as well.
# Each side of a crossing is therefore counted from the reference with the top's part of the
# tree at the extreme that the flat timer gives the partition's own registers there.
foreach {instance module} $partitions {
  if {![dict exists $registers $instance]} {
    give_up "no clocked register in $instance"
  }
  set times [dict get $registers $instance]
  set mean($instance) [expr {[tcl::mathop::+ {*}[lmap time $times {lindex $time 0}]] / [llength $times]}]
  set nearest [lindex [lsort -real -index 0 [lmap time $times {list [expr {abs([lindex $time 0] - $mean($instance))}] {*}$time}]] 0]
  lassign $nearest distance middle early late name

  # Spread of early and late above the partition, at the first cell on its clock pin
  set spread ""
  foreach leaf [net_pins [get_pins $instance/clk]] {
    if {![string match $instance/* [get_full_name $leaf]] || ![$leaf is_load]} {
      continue
    }
    set leaf_early [timed $leaf arrival_min_rise]
    set leaf_late [timed $leaf arrival_max_rise]
    if {$leaf_early ne "" && $leaf_late ne "" && ($spread eq "" || $leaf_late - $leaf_early < $spread)} {
      set spread [expr {$leaf_late - $leaf_early}]
    }
  }
  if {$spread eq ""} {
    give_up "the clock reaches no cell at $instance/clk"
  }
  set reference($instance,input,setup) [expr {$late - $spread}]
  set reference($instance,input,hold) [expr {$early + $spread}]
  # An output is captured in the partition's own timing at the reference's clock early for setup
  # and late for hold, apart from the launching register below the partition's root buffer: it
  # counts from the reference's early (setup) or late (hold) arrival with the part above the end
  # of the root, the top's part included, at the other extreme
  set root [root_end $instance]
  if {$root eq ""} {
    set root_spread $spread
    set root_name $instance/clk
  } else {
    set root_spread [expr {[timed $root arrival_max_rise] - [timed $root arrival_min_rise]}]
    set root_name [get_full_name $root]
  }
  set reference($instance,output,setup) [expr {$early + $root_spread}]
  set reference($instance,output,hold) [expr {$late - $root_spread}]
  puts [format "figure crossing_budgets %s %s reference %s %s early %.1f late %.1f ps, mean of %d registers %.1f ps, spread above the partition %.1f ps, to the end of its root %s %.1f ps" \
    $mode $corner $instance $name $early $late [llength $times] $mean($instance) $spread $root_name $root_spread]
}

# Port nets of each partition from its parasitics
foreach module $modules {
  set port_nets($module) [read_port_nets $parasitics($module)]
}

# Setup is judged at SS and hold at SS and FF, as for the flat timing
set kinds [expr {$corner eq "SS" ? {setup hold} : {hold}}]

# Every pin of every partition copy. Worst figures by group, side and kind are kept as
# {slack share limit budget pin leaf edge}, also by partition copy, and by group, side, kind and
# partition copy what the outside asks as {ps pin leaf edge} and the worst slack of the crossing
# through a pin as {ps pin leaf edge}; pins without a timed path are listed by port.
set worst {}
set counts {}
set elmore_cache {}
set outside_asks {}
set crossings {}
set place_shares {}
set budget_of {}
foreach {instance module} $partitions {
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    set side [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]

    # The flat net: driver, and loads inside and outside the partition
    set driver ""
    set driver_inside 0
    set inside {}
    set outside {}
    set clock 0
    foreach leaf [net_pins $pin] {
      if {[sta::is_clock $leaf]} {
        set clock 1
      }
      set in_partition [string match $instance/* [get_full_name $leaf]]
      if {[$leaf is_driver]} {
        set driver $leaf
        set driver_inside $in_partition
      } elseif {[$leaf is_load]} {
        if {$in_partition} {
          lappend inside $leaf
        } else {
          lappend outside $leaf
        }
      }
    }
    if {$clock} {
      continue
    }

    # Budget: the last delays of the constraints that name the port
    lassign [port_budget $module $side $port] group least most
    if {$group eq "" || $least eq ""} {
      report_item 0 budgets/$module/$port "$budget_file($module) sets no [expr {$group eq "" ? "-max" : "-min"}] $side delay on this port"
      continue
    }
    set key $module/$group/$side
    dict incr counts $key,pins
    dict set budget_of $key [list $least $most]
    if {$driver eq "" || ($side eq "output" ? [llength $outside] == 0 : [llength $inside] == 0)} {
      dict lappend counts $key,untimed $port
      continue
    }
    if {($side eq "output") != $driver_inside} {
      report_item 0 nets/$instance/$port "the $side pin is driven from [expr {$driver_inside ? "inside" : "outside"}] the partition"
      continue
    }

    # Elmore figures of the port net inside the partition, the same in every copy
    if {![dict exists $elmore_cache $module/$port]} {
      if {![dict exists $port_nets($module) $port]} {
        report_item 0 parasitics/$module/$port "$parasitics($module) has no net at this port"
        continue
      }
      set pin_caps {}
      foreach leaf [concat $driver $inside] {
        set name [get_full_name $leaf]
        if {[string match $instance/* $name]} {
          dict set pin_caps [string range $name [string length $instance/] end] \
            [expr {[[$leaf liberty_port] capacitance rise max] * 1e12}]
        }
      }
      if {[catch {port_elmore [dict get $port_nets($module) $port] $pin_caps} figures]} {
        report_item 0 parasitics/$module/$port "$parasitics($module): $figures"
        continue
      }
      if {$side eq "input"} {
        set missing {}
        foreach name [dict keys $pin_caps] {
          if {![dict exists $figures $name]} {
            lappend missing $name
          }
        }
        if {[llength $missing]} {
          report_item 0 parasitics/$module/$port "$parasitics($module) leaves out the loads [join $missing {, }]"
          continue
        }
      }
      dict set elmore_cache $module/$port $figures
    }
    set figures [dict get $elmore_cache $module/$port]

    # Share and slack at each edge, and what the outside asks of the pin; the worse edge counts
    foreach kind $kinds {
      set extreme [expr {$kind eq "setup" ? "max" : "min"}]
      set start $reference($instance,$side,$kind)
      set found ""
      set asked ""
      foreach edge {rise fall} {
        if {$side eq "output"} {
          set at_pin [output_at_pin $driver $outside $figures $edge $extreme]
          set leaf $driver
          set needed ""
          set margin ""
          if {$at_pin ne ""} {
            lassign [output_required_at_pin $outside $at_pin $edge $extreme] needed through
          }
          if {$needed ne ""} {
            set margin [expr {$kind eq "setup" ? $needed - $at_pin : $at_pin - $needed}]
            set needed [expr {$kind eq "setup" ? $start + $period - $uncertainty(setup) - $needed : $start + $uncertainty(hold) - $needed}]
          }
        } else {
          lassign [input_at_pin $driver $inside $figures $instance $edge $extreme] at_pin leaf reached
          set needed [expr {$at_pin eq "" ? "" : $reached - $start}]
          set margin [expr {$at_pin eq "" ? "" : ($kind eq "setup" ? $at_pin - $reached : $reached - $at_pin)}]
          set through $leaf
        }
        if {$margin ne "" && (![dict exists $crossings $key $kind $instance] || $margin < [lindex [dict get $crossings $key $kind $instance] 0])} {
          dict set crossings $key $kind $instance [list $margin $instance/$port $through $edge]
        }
        if {$needed ne "" && ($asked eq "" || ($kind eq "setup" ? $needed > [lindex $asked 0] : $needed < [lindex $asked 0]))} {
          set asked [list $needed $instance/$port $through $edge]
        }
        if {$at_pin eq ""} {
          continue
        }
        set after [expr {$at_pin - $start}]
        switch -- $side,$kind {
          output,setup {
            set share $after
            set limit [expr {$period - $uncertainty(setup) - $most}]
            set slack [expr {$limit - $share}]
          }
          output,hold {
            set share $after
            set limit [expr {$uncertainty(hold) - $least}]
            set slack [expr {$share - $limit}]
          }
          input,setup {
            set share [expr {$period - $uncertainty(setup) - $after}]
            set limit [expr {$period - $uncertainty(setup) - $most}]
            set slack [expr {$limit - $share}]
          }
          input,hold {
            set share $after
            set limit $least
            set slack [expr {$limit - $share}]
          }
        }
        if {$found eq "" || $slack < [lindex $found 0]} {
          set found [list $slack $share $limit [expr {$kind eq "setup" ? $most : $least}] $instance/$port $leaf $edge]
        }
      }
      if {$asked ne ""} {
        if {![dict exists $outside_asks $key $kind $instance]
            || ($kind eq "setup" ? [lindex $asked 0] > [lindex [dict get $outside_asks $key $kind $instance] 0] : [lindex $asked 0] < [lindex [dict get $outside_asks $key $kind $instance] 0])} {
          dict set outside_asks $key $kind $instance $asked
        }
      }
      if {$found eq ""} {
        dict lappend counts $key,untimed,$kind $port
        continue
      }
      dict incr counts $key,timed,$kind
      if {![dict exists $worst $key,$kind] || [lindex $found 0] < [lindex [dict get $worst $key,$kind] 0]} {
        dict set worst $key,$kind $found
      }
      if {![dict exists $place_shares $key $kind $instance] || [lindex $found 0] < [lindex [dict get $place_shares $key $kind $instance] 0]} {
        dict set place_shares $key $kind $instance $found
      }
    }
  }
}
if {$loops} {
  puts "figure crossing_budgets $mode $corner $loops resistors of port nets, in loops or apart, were left out"
}

# Verdict by group, on its worst pin. Where no pin of a group has a timed path in this mode
# (the scan ports in mode func), the group is named and judged on nothing.
set judged 0
set keys {}
foreach entry [dict keys $counts *,pins] {
  lappend keys [string range $entry 0 end-5]
}
foreach key [lsort $keys] {
  set pins [dict get $counts $key,pins]
  foreach kind $kinds {
    set timed [expr {[dict exists $counts $key,timed,$kind] ? [dict get $counts $key,timed,$kind] : 0}]
    set untimed {}
    foreach entry [list $key,untimed $key,untimed,$kind] {
      if {[dict exists $counts $entry]} {
        lappend untimed {*}[dict get $counts $entry]
      }
    }
    set untimed [lsort -unique $untimed]
    set note [expr {[llength $untimed] ? [format ", untimed: %d ports such as %s" [llength $untimed] [join [lrange $untimed 0 2] {, }]] : ""}]
    if {!$timed} {
      puts [format "figure crossing_budgets %s %s %s %s: no timed path through its %d pins%s" $mode $corner $key $kind $pins $note]
      continue
    }
    incr judged
    set side [lindex [split $key /] end]
    foreach instance [lsort [dict keys [dict get $place_shares $key $kind]]] {
      lassign [dict get $place_shares $key $kind $instance] slack share limit budget at leaf edge
      set common [expr {$side eq "input" ? [common_path $leaf $edge $kind] : 0.0}]
      puts [format "figure crossing_budgets %s %s share %s %s %s %.1f ps, slack %.1f ps at %s" $mode $corner $key $kind $instance \
        [expr {$share + $common}] [expr {$slack - $common}] $at]
    }
    lassign [dict get $worst $key,$kind] slack share limit budget at leaf edge

    # An input's share counts from its loads' required times, which hold the common clock path
    # of the crossing; the partition's own timing has none.
    if {$side eq "input"} {
      set common [common_path $leaf $edge $kind]
      set share [expr {$share + $common}]
      set slack [expr {$slack - $common}]
    }
    set extreme [expr {$kind eq "setup" ? "max" : "min"}]
    set instance [lindex [split $at /] 0]
    set away [path_outside $instance $side $leaf $edge $extreme]
    if {$away ne ""} {
      report_item 0 $key/$kind/$mode/$corner [format "the worst pin %s (slack %.1f ps) lies on a path through the partition, at %s, which no one budget judges" $at $slack $away]
      continue
    }
    set relation [expr {$kind eq "hold" && $side eq "output" ? "at least" : "at most"}]
    report_item [expr {$slack >= 0}] $key/$kind/$mode/$corner \
      [format "share %.1f ps, %s %.1f ps (budget %.1f ps), slack %.1f ps at %s, %d of %d pins timed%s" \
        $share $relation $limit $budget $slack $at $timed $pins $note]
  }
}

# What the outside asks of each group at each place, and the budget against the worst place.
# For setup that is the latest arrival at an input and the output delay that the outside needs,
# for hold the earliest arrival at an input and the output delay that the outside allows, each
# in ps after the partition's reference.
foreach key [lsort [dict keys $outside_asks]] {
  lassign [dict get $budget_of $key] least most
  foreach kind $kinds {
    if {![dict exists $outside_asks $key $kind]} {
      continue
    }
    incr judged
    set worst_ask ""
    foreach instance [lsort [dict keys [dict get $outside_asks $key $kind]]] {
      lassign [dict get $outside_asks $key $kind $instance] value at through edge
      set common 0.0
      if {[lindex [split $key /] end] eq "input"} {
        set common [common_path $through $edge $kind]
      }
      set value [expr {$kind eq "setup" ? $value - $common : $value + $common}]
      if {[dict exists $crossings $key $kind $instance]} {
        lassign [dict get $crossings $key $kind $instance] margin pin
        puts [format "figure crossing_budgets %s %s crossing %s %s %s slack %.1f ps at %s" \
          $mode $corner $key $kind $instance $margin $pin]
      }
      puts [format "figure crossing_budgets %s %s asked %s %s %s %.1f ps at %s, %.1f ps of common clock path given back" \
        $mode $corner $key $kind $instance $value $at $common]
      if {$worst_ask eq "" || ($kind eq "setup" ? $value > [lindex $worst_ask 0] : $value < [lindex $worst_ask 0])} {
        set worst_ask [list $value $at]
      }
    }
    lassign $worst_ask value at
    set budget [expr {$kind eq "setup" ? $most : $least}]
    set margin [expr {$kind eq "setup" ? $budget - $value : $value - $budget}]
    report_item [expr {$margin >= 0}] $key/$kind/outside/$mode/$corner \
      [format "asked %.1f ps at %s, budget %.1f ps %s, margin %.1f ps" $value $at $budget \
        [expr {$kind eq "setup" ? "at least that" : "at most that"}] $margin]
  }
}
if {!$judged} {
  report_item 0 crossings/$mode/$corner "no crossing was timed"
}

finish
