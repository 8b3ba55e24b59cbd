# SLVT share of the standard cells, per level and for the whole unit
#
#   LEVEL=phu_slice DEF=build/phu_slice/placed.def openroad -no_init -exit scripts/check_vt_share.tcl
#   LEVEL=all DEF="build/phu_slice/placed.def build/phu_endpoint/placed.def build/eyre_phu/placed.def" ...
#
# DEF lists one DEF for each level checked; BLOCK_LEFS lists the partitions'
# abstracts for the top. Exit status 1 on any FAIL.

set level $::env(LEVEL)
set def_files $::env(DEF)
set platform $::env(FLOW_HOME)/platforms/asap7
set slvt_limit 28.0
set levels {phu_slice phu_endpoint eyre_phu}
set failures 0

source [file join [file dirname [info script]] check_items.tcl]

proc share_text {counts} {
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set parts {}
  foreach {flavour label} {SL SLVT L LVT R RVT} {
    set count [dict get $counts $flavour]
    lappend parts [format "%s %d (%.1f%%)" $label $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
  }
  list $total [format %.2f [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]] [join $parts ", "]
}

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

set wanted [expr {$level eq "all" ? $levels : [list $level]}]

# Count each DEF in turn, then drop it from the database
# Taps, fill and decap are left out: they hold no logic and take the Vt of the flow's fixed lists, so they would only dilute the share.
set physical_only {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
array set counts {}
array set blocks {}
foreach def_file $def_files {
  read_def $def_file
  set block [ord::get_db_block]
  set name [$block getName]
  set tally [dict create L 0 R 0 SL 0]
  set left_out 0
  set unplaced 0
  set unknown {}
  set instanced {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr instanced [$master getName]
      continue
    }
    if {[$master getType] in $physical_only} {
      incr left_out
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr tally $flavour
    } else {
      lappend unknown "[$inst getName] ([$master getName])"
    }
  }
  odb::dbChip_destroy [[ord::get_db] getChip]

  if {$name ni $wanted} {
    report_item inputs/$name 1 problems "at most" 0 "a DEF of $name where LEVEL is $level"
    continue
  }
  if {[info exists counts($name)]} {
    report_item inputs/$name 1 problems "at most" 0 "given twice, in $def_file"
    continue
  }
  set counts($name) $tally
  set blocks($name) $instanced
  lassign [share_text $tally] total share text
  set problems {}
  if {$total == 0} {
    lappend problems "no standard cells"
  }
  if {$unplaced} {
    lappend problems "$unplaced cells not placed"
  }
  if {[llength $unknown]} {
    lappend problems "[llength $unknown] cells of no known Vt, such as [lrange $unknown 0 2]"
  }
  report_item cells/$name [llength $problems] problems "at most" 0 \
    "$total cells counted, $left_out taps and fill left out[expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"
  report_item slvt/$name $share % "at most" $slvt_limit "$text of $total cells"
}

# Every level asked for
foreach name $wanted {
  if {![info exists counts($name)]} {
    report_item inputs/$name 1 problems "at most" 0 "no DEF of $name among: $def_files"
  }
}

# The unit: each partition as many times as the top instances it
if {$level eq "all" && [info exists counts(eyre_phu)]} {
  set unit $counts(eyre_phu)
  set instances {}
  set problems {}
  dict for {master number} $blocks(eyre_phu) {
    if {$master ni $levels} {
      continue
    }
    lappend instances "$number $master"
    if {![info exists counts($master)]} {
      lappend problems "no DEF of $master"
      continue
    }
    foreach flavour {L R SL} {
      dict incr unit $flavour [expr {$number * [dict get $counts($master) $flavour]}]
    }
  }
  if {![llength $instances]} {
    lappend problems "the top instances no partition"
  }
  report_item levels/unit [llength $problems] problems "at most" 0 \
    "top with [join $instances {, }][expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"
  if {![llength $problems]} {
    lassign [share_text $unit] total share text
    report_item slvt/unit $share % "at most" $slvt_limit "$text of $total cells"
  }
}

report_verdict "SLVT SHARE"
