r08: the top's west region, and hold at the fast corner
=======================================================

Runs: scratch runs of the top (placement, clock tree, global and detailed route) on the partition
views of run r07, in a folder outside the build, on the work tree that became commits 0769dc8 to
7e254f7; and the partitions rebuilt in the workspace build. Slow corner with 5% OCV and the 21 ps
setup uncertainty. The top's routed figures come from global-route estimates, since the extractor
refused its shorts in every run. No sign-off was run on these layouts.

Why the top did not route at r07
--------------------------------

Read from r07's router report and guides:

- 70% of the 447,748 violations lay in the west region (x < 40 um), most of them signal shorts on
  M7 at the heights of the slices' middles. The global route had filled M3, M5 and M7 there: about
  1,240 wires crossed most heights of the 30.672 um region, 63% of its vertical tracks, with M7 at
  its adjusted capacity in every column. Each port's resume queues stood in the port's own band, so
  the slices' resume data ran north or south to the partner port's band, on M6 and M7 only, since
  they touch partition pins.
- 21% lay along the strip beside the endpoint (x 340 to 380 um) on M7 and M6, where
  the record buses turn from the slices' 28 um of record pins to the endpoint's 137 um bands.
- The router gave up after one round ("80,667 nets met in far more places than rounds can part").

What changed
------------

- The west region is sized for its north-south buses: 1,000 wires at 40% of its vertical tracks,
  39.312 um (section RTL freeze of the specification). The die is 379.728 um wide; no partition's
  outline changes.
- Fences by data flow: both resume queues of a port stand in the band of its slices' resume pins,
  the suspend registers and the steering in the band of their suspend pins, and the resume port
  registers in the port's own band. The resume bands take 60% of each half.
- H-tree nets take the suffix ``_net``; the net htree_east_branch and its buffer had one name.
- The 1,812 port nets wired straight to a partition pin are dont_touch from placement on.
- M7 adjustment of 0.6 along the strip beside the endpoint, before the global route.

Scratch runs of the top
-----------------------

===== ============================================ ========== =========== ======================
run   settings                                     overflow   router      where
===== ============================================ ========== =========== ======================
r07   (for comparison)                             3,230      447,748     west 70%, strip 21%
r08a  hold at slow and fast, M7 0.6 by the strip   11,925     27,516      26,560 on the east edge
r08b  slow only, port nets dont_touch, no M7 0.6   3,416      156,576     58,610 M7 by the strip,
                                                                          37,848 west
r08c  r08b with M7 0.6 by the strip                12,384     142,790     41,752 M7 by the strip,
                                                                          38,043 west
r08d  r08c with resume bands at 60% of each half   9,484      126,223     69,009 at x 320 to 380,
                                                                          31,360 west
===== ============================================ ========== =========== ======================

Overflow is the global route's, in tracks; "router" counts the detailed router's violations when
it stopped, after one or two rounds each time. In r08a, hold repair put buffers between the
endpoint's record pins and the top's record ports, which lie on them at the die's edge: 26,560
violations where two nets met on one spot. That run's west region had 294 violations, against
31,360 to 38,043 in the later runs; r08a differs from them also in its hold repair at two corners
(23,220 hold cells in the tree stage), and the cause of the difference is not found.

r08d, the state of commit 7e254f7: placed WNS +14.9 ps, 68,153 cells, 11,464 um2; H-tree taps 2.8
ps apart by the clock stage's estimate, register tree 321 ps below the west tap, mean insertion
468 ps; after the tree WNS -20.5 ps, hold -17.5 ps on the port nets that repair may not touch;
global route WNS -62.0 ps after repair; routed (estimates) WNS -23.4 ps, hold -18.8 ps.

Hold at the fast corner (tried and reverted)
--------------------------------------------

The clock and route stages loaded the slow and fast corners and repaired hold at both, with the
clock stage's 10 ps margin. The endpoint's tree stage found 19,265 ends under the margin (worst
-47.0 ps, the record queues' inputs behind their clock gates), inserted 15,388 hold buffers (+20%
of its area) and stopped at the repair's buffer limit (RSZ-0060). The slice's inserted 3,660 and
left hold at -54.8 ps (TNS -241 ns), since the rows were full where the fixes wanted their cells.
The top's inserted 23,220 (1,857 um2). The flow went back to the slow corner alone; hold at the
fast corner stays pending (hold_fast_corner).

Partitions
----------

The partitions were rebuilt on the new outline file with the flow back at the slow corner. The
slice repeated r07's figures: tree 3,073 cells, 426 ps; routed WNS -195.6 ps, hold -68.7 ps, one
router violation. A clean-clone CI build of commit 48c79e7 (37 steps passed, 38 minutes) gave the
endpoint r07's figures too (routed WNS -39.5 ps, hold -19.8 ps), and the top exactly r08d's:
126,223 router violations, routed WNS -23.4 ps and hold -18.8 ps on estimates.
