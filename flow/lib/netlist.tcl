# Netlist of a routed level, for the equivalence check and flat timing
source [file join [file dirname [info script]] load.tcl]

read_db $results/routed.odb
write_verilog $results/final.v
