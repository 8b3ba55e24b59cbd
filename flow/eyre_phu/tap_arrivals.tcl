# eyre_phu tap arrivals at the slow and fast corners, on the open extractor's parasitics of a routed DEF

set level $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set flow [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(PLATFORM_DIR)
source $flow/$level/setup.tcl

# Libraries of both corners; the SRAMs have one view
define_corners slow fast
foreach corner {slow fast} variable {LIB_FILES FAST_LIB_FILES} view {slow fast} {
  foreach lib [concat $::env($variable) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner $corner $lib
  }
  foreach partition $partitions {
    read_liberty -corner $corner [file dirname $results]/$partition/${partition}_$view.lib
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
foreach partition $partitions {
  read_lef [file dirname $results]/$partition/$partition.lef
}
read_def $::env(TAP_DEF)

# The open extractor prices the H-tree's 0.16 um wires on M6 and M7 at the
# layers' default width (about 4 times the resistance that the flow's
# extraction gives them), and sign-off extracts with it. So the taps are
# measured on its parasitics, with the kit's via resistance.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TAP_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TAP_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Late arrival of the rising clock edge, as the flat clock check reads it
proc late_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "tap_arrivals: no rising clock edge at $pin"
  }
  return $late
}

proc print_arrivals {kind name pin} {
  puts [format "%s %s %.2f %.2f" $kind $name [late_arrival $pin slow] [late_arrival $pin fast]]
}

# Taps: the partitions' clock pins and the pins that TAP_INPUTS pairs with
# each early branch's tap, the first pin after the branch's own wire
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    print_arrivals tap [$inst getName]/clk [get_pins [$inst getName]/clk]
  }
}
foreach {branch tap input} $::env(TAP_INPUTS) {
  print_arrivals tap $tap [get_pins $tap]
  print_arrivals input $branch [get_pins $input]
}

# Delay of each pad cell in place of a branch's pads, ahead of its tap.
# The trial cell stands on the tap's net for a moment. Its input pin is no
# node of that net's parasitics, so it is given the slew at the far end of
# the branch's wire, which a pad there sees.
proc late_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
    error "tap_arrivals: no rising slew at $pin"
  }
  return $slew
}

foreach {branch tap input} $::env(TAP_INPUTS) {
  set tap_pin [get_pins $tap]
  set tap_iterm [sta::sta_to_db_pin $tap_pin]
  set net [$tap_iterm getNet]
  foreach corner {slow fast} {
    set slew($corner) [late_slew [get_pins $input] $corner]
  }
  foreach master_name $::env(PAD_MASTERS) {
    set master [[ord::get_db] findMaster $master_name]
    set trial [odb::dbInst_create $block $master tap_trial]
    set trial_net [odb::dbNet_create $block tap_trial_net]
    $trial setLocation {*}[lrange [$tap_iterm getAvgXY] 1 2]
    $trial setPlacementStatus PLACED
    [$trial findITerm A] connect $net
    $tap_iterm disconnect
    $tap_iterm connect $trial_net
    [$trial findITerm Y] connect $trial_net
    set input_pin [get_pins tap_trial/A]
    set delays {}
    foreach corner {slow fast} {
      set_assigned_transition -rise -max -scene $corner $slew($corner) $input_pin
      lappend delays [expr {[late_arrival $tap_pin $corner] - [late_arrival $input_pin $corner]}]
    }
    puts [format "pad %s %s %.2f %.2f" $branch $master_name {*}$delays]
    $tap_iterm disconnect
    $tap_iterm connect $net
    odb::dbInst_destroy $trial
    odb::dbNet_destroy $trial_net
  }
}
puts "tap arrivals done"
