# Synthesis of one level with gatesyn
set level $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

set_thread_count $::env(SYNTH_THREADS)

# Libraries: the first Liberty file sets the units, so the macros come last
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Design
set boxes {}
foreach module $::env(BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $level {*}$boxes {*}$::env(VERILOG_FILES)

# Registers stay as written and never hold their complement, so that the
# netlist pairs with the RTL register by register and the scan swap finds
# plain DFFHQN cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The constraints source the sign-off helper for port budgets
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
synthesize

# Reports
report_results > $results/synth_results.txt
report_estimate > $results/synth_estimate.txt
report_cell_usage > $results/synth_cells.txt

# Cell counts by master for the outline
set counts {}
set usage [open $results/synth_cells.txt]
foreach line [split [read $usage] "\n"] {
  if {[regexp {^\s*(\d+)\s+[0-9.]+\s+(\S+)$} $line -> count master] && $master ne "cells"} {
    dict incr counts $master $count
  }
}
close $usage
set figures [open $results/synth_figures.tcl w]
puts $figures "set synth_cell_counts {$counts}"
close $figures

write_netlist $results/synth.v
