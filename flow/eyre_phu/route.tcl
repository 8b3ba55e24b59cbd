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
# through the partitions' views and its own extraction. Sign-off's
# extraction gives the H-tree's 0.16 um wires the resistance of the
# layer's default width (12.5 ohm/um on M7, where the flow's extraction
# gives 3.1), which slows the edge at the end of the 177 um west branch
# and the west tap buffer by 22.5 ps at SS (61.4 ps against 38.9): in run
# r24 sign-off put the top's registers 12.4 ps later against slice 3's
# pin than the flow did, a path from the top into slice 3 that the flow
# held at +4.0 ps missed setup by 11.4 ps at sign-off, and a path from
# slice 0 into the top missed hold at FF by 2.3 ps behind the flow's 10
# ps. Setup is therefore repaired to 20 ps and hold to 15 ps (run r25:
# sign-off's slack passed, +15.7 / +1.9 ps, and every flat check), at the
# cost of 10,300 more cells than r24, and hold buffers of 10.5% of the
# top's cell area. Runs r26 and r27 tried narrower means, and they were
# taken back (runs/r24-r29-unit-reference.rst). Since run r32 the
# partitions' views give the lead from their pin to their root buffer, and
# on run r33 flat hold at FF left every one of the top's own endpoints
# 10 ps or more (5,715 of them 15 to 20 ps) and sign-off held the top at
# +14.8 ps, while the hold buffers had grown to 13.45% of the top's cell
# area. Hold is therefore repaired to 8 ps again.
set hold_margin 8
set setup_margin 20

# Slew on the routed top is held 10% inside the kit's 320 ps, as the clock
# stage's repair does: in runs r24 and r25 one pin that the flow held
# within 320 ps was 337 and 328 ps at sign-off. A slew margin alone does
# not serve here, since the routed repair calls slew repair only where a
# limit is broken (run r28 came out as r25), so the flow sets the tighter
# limit itself; the constraints keep the kit's. (Run r29's try of it
# started its route stage from a stale die port reference, and its
# result does not judge it.)
set_max_transition 288 [current_design]
