# Area of hold buffers against the standard-cell area, per level and for the whole unit,
# on DEFs after clock tree and hold repair
#
#   LEVEL=phu_endpoint DEF=<endpoint DEF> openroad -no_init -exit scripts/check_hold_buffers.tcl
#   LEVEL=all DEF="<slice DEF> <endpoint DEF> <top DEF>" ...
#
# DEF lists one DEF for each level checked; BLOCK_LEFS lists the partitions'
# abstracts for the top. Exit status 1 on any FAIL.

set level $::env(LEVEL)
set def_files $::env(DEF)
set platform $::env(FLOW_HOME)/platforms/asap7
set hold_limit 7.0
set levels {phu_slice phu_endpoint eyre_phu}
set wanted [expr {$level eq "all" ? $levels : [list $level]}]
set failures 0

source [file join [file dirname [info script]] check_items.tcl]

proc hold_text {buffers buffer_area cell_area} {
  set share [format %.2f [expr {$cell_area > 0 ? 100.0 * $buffer_area / $cell_area : 0.0}]]
  list $share [format "%d hold buffers, %.1f um2 of %.1f um2 of cells" $buffers $buffer_area $cell_area]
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

# Measure each DEF in turn, then drop it from the database
# Repair names each hold buffer hold<n>; the placement's setup repair adds some under that name too, and they count.
# Taps, fill and decap are left out of the cell area, as in the SLVT share, since they hold no logic.
set physical_only {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
array set figures {}
array set blocks {}
foreach def_file $def_files {
  read_def $def_file
  set block [ord::get_db_block]
  set name [$block getName]
  set micron [expr {double([$block getDbUnitsPerMicron])}]

  set cell_area 0.0
  set buffer_area 0.0
  set buffers 0
  set odd_buffers {}
  set instanced {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr instanced [$master getName]
      continue
    }
    if {[$master getType] in $physical_only} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      incr buffers
      set buffer_area [expr {$buffer_area + $area}]
      if {![regexp {^(BUF|HB)} [$master getName]]} {
        lappend odd_buffers "[$inst getName] ([$master getName])"
      }
    }
  }

  # A clock tree exists once the clock pin drives only buffers and inverters
  set direct 0
  set drivers 0
  set clock_port [$block findBTerm clk]
  if {$clock_port ne "NULL" && [$clock_port getNet] ne "NULL"} {
    foreach iterm [[$clock_port getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        incr drivers
      } else {
        incr direct
      }
    }
  }
  odb::dbChip_destroy [[ord::get_db] getChip]

  if {$name ni $wanted} {
    report_item inputs/$name 1 problems "at most" 0 "a DEF of $name where LEVEL is $level"
    continue
  }
  if {[info exists figures($name)]} {
    report_item inputs/$name 1 problems "at most" 0 "given twice, in $def_file"
    continue
  }
  set tree [expr {$drivers > 0 && $direct == 0}]
  set figures($name) [list $tree $buffers $buffer_area $cell_area]
  set blocks($name) $instanced

  if {$clock_port eq "NULL"} {
    report_item clock_tree/$name 1 problems "at most" 0 "no clock pin clk in $def_file"
  } elseif {$tree} {
    report_item clock_tree/$name 0 problems "at most" 0 "clk drives $drivers clock buffers and nothing else"
  } else {
    report_item clock_tree/$name 1 problems "at most" 0 "no clock tree yet: clk drives $direct register, gate or block clock pins directly and $drivers buffers"
  }

  lassign [hold_text $buffers $buffer_area $cell_area] share text
  if {!$tree} {
    puts "hold_buffers/$name: not measured, no clock tree yet ($buffers buffers named by hold repair so far)"
    continue
  }
  # No design of this size meets hold after its clock tree without buffers, so none found means no repair ran or it names them otherwise.
  report_item hold_repair/$name $buffers buffers "at least" 1 \
    [expr {$buffers ? "hold repair named $buffers buffers" : "no hold buffers found: hold repair has not run on this DEF, or names its buffers otherwise"}]
  report_item hold_cells/$name [llength $odd_buffers] cells "at most" 0 \
    [expr {[llength $odd_buffers] ? "named as hold buffers but no buffers, such as [lrange $odd_buffers 0 2]" : "every cell named as a hold buffer is a buffer"}]
  if {$buffers} {
    report_item hold_buffers/$name $share % under $hold_limit $text
  }
}

# Every level asked for
foreach name $wanted {
  if {![info exists figures($name)]} {
    report_item inputs/$name 1 problems "at most" 0 "no DEF of $name among: $def_files"
  }
}

# The unit: each partition as many times as the top instances it
if {$level eq "all" && [info exists figures(eyre_phu)]} {
  lassign $figures(eyre_phu) tree buffers buffer_area cell_area
  set instances {}
  set problems {}
  dict for {master number} $blocks(eyre_phu) {
    if {$master ni $levels} {
      continue
    }
    lappend instances "$number $master"
    if {![info exists figures($master)]} {
      lappend problems "no DEF of $master"
      continue
    }
    lassign $figures($master) part_tree part_buffers part_buffer_area part_cell_area
    set tree [expr {$tree && $part_tree}]
    incr buffers [expr {$number * $part_buffers}]
    set buffer_area [expr {$buffer_area + $number * $part_buffer_area}]
    set cell_area [expr {$cell_area + $number * $part_cell_area}]
  }
  if {![llength $instances]} {
    lappend problems "the top instances no partition"
  }
  if {!$tree} {
    lappend problems "no clock tree yet at every level"
  }
  report_item levels/unit [llength $problems] problems "at most" 0 \
    "top with [join $instances {, }][expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"
  lassign [hold_text $buffers $buffer_area $cell_area] share text
  if {![llength $problems] && $buffers} {
    report_item hold_buffers/unit $share % under $hold_limit $text
  }
}

report_verdict "HOLD BUFFERS"
