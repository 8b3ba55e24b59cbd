# phu_endpoint repair after placement: setup on the slice links

# A record input fans out to the six entries of its slice's record queue,
# which repair of slew and load alone leaves on a weak buffer.
estimate_parasitics -placement
source $::env(LAYOUT_HOOKS)
repair_setup_in_place
detailed_placement
