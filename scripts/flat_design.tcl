# The unit flat at one corner and mode, from every level's sign-off run, for the flat checks

set_thread_count 4
set corner $::env(CORNER)
set mode $::env(MODE)
set results $::env(FLAT_DIR)
file mkdir $results
set failures 0

proc report_item {passed name text} {
  global failures check
  if {!$passed} {
    incr failures
  }
  puts [format "%s %s/%s: %s" [expr {$passed ? "PASS" : "FAIL"}] $check $name $text]
}

proc finish {} {
  global failures check
  set title [string toupper [string map {_ " "} $check]]
  puts [expr {$failures ? "$title FAIL $failures items" : "$title PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

# A check that misses an input can judge nothing, so it stops there
proc give_up {text} {
  report_item 0 inputs $text
  finish
}

# Partition instance of a pin's full name, or top
proc level_of {name} {
  if {[regexp {^(u_slice[0-3]|u_endpoint)/} $name -> instance]} {
    return $instance
  }
  return top
}

# Inputs
foreach lib $::env(LIB_FILES) {
  if {![string match *_${corner}_* [file tail $lib]]} {
    give_up "$lib is not a library of corner $corner"
  }
}
set levels {phu_slice phu_endpoint eyre_phu}
set partitions {u_slice0 phu_slice u_slice1 phu_slice u_slice2 phu_slice u_slice3 phu_slice u_endpoint phu_endpoint}
foreach level $levels {
  if {![info exists ::env(OUT_$level)]} {
    give_up "OUT_$level names no sign-off folder of $level"
  }
  set netlist($level) $::env(OUT_$level)/layout/final.v
  set parasitics($level) $::env(OUT_$level)/parasitics/$corner.spef
  foreach file [list $netlist($level) $parasitics($level)] {
    if {![file isfile $file] || [file size $file] == 0} {
      give_up "$file is missing or empty"
    }
  }
}
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints/eyre_phu.$mode.sdc"}]
if {![file isfile $constraints]} {
  give_up "no constraints $constraints for mode $mode"
}

# Kit
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# Netlists, partitions first. They are linked with their hierarchy, so that each copy keeps its
# instance for its parasitics. Copies after the first take a module name of their own, such as
# phu_slice_u_slice1.
foreach level $levels {
  read_verilog $netlist($level)
}
link_design -hier eyre_phu
foreach {instance level} $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ni [list $level ${level}_$instance]} {
    give_up "the top holds no $instance of $level"
  }
  if {![llength [get_cells -quiet $instance/*]]} {
    give_up "$instance is empty: the top's netlist defines $level again"
  }
}

# Parasitics: the top's, then each partition copy's under its instance
read_spef $parasitics(eyre_phu)
foreach {instance level} $partitions {
  read_spef -path $instance $parasitics($level)
}

# Every loaded net carries parasitics. A driver without them whose net has no load is left alone.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set counted 0
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $name -> number partly]} {
    incr counted
    continue
  }
  if {$counted == 0} {
    give_up "unread line of the parasitics annotation report: $name"
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    give_up "the parasitics annotation report names $name, which is no pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {$counted != 2} {
  give_up "the parasitics annotation report has $counted of its 2 counts"
}
set unannotated {}
foreach name $missing {
  dict lappend unannotated [level_of $name] $name
}
foreach {instance level} [concat $partitions top eyre_phu] {
  set here [expr {[dict exists $unannotated $instance] ? [dict get $unannotated $instance] : {}}]
  report_item [expr {![llength $here]}] parasitics/$instance/$corner \
    [format "%d loaded nets without parasitics, or with part of them, from %s%s" [llength $here] \
      $parasitics($level) [expr {[llength $here] ? ", such as [join [lrange $here 0 2] {, }]" : ""}]]
}

# The top's constraints. Their port budgets count from the mean clock arrival once the tree is
# built, which flat is the mean over the registers of every level.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# The top's constraints hold no SRAM derate, as the top has no SRAM of its own. Flat, the slices'
# SRAMs take the 10% of their typical-only view, as in the slice's constraints.
foreach macro {fakeram7_64x256 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Late arrival of the rising clock edge at every register and SRAM clock pin, and the pins that
# the clock reaches at no time
proc clock_arrivals {} {
  set arrivals {}
  set unclocked {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      dict set arrivals [get_full_name $pin] $arrival
    } else {
      lappend unclocked [get_full_name $pin]
    }
  }
  list $arrivals $unclocked
}
