r12: hold at the fast corner in the flow, and the routed figures on extracted wires
==================================================================================

Runs: every level rebuilt in the workspace build at commit 1d581de, with the routed ECO's hook as
committed later in 404f8c4 (the same text), six threads a level. No sign-off was run on this build. Scratch runs r12a and r12b took r12's slice placement
through the clock stage again with two ways of ordering the scan chains; their figures are quoted
where a change was decided on them. A third look compared the flow's timer with sign-off's on run
r11's routed slice.

What changed
------------

Hold at the fast corner. The clock and route stages now load the fast corner beside the slow one
and repair hold at both, with the clock stage's 10 ps margin and the route stage's 5 ps. Run r11
repaired hold at the slow corner only, and sign-off found hold misses at FF at every level (the
slice's 28.0 ps, the endpoint's 25.2 ps, the top's 11.4 ps).

Budgets and loads. The partitions' hold budgets moved from -15 to -8 ps on each side, since run
r11's levels' mean arrivals lay at most 15.5 ps apart, and each output group is loaded with its
longest extracted top wire in run r11 (9 to 35 fF, 5 fF before). The reset keeps a least delay of
30 ps in mode shift too, where it had -15 ps and missed hold at the partitions' reset registers by
41.4 and 69.8 ps.

Repair after the last setup repair. The route stage repairs slew and load again after its setup
repair on the global routes, where run r11 left 29 of the endpoint's pins over the slew limit on
the setup repair's buffers. An ECO on the routed layout follows the router: each round repairs
setup, hold at both corners and the limits on extracted parasitics, routes what changed and
extracts again, and a round that leaves the design worse is taken back.

Routed figures. The route stage now reads its own SPEF back before it reports. Until run r11 the
extraction never reached the timer, so every routed figure and report of the flow came from the
global routes' estimate. On run r11's routed slice that estimate put bank 0's write data at -157.1
ps, where the extraction gives -57.7 ps and sign-off -53.6 ps:

::

    part of the slack, wd_in[55] of bank 0     flow (estimate)   sign-off   difference
    launch clock at the register                   455.3          397.7       57.6
    clock to Q and data to wd_in[55]               728.7          539.6      189.1
    SRAM clock pin                                 372.7          326.1       46.6
    slack                                         -157.1          +41.3      198.4

    WNS of r11's slice at SS     flow's timer   sign-off's timer
    global-route estimate          -157.1           -
    flow's final.spef               -57.7          -57.8
    sign-off's SS.spef              -53.2          -53.6   (sign-off: -53.6)

Libraries, derates, the SRAM clock pins and the clock propagation are the same in both. The flow's
extraction holds 8.2% more capacitance than sign-off's, 4.1 ps at WNS and up to 15 ps on single
paths, so the flow is the stricter. At the top the two extractions still part by 45 ps on the
record nets (sign-off's SPEF models the same wire with 5 resistors where the flow's has 43 and
times 79.3 ps of wire delay against 39.5); that was not analysed further. The write data is not
short at sign-off (worst SRAM input -21.6 ps, bank 0's address), so no write-data register per bank
row was added.

Flow figures
------------

============================== ====================== ====================== ======================
figure                         phu_slice r11 / r12    phu_endpoint r11 / r12 eyre_phu r11 / r12
============================== ====================== ====================== ======================
hold cells at the clock stage  8,896 / 21,270         2,846 / 7,056          1,712 / 9,261
hold cell area                 664.2 / 1,770.0 um2    259.3 / 558.4 um2      131.1 / 726.3 um2
clock-stage WNS / hold         -52.6 / +1.4 ps        -46.7 / -28.8 ps       +11.8 / +10.8 ps
                               -66.5 / -6.5 ps        -71.2 / -8.9 ps        -6.5 / +2.0 ps
routed WNS (r11 estimate,      -157.1 / -95.7 ps      -55.7 / -72.7 ps       -43.8 / -135.0 ps
r12 extracted)
routed hold WNS, both corners  -11.0 (SS) / -21.2 ps  -28.8 (SS) / -5.3 ps   +11.0 (SS) / +2.8 ps
router violations              0 / 0                  0 / 0                  0 / 0
============================== ====================== ====================== ======================

Repair at both corners closed most of the hold at FF and cost setup and area everywhere. In the
slice 22,191 hold cells stood in the routed layout, and 20,693 of them fed scan inputs (10,868 SI
pins at the end of a chain of them). The endpoint's worst setup path is a record input that takes
two hold buffers (74 ps) ahead of its queue's counter, between a reference register clocked late
(375.9 ps) and a capture register clocked early (329.1 ps):

::

    Startpoint: rec0_slice_valid (input port clocked by clk)
    Endpoint: u_record_packer0.u_queue.count[2]$_DFFE_PP_
      537.0  912.9 v input external delay
       42.1  956.3 v hold10744/Y (BUFx4_ASAP7_75t_R)
       21.0  977.3 v input2370/Y (BUFx6f_ASAP7_75t_SL)
       32.0 1049.4 ^ hold13622/Y (BUFx2_ASAP7_75t_R)
            -72.7   slack (VIOLATED)

Every partition input loses 40 to 50 ps of its window to the clock's variation between the
reference register and the capturing one, so the inputs that fan into queue entries cannot take
their hold delay inside their setup budget. That led to the landing registers of the next run
(partition budget document, section Landing registers). The top's repair at the global routes
took its setup from -77.3 to -181.1 ps while it mended hold at FF, and the routed ECO brought it
back to -135.0 ps.

Scan order (scratch runs r12a and r12b)
---------------------------------------

With hold repaired at both corners, the scan inputs decide the hold cells. The clock stage had
ordered each chain again within stretches of 96 flops, a leaf change costing 10 um. Two other
orders were run through the clock stage on r12's slice placement:

=================================== ============ ============ ============
clock stage of the slice            r12          r12a         r12b
=================================== ============ ============ ============
leaf runs along the chains          11,447       11,341       2,135
tree levels crossed by hops                      75,034       19,824
scan wire                           65.6 mm      88.6 mm      121.3 mm
hold cells                          21,270       13,347       4,865
hold cell area                      1,770.0 um2  1,080.0 um2  399.1 um2
WNS / hold WNS (estimate)           -66.5 / -6.5 -68.3 / -8.4 -80.2 / -1.9
=================================== ============ ============ ============

r12a charged 10 um for each tree level between two leaves. r12b stitches the chains again leaf by
leaf: each chain keeps its ports, first flop and length and takes whole leaves, in the order in
which placement's stitch reached them, so a hop between leaves comes once for each leaf. The flow
takes r12b's order. Its worst setup paths are the slice's port inputs of the old RTL, the same
group as in r12; the extra 55.7 mm of scan wire against r12 is a cost for the slice's global route
that the next run measures.

What was not run
----------------

No sign-off, flat timing, clock targets or crossing check ran on r12, whose setup is worse than run
r11's at every level. The two partitions' ECOs took 0.1 and 8.4 minutes; the slice's rounds were
not read one by one.
