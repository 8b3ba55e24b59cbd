# Netlists of a routed level for hand-off, with and without its physical cells
source [file join [file dirname [info script]] handoff_load.tcl]

read_db $::env(DATABASE)

# Fill, decap, tap and end cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      dict set physical [$master getName] 1
    }
  }
}
set physical_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $physical [[$inst getMaster] getName]]} {
    incr physical_count
  }
}

write_verilog $handoff/$level/${level}_physical.v
write_verilog -remove_cells [dict keys $physical] $handoff/$level/$level.v
puts "figure $level hand-off netlists: [llength [[ord::get_db_block] getInsts]] instances, $physical_count of them physical"
