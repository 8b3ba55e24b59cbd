# Bad input for the SLVT share check: every RVT logic cell swapped to its SLVT twin
#
#   IN=build/phu_slice/placed.def OUT=build/tests/vt_share_bad.def openroad -no_init -exit tests/cases/vt_share_swap.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(IN)

set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    error "no SLVT twin of $name"
  }
  $inst swapMaster $master
  incr swapped
}
puts "swapped $swapped cells to SLVT"

file mkdir [file dirname $::env(OUT)]
write_def $::env(OUT)
