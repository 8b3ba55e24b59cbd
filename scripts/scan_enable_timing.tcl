# Mode shift timing from scan_en on a level's layout after the clock stage
set fast_corner 1
source [file join [file dirname [info script]] .. flow lib load.tcl]

# SCAN_ENABLE_ODB names another layout than cts.odb, SCAN_ENABLE_SPEF its
# parasitics at the slow corner in place of estimates, and SCAN_ENABLE_TREE=1
# builds the tree before the second report
set odb [expr {[info exists ::env(SCAN_ENABLE_ODB)] ? $::env(SCAN_ENABLE_ODB) : "$results/cts.odb"}]
read_db $odb
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use SDFHx*_ASAP7_75t_L
unset_dont_use HB*xp67_ASAP7_75t_L
set ::clock_tree_built 1
read_sdc [file join $flow .. constraints $level.shift.sdc]
set_propagated_clock [all_clocks]
set spef [expr {[info exists ::env(SCAN_ENABLE_SPEF)] ? $::env(SCAN_ENABLE_SPEF) : ""}]
if {$spef ne ""} {
  read_spef -corner slow $spef
}

# Cells and depth of the cone behind the port, sinks and the latest of them
proc scan_enable_report {label} {
  global level spef
  if {$spef eq ""} {
    estimate_parasitics -placement
  }
  set block [ord::get_db_block]
  set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
  set cells 0
  set depth 0
  set sinks {}
  set dont_touch 0
  set worst_slew 0.0
  while {[llength $pending]} {
    lassign [lindex $pending end] net stage
    set pending [lrange $pending 0 end-1]
    incr dont_touch [$net isDoNotTouch]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        incr cells
        set depth [expr {max($depth, $stage + 1)}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set worst_slew [expr {max($worst_slew, [get_property [sta::db_to_sta_pin $output] slew_max])}]
            lappend pending [list [$output getNet] [expr {$stage + 1}]]
          }
        }
      } else {
        lappend sinks [sta::db_to_sta_pin $iterm]
      }
    }
  }
  set start [get_property [get_ports scan_en] arrival_max_rise]
  set latest -Inf
  set enable_slack Inf
  foreach pin $sinks {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    if {[get_property $pin name] eq "SE"} {
      set enable_slack [expr {min($enable_slack, [get_property $pin slack_max])}]
    }
  }
  set setup [get_property [get_ports scan_en] slack_max]
  set hold [get_property [get_ports scan_en] slack_min]
  puts [format "figure %s %s scan_en: %d buffers and inverters, %d deep, %d nets held, %d sinks, latest %.1f ps after the port, slew at most %.1f ps, shift setup slack %.1f ps (%.1f ps at the SE pins), hold slack %.1f ps" \
    $level $label $cells $depth $dont_touch [llength $sinks] [expr {$latest - $start}] $worst_slew $setup $enable_slack $hold]
  report_checks -from [get_ports scan_en] -path_delay max -corner slow -format end -group_path_count 5
  report_checks -from [get_ports scan_en] -path_delay min -format end -group_path_count 5
}

scan_enable_report before
if {[info exists ::env(SCAN_ENABLE_TREE)] && $::env(SCAN_ENABLE_TREE)} {
  source $flow/lib/scan_enable_tree.tcl
  scan_enable_report after
  report_checks -from [get_ports scan_en] -path_delay max -corner slow -fields {slew cap fanout} -digits 1
}
