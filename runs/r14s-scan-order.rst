r14s: scan order by clock subtree (scratch)
===========================================

Runs: the clock stage of the slice, the endpoint and the top on run r14's placements, with the
constraints of commit dd3dd59 (r14's and the clock-path transition limit), four threads, and the
route stage's first global route on each clock-stage layout. The order within a variant was
measured by the reorder alone on the slice's layout as the tree left it, with the flow's timer
estimating the hold slack of every scan input before repair. The baseline of each level is the
same clock stage with run r14's leaf-by-leaf order.

Cause
-----

Taken leaf by leaf, each chain visits a leaf's flops in turn, but those flops are not close
together. Most of the slice's leaves sit below copies of clock gates, whose flops are spread
along the datapath, so a leaf of 19 flops on average spans 37 um (the median half perimeter of
the leaves' bounding boxes). The chains then ran 127.4 mm where placement's order ran 35.7 mm,
and the global route after the tree came 2,224 tracks short.

What a hop costs in hold depends on how far up the tree the two clock paths part. With
placement's order, which ignores the tree, the scan inputs' hold slack before repair was:

================== ======== ================= ========================
tree levels apart  hops     median slack      under the 10 ps margin
================== ======== ================= ========================
0 (same leaf)      4,650    22.3 ps           0%
1                  512      20.3 ps           4%
2                  851      10.9 ps           43%
3                  1,319    8.0 ps            67%
4                  5,257    4.7 ps            83%
5 to 7             8,548    -1.7 to 1.7 ps    89 to 97%
8 or more          9,442    -7.4 ps           98%
================== ======== ================= ========================

Under the 0.95 and 1.05 derates a hop gains 0.95 of the launch flop's unshared clock delay and
loses 1.05 of the capture flop's. In the flow's new order, binned by that loss, hops under 5 ps
kept a median slack of 18.3 ps (4 of 22,346 under the margin), hops at 5 to 10 ps 12.8 ps (518
of 2,559 under it) and at 10 to 15 ps 9.5 ps (575 of 1,038). The direction of a hop counts
too: the 4,251 hops from a later clock to an earlier one kept 19.5 ps, none under the margin.

The order
---------

The reorder now groups the flops under the clock net four levels above their leaf, which in
the slice lies above the gate copies. Groups are visited depth first through the tree, each
buffer's children nearest first. Inside a group the flops are ordered by nearest neighbour,
2-opt and or-opt on a cost of the hop's wire plus 2 um for each ps of hold that the hop is
expected to lack beyond 8 ps. Each chain still keeps its ports, first flop and length, and
takes the next part of the one sequence. The endpoint keeps its stretches.

The slice
---------

Variants measured before repair (reorder alone on the same layout):

============================== ========= ============== ===================== ===============
order                          scan wire inputs under   shortfall under the   mean unshared
                                         the margin     margin, sum           clock a hop
============================== ========= ============== ===================== ===============
placement's                    35.7 mm   22,918         280,068 ps            372.9 ps
leaf by leaf (r14)             127.4 mm  1,147          12,030 ps             27.2 ps
leaves, depth first, 2-opt     132.2 mm  165            783 ps                12.5 ps
parents, wire only             119.4 mm  281            988 ps                17.5 ps
grandparents, wire only        112.6 mm  1,052          2,650 ps              27.2 ps
3 levels up, wire only         89.0 mm   5,060          20,052 ps             72.2 ps
3 levels up, 1 um a ps         100.3 mm  1,508          3,853 ps              33.6 ps
4 levels up, wire only         55.1 mm   13,853         85,818 ps             170.5 ps
4 levels up, 1 um a ps         87.0 mm   2,559          8,721 ps              43.5 ps
4 levels up, 2 um a ps         96.7 mm   1,394          4,166 ps              32.5 ps
5 levels up, 1 um a ps         83.8 mm   2,877          10,914 ps             46.8 ps
============================== ========= ============== ===================== ===============

Through the whole clock stage, and the first global route on its layout:

============================== ========= ========== ======== ========== =================
order                          scan wire hold cells cells    overflow   WNS, global route
============================== ========= ========== ======== ========== =================
leaf by leaf (r14)             127.4 mm  2,839      82,417   2,224      -202.3 ps
parents, wire only             119.4 mm  650        80,832   1,696      -187.8 ps
grandparents, wire only        112.6 mm  2,506      81,300   1,643      -136.1 ps
3 levels up, wire only         89.0 mm   6,464      85,451   1,291      -144.2 ps
4 levels up, 1 um a ps         87.0 mm   3,848      82,842   1,265      -186.7 ps
4 levels up, 2 um a ps (flow)  96.7 mm   2,818      82,166   1,355      -182.3 ps
============================== ========= ========== ======== ========== =================

The flow takes the last row: as many hold cells as leaf by leaf, 24% less scan wire and 39%
less overflow. The parents' order would cut the hold cells to a quarter but leave 1,696
tracks short, and a hold weight of 1 um a ps saves 90 tracks more at the cost of 1,030 more
hold cells. In every row the clock stage's worst hold ends after repair are D pins fed from
input ports (inject_* and rec_credit_in, -14.8 to -22.9 ps), not scan inputs.

The endpoint and the top
------------------------

============================== ========= ========== ==========
endpoint                       scan wire hold cells overflow
============================== ========= ========== ==========
stretches (r14, kept)          24.6 mm   6,276      529
parents, wire only             10.9 mm   7,079      389
4 levels up, 1 um a ps         11.0 mm   7,582      572
4 levels up, 2 um a ps         11.5 mm   7,400      493
============================== ========= ========== ==========

By subtree the endpoint's chains run less than placement's 12.2 mm, but its hold cells rise,
and they are over their share of the cells already, so it keeps its stretches.

The top runs the same code. With the slice's new mean insertion (332.7 ps) in both rows:

============================== ========= ========== ======== ========== =================
top                            scan wire hold cells cells    overflow   WNS, global route
============================== ========= ========== ======== ========== =================
leaf by leaf (r14)             66.0 mm   2,552      77,253   1,621      -132.7 ps
4 levels up, 2 um a ps (flow)  55.5 mm   2,218      76,942   1,469      -79.0 ps
============================== ========= ========== ======== ========== =================

The scan shift test passes on the slice's and the top's new chains (10 chains of 3,058 to 3,059
flops in the slice, 6 at the top), and every chain keeps its ports, first flop and length.
The longest hop of a chain, gate to gate, is 343.0 um in the slice against 308.4 um in r14;
where these hops lie was not traced.

The slice routed
----------------

The slice's route stage ran on both clock-stage layouts with four router threads instead of
the flow's eight, so neither matches a flow run (r14 itself routed with no violation):

============================== ==================== ====================
route stage of the slice       leaf by leaf         by subtree (flow)
============================== ==================== ====================
detailed route                 987 violations,      0 violations,
                               12.4 minutes         3.3 minutes
routed ECO                     34.9 minutes         1.2 minutes
router violations after it     143                  0
routed WNS / hold WNS          -148.6 / -1.0 ps     -99.6 / -1.9 ps
                               (estimate: the       (extracted)
                               extractor refused)
============================== ==================== ====================

On the subtree order's extraction the worst ends are now configuration inputs (inject_first[4],
-99.6 ps) and the window's resume data. Bank 0's write data miss by 82.5 ps (low half) and 59.4
ps (high half), bank 1's by 18.0 ps, and banks 2 and 3 meet.

What was not run
----------------

No sign-off ran on these layouts, and the route stage ran at four threads only. The endpoint's
router violations with the subtree order, the concern of run r13, were not measured. The
reorder takes about two minutes of the slice's clock stage.
