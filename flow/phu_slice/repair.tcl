# phu_slice after placement: port registers released, timing repair

foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
}

# Timing repair
# Most of what is left after placement is wide gates of size 1 and thin
# buffers on long wires, which sizing and buffering mend. The repair's own
# estimate gives up early on a block whose worst path is far out, and
# leaves ends that sizing alone would close, so it is told to close them
# and that area counts for little here.
estimate_parasitics -placement
source $::env(LAYOUT_HOOKS)
repair_beyond_estimate
repair_timing -setup -skip_pin_swap
detailed_placement
