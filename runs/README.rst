Runs
====

One row for each run of the flow that decided something, newest last. Figures are at the slow
corner with 5% OCV and the 21 ps setup uncertainty: before run r07 with ideal clocks and placement
or global-route parasitics, from r07 on with the propagated trees, and after routing on extracted
parasitics. Each run's record is in the file named in its first column, with the hold figures.
The top's routed row has no slack, since the extractor refused its shorts, and its 447k router
violations are 447,748. The r08 rows are a scratch run of the top on r07's partition views (run r08d
in its record); its 126k router violations are 126,223. The r09 rows are the workspace build of
commit 7639fea, every level on extracted parasitics; routed cell areas there come from the own
hold-buffer check (cells without taps and fill). The r11 rows are the workspace build of commit
832f8b5, every level rebuilt from its new outline. From r12 on the routed rows are on the flow's
own extraction, which it did not read back before (run r12), and hold is repaired at SS and FF; the
r13 endpoint's extraction was refused, so its routed row is on the global routes' estimate. Scratch
run r12i (the denser grid) has no row, since it changed no timing that was read. The r16 rows are its
third step, r16c, the top on r16's endpoint and r14's slice, routed after the tap ECO; the r17 rows
(file ``r17-budgets-and-trees.rst``) are the workspace build of commit 3dd97ea, the top's routed row
after its tap ECO. The r18 rows are the build of commit 401cfe8, stopped before the top's tap ECO. The
r19 row is the build of commit 2acb25b (file ``r19-drops-and-hold-margin.rst``), whose partitions
are r17's byte for byte. The r20 rows are the build of commit 8733427; r21's (file
``r21-record-gates-and-hold-cells.rst``) that of commit 4c5a751, whose endpoint is r20's byte for
byte; the r22-r23 rows (file ``r22-r23-hold-cells-and-leaves.rst``) are run r23, the build of
commit d3049d3, whose endpoint is r20's again. The r24-r29 rows (file
``r24-r29-unit-reference.rst``) are runs r25, the build of commit 03e893e with the slice's SRAM feed
repeaters, r31, the build of commit 2be46ab, and r32, the build of commit 0e95dae, whose slices are
r25's and whose endpoints are r20's byte for byte; r25's top row has no overflow, since later runs in the same folder overwrote its log.
The r33 rows (file ``r33-port-repairs.rst``) are the build of commit 22e8d2c in a new folder, whose
slice is r25's byte for byte; their overflow is the route stage's congestion report's.
The r34 rows (file ``r34-rate-after-holds.rst``) are the build of commit 2500326 in a copy of r33's
folder, its endpoint from build r34f and its top from r34i; the slice is r25's byte for byte.
The r37 row (file ``r37-scan-and-grid-ecos.rst``) is the build of commit 64cc12f in a copy of r34's
folder: its slice and endpoint are r34's byte for byte, and its top is r34's route stage followed
by the tap ECO stage with the grid ECO and the scan ECO; scratch run r36, the straps laid in the
top's floorplan, has no row.
The r38 to r40 rows (file ``r38-r40-budget-eco.rst``) are the builds of commits a5f2a93, 27308e0
and 96a389c, each in a copy of the folder before it (r38 of r37's): only the top's tap ECO stage
ran again, with the budget ECO between the grid ECO and the scan ECO.
The top's WNS in these rows is after its tap ECO,
its cell area that of the route stage's ECO. Nor has scratch
run r14s (the scan order by clock subtree on r14's placements), whose clock-stage, global-route
and four-thread routed figures are in its record.

=================== ============ ============ ========== =========== =========== ===== =============
run                 stage        level        WNS (ps)   TNS (ps)    overflow    DRC   cell area um2
=================== ============ ============ ========== =========== =========== ===== =============
r01-sizing          synthesis    all levels                                            see record
r02-first-placement placement    phu_slice    -165.4     -6,090                        15,466
r02-first-placement global route phu_slice    -357.0     -49,276     34,754
r02-first-placement placement    phu_endpoint -361.8     -1,241                        5,679
r02-first-placement placement    eyre_phu     -587.0     -224,913                      12,095
r03-slice-channel   placement    phu_slice    -11.7      -26                           15,628
r03-slice-channel   global route phu_slice    -94.8      -4,060      1,049
r04-closure         placement    phu_endpoint -15.3      -117                          5,715
r04-closure         placement    eyre_phu     +2.4       0                             11,461
r05-endpoint-route  clock tree   phu_endpoint -126.6     -134,318                      6,152
r05-endpoint-route  global route phu_endpoint (stopped)              52,283
r06-slice-grt       placement    phu_slice    +8.7       0                             15,665
r06-slice-grt       global route phu_slice    +2.1       0           335                   15,805
r06-slice-grt       placement    eyre_phu     +32.3      0                             11,419
r07-first-pass      clock tree   phu_slice    -46.1      -15,461                       16,681
r07-first-pass      routed       phu_slice    -195.6     -57,393     1,660       1     16,799
r07-first-pass      clock tree   phu_endpoint -28.2      -1,756                        6,337
r07-first-pass      routed       phu_endpoint -39.5      -23,681     422         0     6,397
r07-first-pass      clock tree   eyre_phu     +5.0       0                             12,208
r07-first-pass      global route eyre_phu     -46.9      -3,914      3,230             13,627
r07-first-pass      routed       eyre_phu     (refused)              3,230       447k  13,627
r08-west-region     placement    eyre_phu     +14.9      0                             11,464
r08-west-region     clock tree   eyre_phu     -20.5      -75                           12,371
r08-west-region     global route eyre_phu     -62.0      -685        9,484             13,164
r08-west-region     routed       eyre_phu     (refused)              9,484       126k  13,164
r09-top-routes      clock tree   phu_slice    -48.1      -15,082                       16,725
r09-top-routes      routed       phu_slice    -273.1     -166,791    2,667       0     16,564
r09-top-routes      clock tree   phu_endpoint -39.5      -54,614                       6,264
r09-top-routes      routed       phu_endpoint -42.5      -154,285    421         0     6,134
r09-top-routes      clock tree   eyre_phu     +21.3      0                             11,786
r09-top-routes      global route eyre_phu     -49.0      -2,041      1,733             12,397
r09-top-routes      routed       eyre_phu     -7.9       -12         1,733       0     11,968
r10-top-grid        clock tree   eyre_phu     +20.8      0                             11,878
r10-top-grid        routed       eyre_phu     -13.9      -28         1,554       0     11,821
r11-clock-scan      placement    phu_slice    -3.8       -6                            15,707
r11-clock-scan      clock tree   phu_slice    -52.6      -11,277                       17,403
r11-clock-scan      routed       phu_slice    -157.1     -25,561     863         0     17,231
r11-clock-scan      placement    phu_endpoint -8.7       -9                            5,877
r11-clock-scan      clock tree   phu_endpoint -46.7      -30,472                       6,243
r11-clock-scan      routed       phu_endpoint -55.7      -191,057    466         0     6,223
r11-clock-scan      placement    eyre_phu     +11.7      0                             11,575
r11-clock-scan      clock tree   eyre_phu     +11.8      0                             11,564
r11-clock-scan      routed       eyre_phu     -43.8      -1,223      1,571       0     11,534
r12-hold-corners    clock tree   phu_slice    -66.5      -36,946                       18,388
r12-hold-corners    routed       phu_slice    -95.7      -64,953     982         0     18,421
r12-hold-corners    clock tree   phu_endpoint -71.2      -419,814                      6,515
r12-hold-corners    routed       phu_endpoint -72.7      -408,497    786         0     6,555
r12-hold-corners    clock tree   eyre_phu     -6.5       -7                            12,130
r12-hold-corners    routed       eyre_phu     -135.0     -29,015                 0     13,947
r13-landing         clock tree   phu_slice    -37.2      -16,624                       16,768
r13-landing         routed       phu_slice    -75.6      -33,099     2,576       0     16,786
r13-landing         routed       phu_endpoint -57.1      -74,145     3,450       2,358 6,308
r14-hold-and-taps   clock tree   phu_slice    -53.7      -25,589                       16,664
r14-hold-and-taps   routed       phu_slice    -122.8     -57,899     2,303       0     16,683
r14-hold-and-taps   clock tree   phu_endpoint -53.2      -68,401                       6,453
r14-hold-and-taps   routed       phu_endpoint -62.0      -76,945     403         0     6,537
r14-hold-and-taps   clock tree   eyre_phu     +0.8       0                             11,969
r14-hold-and-taps   routed       eyre_phu     -132.5     -24,736     1,681       0     13,818
r16-top-repair      clock tree   eyre_phu     -13.5      -37                           11,993
r16-top-repair      routed       eyre_phu     +3.2       0           1,490       0     13,291
r17-budgets-and-... clock tree   phu_slice    -44.7      -28,624                       16,484
r17-budgets-and-... routed       phu_slice    -39.4      -23,856     423         0     16,924
r17-budgets-and-... clock tree   phu_endpoint -18.3      -15,822                       6,211
r17-budgets-and-... routed       phu_endpoint -33.7      -17,302     491         0     6,186
r17-budgets-and-... clock tree   eyre_phu     -2.7       -15                           12,071
r17-budgets-and-... routed       eyre_phu     +1.9       0           1,465       0     13,169
r18-budgets-again   routed       phu_slice    -50.0      -19,638     396         0     16,620
r18-budgets-again   routed       phu_endpoint -81.6      -93,940     274         0     6,152
r18-budgets-again   routed       eyre_phu     -40.6      -95         3,450       0     12,872
r19-drops-and-hold  routed       eyre_phu     +0.1       0           2,717       0     13,085
r20-output-budgets  routed       phu_slice    -27.6      -7,045      781         0     16,998
r20-output-budgets  routed       phu_endpoint -7.4       -9          247         0     6,122
r20-output-budgets  routed       eyre_phu     +0.1       0           3,485       0     13,121
r21-record-gates... routed       phu_slice    -11.3      -11         826         0     16,919
r21-record-gates... routed       eyre_phu     +0.3       0           3,433       0     12,205
r22-r23-hold-cel... routed       phu_slice    -6.0       -6          968         0     16,897
r22-r23-hold-cel... routed       phu_endpoint -7.4       -9          247         0     6,122
r22-r23-hold-cel... routed       eyre_phu     +6.0       0           3,445       0     12,731
r24-r29-unit-ref... routed       phu_slice    -9.2       -36         715         0     16,869
r24-r29-unit-ref... routed       eyre_phu     +8.3       0                       0     13,592
r24-r29-unit-ref... routed       eyre_phu     +7.5       0           3,421       0     13,663
r24-r29-unit-ref... routed       eyre_phu     +14.3      0           3,421       0     13,663
r33-port-repairs    routed       phu_endpoint -19.5      -2,081      113         0     7,099
r33-port-repairs    routed       eyre_phu     +13.5      0           2,125       0     13,318
r34-rate-after-h... routed       phu_endpoint +0.3       0           52          0     9,381
r34-rate-after-h... routed       eyre_phu     +22.5      0           2,174       0     12,241
r37-scan-and-gri... routed       eyre_phu     +22.5      0           2,174       0     12,241
r38-r40-budget-eco  routed       eyre_phu     +18.7      0           2,174       0     12,241
r38-r40-budget-eco  routed       eyre_phu     +19.1      0           2,174       0     12,241
r38-r40-budget-eco  routed       eyre_phu     +20.2      0           2,174       0     12,241
=================== ============ ============ ========== =========== =========== ===== =============

The r03 and r04 figures were made at commit ae51e00; the slice's layout is that of commit 4b5234f,
which ae51e00 does not change. Hold is left out of the table until a level routes; after its tree the endpoint's hold WNS was
+0.8 ps at the slow corner. The DRC column waits for detailed routing on a level's own layers. Overflow is in tracks. The pictures of the slice as placed
and of its global-route congestion at r06 are in ``runs/pictures/``, made by
``scripts/layout_picture.tcl``.
