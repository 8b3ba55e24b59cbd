# Netlist of a placed level, for the equivalence check until the level is routed
read_db $::env(PLACED_DB)
write_verilog $::env(PLACED_NETLIST)
