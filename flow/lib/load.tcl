# Kit, level settings and libraries at the slow corner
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
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# Views of the partitions that this level holds
if {[info exists partitions]} {
  foreach partition $partitions {
    read_lef [file dirname $results]/$partition/$partition.lef
    read_liberty [file dirname $results]/$partition/${partition}_slow.lib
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
