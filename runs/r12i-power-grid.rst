r12i: a denser top grid for the top's static drop (scratch, not adopted)
========================================================================

Runs: a scratch build of every level from its floorplan on r11's RTL and constraints with the grid
below, four threads, and sign-off's ir check of the top on r11's routed top with that grid
spliced in (signals not routed again, partitions counted at their r11 power). The grid was not
taken into the flow; its settings are given here so that the run can be repeated.

Cause
-----

The top's ir check draws the whole current of a partition at one row, the centre row of its M5
supply straps, and takes it along the straps to the nearest M5-M8 stacks. It reads M5 at 0.463
ohm a square (3.86 ohm/um on a 0.12 um strap), M8 and M9 at 0.401, V5 at 11.8 ohm a cut and V6 and
V7 at 8.2, so a stack of n cuts a layer from M5 to M8 is 28.2 / n ohm. At r11's powers (slice 103.1
mW, 5.1 mA a VDD strap; endpoint 18.55 mW, 8.8 mA a strap, 1.86 mA/um of width against the slice's
0.95) the endpoint's row lay 3.1 um below a stack on an M8 pitch of 16 um, and that segment alone
took 7.1 mA through 12 ohm, 85 mV of the 117.6 mV measured. A slice's worst row, midway between
stacks, gives 5.1 mA x (3.86 x 4 + 2.0) = 89 mV, as measured at slice 0 (88.3 mV).

The grid tried
--------------

===================================== ==================== ==========================
item                                  r11                  r12i
===================================== ==================== ==========================
top M8 straps                         1.6 um every 16 um   0.96 um every 3.2 um
top M9 straps                         1.6 um every 16 um   1.6 um every 8 um
slice / endpoint M5 strap width       0.12 / 0.12 um       0.312 / 0.504 um
stacks on slice / endpoint straps     7 rows               4 x 4 / 12 x 6 cuts
stacks on the top's own straps        7 rows               one cut
===================================== ==================== ==========================

Expected at the worst row: a slice 5.1 mA x (1.48 x 0.8 + 0.88) + about 1 mV = 11.5 mV, the
endpoint 9.7 mA x (0.92 x 1.29 + 0.39) + about 1.5 mV = 17 mV, against the top's 14 mV (2% of 0.7 V).

Figures
-------

================================= ============================ ============================
sign-off's ir check of the top    VDD                          VSS
================================= ============================ ============================
r11                               117.6 mV (16.8%), endpoint   73.6 mV (10.5%), slice 1
r12i, 7-row endpoint stacks       14.3 mV (2.04%), endpoint    11.7 mV (1.67%)
r12i, 12-row endpoint stacks      12.3 mV (1.76%), endpoint    10.5 mV (1.50%), slice 1
================================= ============================ ============================

================================== ========= ========================
cost                               r11       r12i
================================== ========= ========================
slice M5 tracks under straps       8.9%      16.0% (232 more)
endpoint M5 tracks under straps    10%       26% (48 more)
top M6 over a slice                8.8%      28% (about 900 more)
slice overflow after the tree      863       604
endpoint overflow after the tree   466       1,237 (M3 714, M5 517)
top overflow after the tree        1,571     2,030 (M6 588, M7 1,257)
slice's own ir check, VSS          0.97%     1.016% (fails 1%)
================================== ========= ========================

The top's drop met its 2% in the scratch check, but the grid was not adopted. The rebuilt slice
fails its own 1% on VSS at ``clock_macro_7_pin`` on its north edge, where the wider straps moved
0.48 um west and the strap east of that buffer takes no via from its rail. The slice's setup on
the global routes' estimate fell by 126 ps, most likely from the detours of signals that lost
their M5 tracks (not traced path by path). The endpoint would miss 2% by about 3 mV if its row
fell midway between two stacks, and five straps a net would cost 52 more of its M5 tracks. The new
via arrays and the 0.5 um M8 spacing were not through the DRC deck. The check of the top on the
rebuilt layout was not judged, since the partitions had no sign-off run on their new GDS and the
top counted them at 0 mW.
