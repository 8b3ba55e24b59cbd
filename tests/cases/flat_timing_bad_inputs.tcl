# Inputs for the flat checks' own tests: a placed level's netlist and estimated parasitics, in the
# folders where a sign-off run keeps its final netlist and extracted parasitics

set_thread_count 4
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/placed.odb

set out $::env(OUT)
file mkdir $out/layout $out/parasitics
write_verilog $out/layout/final.v
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
