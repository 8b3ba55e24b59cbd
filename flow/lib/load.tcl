# Kit, level settings and libraries
set level $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set flow [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(PLATFORM_DIR)

source $flow/$level/setup.tcl
source [file dirname $results]/outline.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
# The clock and route stages repair hold at the fast corner too, so they
# load it beside the slow one. The SRAMs have one view, used at both.
if {[info exists fast_corner] && $fast_corner} {
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}

# Views of the partitions that this level holds
if {[info exists partitions]} {
  foreach partition $partitions {
    read_lef [file dirname $results]/$partition/$partition.lef
    if {[info exists fast_corner] && $fast_corner} {
      read_liberty -corner slow [file dirname $results]/$partition/${partition}_slow.lib
      read_liberty -corner fast [file dirname $results]/$partition/${partition}_fast.lib
    } else {
      read_liberty [file dirname $results]/$partition/${partition}_slow.lib
    }
  }
}

# Once the clock tree stands and the constraints are read, a level may move
# its port budgets by a procedure of its own, level_constraints, told whether
# this session's parasitics are fit to measure the clock by (the top counts
# its die ports from the mean clock arrival over every level's registers).
proc level_port_reference {measure} {
  if {[llength [info procs ::level_constraints]]} {
    level_constraints $measure
  }
}

# Cells, macros and utilization as the layout stands: cells and macros
# over the core, taps included
proc area_figures {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  format "%d cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]
}

# Inputs that meet logic with no buffer of their own get one beside the
# pin. Port buffering leaves out the ports under case analysis (scan_en),
# and setup repair may fold a port buffer into the gate behind it (run r09:
# rst_n, scan_en, sus_valid, cfg_inject_valid, rsm_credit[1]). A port wired
# straight to a partition is left alone, as at placement.
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
      continue
    }
    set masters [lmap iterm $loads {[$iterm getInst] getMaster}]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[lindex $masters 0] getName]]} {
      continue
    }
    if {[lsearch -exact [lmap master $masters {$master isBlock}] 0] < 0} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] -location $location \
      -buffer_name port_buffer -net_name port_net
    incr count
  }
  return $count
}
