# Read-back of a level's hand-off netlist, constraints and parasitics in the timer
source [file join [file dirname [info script]] handoff_readback.tcl]

set netlist $::env(NETLIST)
set constraints $::env(SDC_FILE)
set parasitics $::env(SPEF)

# Netlist against the kit and the partitions' views
if {[catch {read_verilog $netlist} message] || [catch {link_design $level} message]} {
  give_up $netlist $message
}
set instances 0
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  incr instances
  if {[physical_master [$inst getMaster]]} {
    incr physical
  }
}
if {$::env(PHYSICAL) && $physical == 0} {
  give_up $netlist "no fill, decap or tap cells among $instances instances"
}
if {!$::env(PHYSICAL) && $physical > 0} {
  give_up $netlist "$physical fill, decap or tap cells among $instances instances"
}
verdict PASS $netlist "linked, $instances instances, $physical of them fill, decap or tap"

# Constraints, which must read without a warning
if {[catch {with_output_to_variable messages {read_sdc $constraints}} message]} {
  give_up $constraints $message
}
puts $messages
set warnings [regexp -all -line -inline {^\[WARNING.*$} $messages]
if {[llength $warnings]} {
  give_up $constraints "[llength $warnings] warnings on reading, such as [lindex $warnings 0]"
}
if {[llength [all_clocks]] == 0} {
  give_up $constraints "no clock"
}

# Parasitics
if {$parasitics ne ""} {
  if {[catch {read_spef $parasitics} message]} {
    give_up $parasitics $message
  }
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  puts $annotation
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partly]} {
    give_up $parasitics "unread annotation report: [string trim $annotation]"
  }
  # Only a driver whose net has no load may lack parasitics, such as an
  # unused carry output or SRAM data bit
  set loaded {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      give_up $parasitics "unread driver $name in the annotation report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                       || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] || $partly} {
    give_up $parasitics "[llength $loaded] loaded nets without parasitics and $partly with part of them, such as [lrange $loaded 0 2]"
  }
}

report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
set slacks [worst_slacks $constraints]
if {$parasitics ne ""} {
  verdict PASS $constraints "clocks [lmap clock [all_clocks] {get_name $clock}], $slacks at the $corner corner"
  verdict PASS $parasitics "every loaded net annotated ($unannotated drivers without load or parasitics), $slacks at the $corner corner"
} else {
  verdict PASS $constraints "clocks [lmap clock [all_clocks] {get_name $clock}], $slacks at the $corner corner without parasitics"
}
