# Kit at one corner, with the partitions' hand-off views at that corner
set level $::env(DESIGN_NAME)
set handoff $::env(HANDOFF_DIR)
set corner $::env(CORNER)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

foreach partition $::env(LEVEL_PARTITIONS) {
  read_lef $handoff/$partition/$partition.lef
  read_liberty $handoff/$partition/${partition}_$corner.lib
}
