# Read-back of a level's hand-off abstract and timing model at one corner,
# as the only block of a wrapper whose ports are the abstract's pins
source [file join [file dirname [info script]] handoff_readback.tcl]

set abstract $handoff/$level/$level.lef
set model $handoff/$level/${level}_$corner.lib

# Abstract
if {[catch {read_lef $abstract} message]} {
  give_up $abstract $message
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  give_up $abstract "no block $level"
}
set pins [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set size [format "%.3f x %.3f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]

# Timing model, pin for pin against the abstract
if {[catch {read_liberty $model} message]} {
  give_up $model $message
}
if {[llength [get_lib_cells -quiet */$level]] == 0} {
  give_up $model "no cell $level"
}
set model_pins [dict create]
foreach pin [get_lib_pins */$level/*] {
  dict set model_pins [get_name $pin] 1
}
set missing_in_model [lmap name [dict keys $pins] {expr {[dict exists $model_pins $name] ? [continue] : $name}}]
set missing_in_abstract [lmap name [dict keys $model_pins] {expr {[dict exists $pins $name] ? [continue] : $name}}]
if {[llength $missing_in_abstract]} {
  give_up $abstract "[llength $missing_in_abstract] pins of the timing model missing, such as [lrange [lsort $missing_in_abstract] 0 2]"
}
verdict PASS $abstract "block $level of $size, [dict size $pins] signal pins"
if {[llength $missing_in_model]} {
  give_up $model "[llength $missing_in_model] pins of the abstract missing, such as [lrange [lsort $missing_in_model] 0 2]"
}

# Wrapper, buses by their bit range
set ports [dict create]
dict for {name direction} $pins {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict set ports $base direction $direction
    dict lappend ports $base bits $bit
  } else {
    dict set ports $name direction $direction
  }
}
set declarations {}
set connections {}
dict for {name port} $ports {
  set range ""
  if {[dict exists $port bits]} {
    set bits [lsort -integer [dict get $port bits]]
    set range "\[[lindex $bits end]:[lindex $bits 0]\] "
  }
  lappend declarations "  [dict get $port direction] $range$name;"
  lappend connections "    .$name\($name\)"
}
set wrapper $handoff/work/${level}_${corner}_wrapper.v
set channel [open $wrapper w]
puts $channel "module ${level}_wrapper ([join [dict keys $ports] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $level block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel

if {[catch {read_verilog $wrapper} message] || [catch {link_design ${level}_wrapper} message]} {
  give_up $model "wrapper does not link: $message"
}

# The level's own constraints, whose port delays count from the clock edge
# here, since the model holds the insertion delay of the tree
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  give_up $model "constraints do not apply: $message"
}
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
verdict PASS $model "cell $level, [dict size $model_pins] pins, [worst_slacks $model] at the $corner corner"
