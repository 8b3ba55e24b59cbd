# Bad input for the floorplan check: the slice's sus_valid pin moved to the east edge
#
#   IN=build/phu_slice/placed.def OUT=build/tests/pin_on_wrong_side.def openroad -no_init -exit tests/cases/pin_on_wrong_side.tcl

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
set x [expr {[$die xMax] / $micron - 0.1}]
set y [expr {([$die yMin] + [$die yMax]) / 2.0 / $micron}]
place_pin -pin_name sus_valid -layer M4 -location [list $x $y] -pin_size {0.2 0.072} -force_to_die_boundary

file mkdir [file dirname $::env(OUT)]
write_def $::env(OUT)
