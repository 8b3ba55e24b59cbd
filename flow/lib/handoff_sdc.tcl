# Constraints of one mode as read on the routed level, for hand-off
source [file join [file dirname [info script]] handoff_load.tcl]

read_db $::env(DATABASE)

# The port delays count from the register whose clock arrives nearest the
# mean of the tree, which the constraints pick only once the tree is built.
# The parasitics are read first, so that they pick it on the routed wires.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc $::env(SDC_OUT)
