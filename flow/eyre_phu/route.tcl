# eyre_phu routing settings

# Placement and the clock stage keep every net that reaches a partition pin
# on M6 and M7, so that their estimates price those wires on the layers
# that carry them over the partitions. Over a partition the abstract blocks
# M1 to M5 anyway; the restriction only binds in the channels and the west
# region, where the nets meet the partition pins on M4 and turn. There it
# left the record buses one vertical layer, M7, for their turns north and
# south beside the endpoint, and the resume buses one in the west region.
# On the clock stage's database of the scratch run r08d, the global route
# overflowed on 9,484 tracks with the restriction and on 1,914 without it
# (run r09). So the router gets every signal layer for the top's signal
# nets; the H-tree keeps its own layers.
set free_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"} {
    lappend free_nets [$net getName]
  }
}
source $::env(LAYOUT_HOOKS)
free_net_layers [get_nets $free_nets]
puts "figure $level routing layers of [llength $free_nets] signal nets freed for the router"

# Area counts for little at the top (see its placement repair)
repair_beyond_estimate

# Margins on the routed top. Hold was repaired to 10 ps from run r17 on:
# at 5 ps four of its suspend inputs missed hold at FF by up to 0.9 ps in
# flat timing on sign-off's extraction, where the flow read +6.9 ps
# through the partitions' views and its own extraction. In run r24 a path
# from slice 0 into the top missed hold at FF by 2.3 ps at sign-off behind
# the flow's 10 ps, since sign-off clocks the top's registers later
# against the partitions' pins than the flow does (see the crossings'
# setup allowance in the top's settings); at 15 ps (run r25) sign-off's
# hold passed (+1.9 ps). Slew is repaired to 10% inside the limits, as in
# the clock stage: in runs r24 and r25 one pin the flow held within 320 ps
# was 337 and 328 ps at sign-off. A setup margin of 20 ps over the whole
# top (run r25) passed sign-off's setup (+15.7 ps) but took 10,300 more
# cells, and its hold buffers to 10.5% of the top's cell area.
set hold_margin 15
set slew_margin 10

# No setup repair on the global routes. At the top it made both setup and
# hold worse on the global routes' own estimate in every run from r23 to
# r26 (r26: setup -147.1 to -174.4 ps, hold -35.0 to -205.7 ps, 4,600
# cells), and the routed repair on the extraction then met setup (+2.2 ps)
# with 10,600 cells more, most of them hold cells: 11,836 HB1xp67 among
# r26's 18,876 hold buffers, 10.1% of the top's cell area.
set repair_at_global_route 0
