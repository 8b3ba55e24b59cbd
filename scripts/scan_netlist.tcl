# Netlist of a level after its clock stage, which orders the chains for the
# last time, for the scan shift test, without taps and other cells that
# have no function
set results $::env(RESULTS_DIR)
read_db $results/cts.odb

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/scan_netlist.v
