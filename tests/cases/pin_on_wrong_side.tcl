# Bad input for the floorplan check: pins of the slice moved to the middle of another edge,
# by default sus_valid to the east edge
#
#   IN=build/phu_slice/placed.def OUT=build/tests/pin_on_wrong_side.def openroad -no_init -exit tests/cases/pin_on_wrong_side.tcl
#   MOVES="sus_valid east rec_valid west" IN=... OUT=... openroad -no_init -exit tests/cases/pin_on_wrong_side.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(IN)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set y [expr {([$die yMin] + [$die yMax]) / 2.0 / $micron}]
set moves [expr {[info exists ::env(MOVES)] ? $::env(MOVES) : {sus_valid east}}]
foreach {pin side} $moves {
  switch $side {
    east {set x [expr {[$die xMax] / $micron - 0.1}]}
    west {set x [expr {[$die xMin] / $micron + 0.1}]}
    default {error "no edge $side"}
  }
  place_pin -pin_name $pin -layer M4 -location [list $x $y] -pin_size {0.2 0.072} -force_to_die_boundary
}

file mkdir [file dirname $::env(OUT)]
write_def $::env(OUT)
