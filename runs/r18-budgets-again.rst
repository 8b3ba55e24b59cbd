r18: budgets measured on r17 with a 5 ps margin (set back)
==========================================================

Run: every level rebuilt in the workspace build of commit 401cfe8, whose partition budgets are run
r17's flat measurement made 5 ps less kind to each partition (the partition budget document's
section Measured again on run r17), with the H-tree's drops at 0.288 um and the routed top's hold
repaired to 10 ps. The run was stopped during the top's tap ECO, and no sign-off check ran on it.

======================================= ================= ================= =================
flow figure, r17 / r18                  phu_slice         phu_endpoint      eyre_phu
======================================= ================= ================= =================
clock tree WNS                          -44.7 / -25.4 ps  -18.3 / -64.9 ps  -2.7 / -31.7 ps
global route, after its repair          -41.5 / -78.5 ps  -30.5 / -87.6 ps  +2.4 / -175.8 ps
routed WNS (top before its tap ECO)     -39.4 / -50.0 ps  -33.7 / -81.6 ps  +10.4 / -40.6 ps
routed hold WNS                         -28.7 / -17.1 ps  -24.6 / -12.5 ps  +10.2 / +13.4 ps
global-route overflow after the tree    423 / 396         491 / 274         1,465 / 3,450
======================================= ================= ================= =================

The worst ends moved to the outputs whose budgets grew: the endpoint's shader outputs
(``rec2_data[138]``, required 418.0 ps, arrival 499.6 ps) and the slice's resume outputs
(``rsm_data[229]``, -50.0 ps). Their outside figures in r17 held the receiver's hold buffers, which
the r17 top put on the same wires, so the measured need after the pin grew by that delay. The
top's repair on its global routes then left hold at -200.6 ps and setup at -175.8 ps.

The budgets were set back to r16c's for run r19, which keeps r18's two changes of the top.
