r20: output budgets counted as the partition's timer counts them, the slice's root buffer on its pin
=====================================================================================================

Runs: every level rebuilt in the workspace build of commit 8733427 (four threads for sign-off,
eight for the flow), on run r19's synthesis. Sign-off's parasitics, slack and electrical checks of
every level (``--only``), the own checks, flat timing, the clock targets, the clock slew and the
crossing budgets on those extractions, and the endpoint's whole sign-off with ``--record``.

Why
---

At r19 the flow's timer and sign-off parted by 20 to 35 ps at the partitions' outputs. On the
endpoint's ``rec2_data[20]`` the flow gave -33.7 ps, sign-off +2.3 ps and flat timing +111.3 ps
(r19's layouts, ``make flat-check``). The flow captures an output at the reference register's
clock early and launches it late; the budgets counted it from the reference's late clock, so the
reference's own variation below the partition's root was counted twice (partition budget
document, section Outputs and the reference's own variation). Sign-off derates both clock paths of
a check alike and did not see it, so the partitions missed there by less.

The slices' root buffer inputs were over the clock path's 100 ps at SS (106.4 ps). Its net from the
clock pin ran a 68 um detour to a buffer 13 um away, so the root buffer was moved onto the pin.

Changes
-------

* Output budgets: each ``-max`` less 41 ps (slice) and 37 ps (endpoint), each ``-min`` plus 26 and
  24 ps, in both modes, with the sign-off configurations' port entries; the crossing check counts
  outputs from the reference with its root at the other extreme (commit 8733427).
* The slice's clock stage puts ``clkbuf_0_clk`` on the clock pin (commit 2649273).

Results
-------

::

    phu_slice     flow routed wns -27.6 ps (rec_data[192]), hold +2.6 ps   (r19 -39.4 / -28.7)
    phu_endpoint  flow routed wns -7.4 ps (rec1_data[11]), hold +0.8 ps    (r19 -33.7 / -24.6)
    eyre_phu      flow routed wns +0.1 ps, hold +10.3 ps after the tap ECO

    phu_slice     sign-off --only: PASS parasitics, electrical; slack passes every item
                  (setup +12.5 ps, hold +4.3 ps); only the pending row fails, which nothing
                  fails under now
    phu_endpoint  sign-off --only: PASS parasitics, electrical; slack passes every item
                  (setup +7.9 ps, hold +3.6 ps); only the pending row fails
    eyre_phu      sign-off --only: FAIL electrical (port_buffer31837/A 363.4 ps against 320 at
                  SS, rebuffer39541/A 330.7); OPEN slack, setup -20.1 ps at SS on 34 ends
                  (u_slice3/rec_data[362] to u_endpoint/rec3_slice_data[362]); hold +9.2 ps

    FAIL flat_timing/setup/func/SS: -18.2 ps, 64 ends (slice 3 and slice 0 to the endpoint's
         record inputs -18.2 and -11.2 ps, the top's suspend inputs to held_data -17.3 ps,
         one top output -0.9 ps)
    PASS flat_timing/hold/func/SS +17.3, FF +2.0; setup/shift/SS +6.7; hold/shift +17.3 / +2.0
    PASS clock_targets taps 5.7 / 9.7 ps; skew 72.7 / 78.3 ps
    FAIL clock_targets/insertion/SS: 670.4 ps against 650 (r19 630.6); FF 470.9 ps
    FAIL clock_slew/func/SS: 8 pins over 100 ps: the slices' clock_macro_6_pin/A 112.9 ps and
         clkbuf_0_clk/A 108.0 to 111.2 ps
    own checks: hold buffers 0.91% / 1.22% / 11.44% (top fails 7%); SLVT 24.8% / 13.6% / 8.9%

What it shows
-------------

The partitions now pass sign-off's slack check, and the flow and sign-off come within 40 ps of each
other at the outputs (from 50 to 70). But the slice used the room: its record outputs' clock to
output in its slow view went from 430.7 to 482.6 ps at the worst bit (mean 410.4 to 462.8), and
its flow still left them 27.6 ps short of the new budget. The record output registers are clocked
414.4 to 420.4 ps late at SS against the level's mean of 386.2 ps, on a path of 111.5 ps that has
no more to give; their inputs have 278.1 ps of setup slack. So the record crossing misses flat by
18.2 ps, and the top's own timing of it through the views by 20.1 ps.

The root buffer on the pin gained nothing at its input: the legalizer left it 11.7 um east of the
pin (88.6 um against 76.9 um), the router took the pin's net round a detour again, and the edge
there was 108.0 to 111.2 ps against r19's 101.3 to 106.4; ``clock_macro_6_pin`` came to 112.9 ps.
The tree's first branches grew (``clkbuf_2_1_0_clk`` 61.6 ps) and the flat insertion rose to
670.4 ps, over 650; the slice's tree itself also changed with the new placement (run r21).

The top's hold buffers grew from 10.17 to 11.44%: 566.9 um2 of them (6,429 cells) pad the
endpoint's shader outputs to the die's ports, 558.7 um2 the slices' resume data into the top's
resume queues, 241.8 um2 the suspend inputs; every one is a BUFx2 or BUFx4 of RVT.

The endpoint's whole sign-off with ``--record``: see below.

Whole sign-off of the endpoint
------------------------------

The endpoint's whole sign-off ran on r20's layout with ``--record`` and signs it off:

::

    PASS lock, placement, size, structure, design, lvs, equiv, crossings, grid, routing,
         parasitics, electrical, slack (30 of 30), corners, bench, coverage, power, ir, gatesim,
         rtl, drc, mutants, exceptions, clocks, constrained, sdc (20 of 20), goals
    N/A  rebuilt, frozen, antenna, macros, levels, faults, record (15 figures written)
    figures: synth_cells=22523 cell_area_um2=5989 power_mw=22.672 setup_slack_ns=0.007899
             hold_slack_ns=0.003632
    SIGNOFF PASS phu_endpoint: 27 passed

Its mutants check keeps the known survivor, the reset of commit port 3's count (pending,
mutant_survivor). The figures in ``runs/signoff.csv`` are r20's for the endpoint. The layout
signed off is r20's; the next run rebuilds the endpoint, whose clock root delay follows the slice's
insertion, so the sign-off is repeated on each build that changes it.
