# Placement of one level's standard cells at the slow corner
source [file join [file dirname [info script]] load.tcl]

read_db $results/floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Scan flops are in the netlist now and may be resized
unset_dont_use SDFHx*_ASAP7_75t_L

# Repair buffers for slew, load and timing only. Its cures against
# crosstalk, which no limit of the specification asks for and sign-off does
# not analyse, put 5,346 buffers on 744 nets over the partitions in the
# top's placement (run r14), and 5,421 after the setup repair on its global
# routes, which took setup there from -5.4 to -251.0 ps (run r16b).
source $::env(LAYOUT_HOOKS)
buffer_for_limits_only

set_routing_layers -signal $signal_layers

# Level's own placement settings: regions, blockages, padding
if {[file exists $flow/$level/place.tcl]} {
  source $flow/$level/place.tcl
}

global_placement -timing_driven -routability_driven -density $place_density

# Level's own step between global and detailed placement, where it has one
if {[info procs after_global_placement] ne ""} {
  after_global_placement
}

# Chains by location, before repair buffers the scan nets. Every port that
# switches gets a buffer of its own. The repair of slew and load sees the
# scan nets only with scan_en free, since its case analysis holds them still.
source $flow/lib/scan_stitch.tcl
buffer_ports -inputs -outputs

# A port wired straight to a partition keeps no buffer at this level: the
# partition buffers it itself, and a buffer here would stand beside the
# partition and draw the port's wire around it
set straight {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(input|output)\d+$} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    set cells [lsearch -all -exact [lmap other $others {[[$other getInst] getMaster] isBlock}] 0]
    if {[llength $others] && ![llength $cells]} {
      lappend straight [$inst getName]
    }
  }
}
if {[llength $straight]} {
  remove_buffers {*}$straight
}
puts "figure $level port buffers [llength $straight] taken off ports wired straight to a partition"

# Such a port lies on the partition's pin at the die's edge, so a buffer
# that repair put between them would leave two nets on one spot (run r08,
# where hold repair did so on the record ports). Repair leaves these nets
# alone; their timing is the partition's to meet.
set untouched 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} {
    continue
  }
  if {[lsearch -exact [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] isBlock}] 0] < 0} {
    set_dont_touch [sta::db_to_sta_net $net]
    incr untouched
  }
}
puts "figure $level $untouched port nets wired straight to a partition kept from repair"
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Level's own repair after placement
if {[file exists $flow/$level/repair.tcl]} {
  source $flow/$level/repair.tcl
}
check_placement

# Figures
estimate_parasitics -placement
puts [format "figure %s placed wns %.1f ps tns %.1f ps, %s" \
  $level [sta::worst_slack -max] [sta::total_negative_slack -max] [area_figures]]
report_checks -path_delay max -group_path_count 5 -format end > $results/place_timing.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $results/place_timing.rpt

write_db $results/placed.odb
write_def $results/placed.def
