# Views of a placed partition for the top: abstract and timing at one corner.
# Each corner is written in a session of its own, since with several corners
# loaded the fast view takes the slow clock-to-output.
source [file join [file dirname [info script]] load.tcl]

read_db $results/placed.odb

# write_timing_model would add the ports' driving cell to every arc, so
# the views are written without it.
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $results/$level.lef
write_timing_model -library_name ${level}_$::env(CORNER) $results/${level}_$::env(CORNER).lib
