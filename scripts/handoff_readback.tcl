# Kit and verdict lines for the read-back of hand-off views
source [file join [file dirname [info script]] .. flow lib handoff_load.tcl]

# A verdict names the view by its path in the hand-off folder
proc verdict {result path text} {
  puts "$result [string range $path [string length $::handoff]+1 end]: $text"
}

proc give_up {path message} {
  set text [lindex [split [string trim $message] "\n"] 0]
  if {[regexp {^[A-Z]+-[0-9]+$} $text]} {
    set text "stopped with error $text, see the log"
  }
  verdict FAIL $path $text
  exit 1
}

proc physical_master {master} {
  set type [$master getType]
  expr {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]}
}

# Worst setup and hold slack, or a failure where nothing is timed
proc worst_slacks {path} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  if {abs($setup) > 1e20 || abs($hold) > 1e20} {
    give_up $path "no timed path"
  }
  format "setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold
}
