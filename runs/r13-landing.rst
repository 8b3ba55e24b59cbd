r13: landing registers, and the budgets that they were given
=============================================================

Runs: the slice and the endpoint rebuilt in the workspace build at commit 404f8c4 (landing
registers in the suspend, commit and record queues, input budgets of 590 ps for those three
groups, the scan chains stitched leaf by leaf after the tree), six threads a level, and sign-off's
parasitics, slack, electrical and clocks checks of the slice (``--only``). Scratch run r13e
rebuilt the endpoint twice more on the same RTL and budgets. The top was not built on these
partitions: its build was stopped once the endpoint had failed to route and the budgets had been
judged.

The slice
---------

=============================== ================ ================ =====================
figure                          r11              r12              r13
=============================== ================ ================ =====================
hold cells at the clock stage   8,896            21,270           2,757
hold cell area                  664.2 um2        1,770.0 um2      229.9 um2
leaf runs along the chains      11,210           11,447           1,652
scan wire                       65.4 mm          65.6 mm          125.0 mm
routed WNS / hold WNS           -157.1 / -11.0   -95.7 / -21.2    -75.6 / -22.1 ps
                                (estimate, SS)   (both corners)   (both corners)
sign-off setup at SS            -53.6 ps         not run          -75.4 ps, 577 ends
sign-off hold at FF             -28.0 ps         not run          -23.2 ps, 537 ends
sign-off slew at SS             88 pins, 1.16 ns not run          74 pins, 0.499 ns
router violations               0                0                0
=============================== ================ ================ =====================

Taken leaf by leaf, the chains change leaf 1,652 times instead of 11,447, and with hold repaired at
both corners the clock stage put in 2,757 hold cells, a third of r11's at one corner. The scan
wire nearly doubled, and the slice still routed with no violation. Sign-off's worst setup and hold
paths are now both at the suspend queue's landing registers, the same pins:

::

    fail setup/func/SS: -0.075371 ns, sus_data[397] to u_suspend_queue.landing_data[397]$_DFF_P_/D;
         577 of 63667 endpoints miss
    fail hold/func/FF: -0.023242 ns, sus_data[119] to u_suspend_queue.landing_data[119]$_DFF_P_/D;
         537 of 63667 endpoints miss
    fail slew/func/SS: 74 pins over; worst u_window.entry[4].u_clock_gate.u_icg/SE 0.4986 ns

In the flow's own report of sus_data[11] the reference clock comes at 396.8 ps (late) and the
landing flop's clock at 342.6 ps (early), 54.2 ps apart at SS, and at FF at 218.6 and 251.3 ps. The
budget of 590 ps leaves 34.5 ps at SS for the path from the pin to the flop, while the hold budget
of -8 ps asks 55.6 ps of it at FF: the two hold buffers that repair put there (84.2 ps at SS) cost
the setup. About 520 ps fits a landing register's input, so the budgets went back to 465, 523 and
537 ps (partition budget document, section Landing registers; design review, DR-29).

The slew misses are the SE pins of the window's clock gates again, 0.499 ns at SS: the slice skips
repair on the global routes, and the routed ECO repairs slew with ``scan_en`` held by its case
analysis, under which those nets are constants that it leaves alone.

The endpoint
------------

The endpoint routed with 2,358 router violations (r12: none), 2,081 of them between y = 300 and
320 um, the middle of its 14 um column, on M3 (1,124) and M2 to M5. Its global route overflowed on
3,450 tracks after repair (r12: 786), vertical demand on M3 and M5 in the middle band, where the
commit ports, the commit decoder and the configuration registers sit with their pins and 554 hold
cells:

::

    [INFO GRT-9038] Overflow of the first routes: 8807 tracks on 2279 gcell edges, 957 edges short
    figure phu_endpoint detailed route 2359 violations in 2.2 minutes
    figure phu_endpoint extraction refused: RCX-0577

=================================== ============== ============== ==============
endpoint                            r13            r13e, band 72  r13e, stretches
=================================== ============== ============== ==============
first-route overflow                8,807          11,388         (not read)
overflow after repair               3,450          4,774          (not read)
router violations after the ECO     2,358          2,591          1,129
hold cells at the clock stage       4,093          (not read)     4,340
=================================== ============== ============== ==============

A middle band of 72 um instead of 48 spread neither the cells (85% of the rows between y = 300 and
320, against 91%) nor the violations, and was dropped. Keeping placement's scan order within
stretches of 96 flops, as before, halved the violations: taken leaf by leaf, the chains had run up
and down the narrow column over each other on the vertical layers. The endpoint now keeps that
order (``scan_by_leaf`` 0). What is left of the violations was not traced.

What was not run
----------------

The top, the endpoint's sign-off, flat timing, the clock targets and the crossing check were not
run on r13.
