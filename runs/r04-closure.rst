r04: placement closure of the endpoint, the top and the crossings
==================================================================

Runs: placements of ``phu_endpoint`` and ``eyre_phu`` from commit 0d19985 to ae51e00, with the
scan chains stitched and gated, the outline recomputed and the partition budgets re-derived. Slow
corner, placement parasitics, ideal clocks.

Scan ports. Every level's worst path ended at a scan port (run r02). In mode func the scan ports
carry nothing, but the last flop of a chain could sit hundreds of um from its pin. Each chain's
input and output now pass an AND2 with ``scan_en`` beside their pins, so under the case analysis
``scan_en`` = 0 no func path starts or ends there and the partitions' timing views carry no scan
arcs. ``scan_out`` then reads 0 as in the RTL. The shift test checks that too.

Endpoint. The four commit ports sat beside their record ports, about 450 um apart on the 604 um
strip, and each cycle a port's queue count must reach a slice arbiter in the middle and get its
pop back. The counts were also built as full-adder ripple chains of about 670 ps.

====================================================== =========== =============================
run                                                    WNS (ps)    worst endpoint
====================================================== =========== =============================
first floorplan, scan ports aside                      -32.9       ``u_commit_port3.count``
commit pins together mid-east only                     -53.3       read reply in a record packer
parallel counts and registered flags only              -38.6       ``packer2.has_credit``
both                                                   +28.5       record queue count
commit pins beside record pins, pairs 40 um off middle -81.8       commit port ready and count
final outline (13.8 um wide), new budgets (ae51e00)    -15.3       record queue inputs
====================================================== =========== =============================

A setup repair after placement resized 3,598 cells and added 75 hold buffers with ideal clocks in
one trial, so it was kept only where the budgets later needed it.

Top. The top's own 36,000 cells (12,095 um2, 20,562 flops) did not fit the 27 um west region, which
the plan sized for 25,000 cells, and spread along the channels. The west region is now sized from
the top's synthesized area at 50% (30.7 um), each port's registers, queues and steering are fenced
in its lane band, and crossing nets route on M6 and M7. The steering grants were decided a cycle
early and registered, and the partner grant then split into 16 kept copies of 29 bits each, since
one grant drove the 464-bit suspend mux through a 46-load tree.

======================================================== =========== ============================
run                                                      WNS (ps)    suspend arrival at slices
======================================================== =========== ============================
first floorplan, scan ports aside                        -497        (not measured)
west region from area, lane fences, registered grants    -11.6       546 ps
grant copies, per-lane reset registers                   +9.7        305 to 368 ps
final outline and budgets (ae51e00)                      +2.4
======================================================== =========== ============================

Crossings. The first partition budgets (380 ps in, 493 ps out) were estimates, and the placed
crossings missed them by up to 269 ps. They were re-derived from the senders' register-to-pin
and receivers' pin-to-register delays in the placed partitions and the top's measured wires
(doc/budgets.rst). The endpoint's configuration and reset pins moved to the middle of its west
edge, facing the slices' centre-channel pins. At commit 57cff07 the commit group missed its budget
by 36 ps of top wire and the resume group by 30 ps at their latest pins, although the top's own
timing against the partitions' views met them. The suspend group missed by 111 ps then and arrives
within the top's 435 ps share since the grant split (305 to 368 ps). The commit and resume groups
were not measured again and stay pending.

Two faults were found by reading the layouts. The endpoint's east pin row matched
``cmt<s>_slice_*`` with ``cmt<s>_*``, so the commit links to the slices sat on its east edge, and
the outline snapped the channels to 12.1 and 14.0 um. Both were fixed in ae51e00, after which every
level passes the floorplan and scan check.
