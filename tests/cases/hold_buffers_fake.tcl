# Input for the hold buffer check: a placed level given a one-buffer clock root, its own
# hold cells renamed and unplaced buffers named as hold repair names them, SHARE percent
# of its cell area
#
#   IN=build/phu_endpoint/placed.def OUT=build/tests/hold_buffers_bad.def SHARE=8 openroad -no_init -exit tests/cases/hold_buffers_fake.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(IN)

set db [ord::get_db]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Clock root buffer between the clock pin and all that it drove
set clock_net [[$block findBTerm clk] getNet]
set root [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] clkbuf_0_clk]
set tree_net [odb::dbNet_create $block clknet_0_clk]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $tree_net

# Hold cells that placement's repair added keep their place under another
# name, so that only the share asked for counts
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
    $inst rename placed_hold$number
    incr renamed
  }
}

# Hold buffers up to the share asked for
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
  }
}
set buffer [$db findMaster HB4xp67_ASAP7_75t_R]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / $micron / $micron}]
set count [expr {int(ceil($::env(SHARE) / 100.0 * $cell_area / $buffer_area))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $buffer hold[expr {900000 + $i}]
}
puts "added a clock root and $count hold buffers, renamed $renamed hold cells of placement"

file mkdir [file dirname $::env(OUT)]
write_def $::env(OUT)
