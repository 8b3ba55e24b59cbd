# phu_slice after placement: port registers released, timing repair

foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
}

# Timing repair
# Most of what is left after placement is wide gates of size 1 and thin
# buffers on long wires, which sizing and buffering mend.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
