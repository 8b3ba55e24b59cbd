# eyre_phu repair after placement: setup on the crossings and the ports

# The fences have done their work once the registers and their logic are
# placed. We lift them, so that repair can put buffers and larger cells in
# the west region as well, and keep the placed cells where they stand.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
repair_timing -setup -skip_cell_moves
detailed_placement
