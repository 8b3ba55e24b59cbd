r38 to r40: the budget ECO on the func crossings
================================================

Runs r38, r39 and r40 are builds of commits a5f2a93, 27308e0 and 96a389c on eight threads, each in
a folder copied from the run before it (r38 from run r37's), so that only the top's tap ECO stage
ran again; it now holds the budget ECO (``flow/eyre_phu/budget_eco.tcl``) between the grid ECO and
the scan ECO. The slice is run r25's byte for byte and the endpoint run r34's, and the partitions'
whole sign-off runs on those layouts are run r35's. Flat timing and the crossing budgets read the
partitions' extractions of those runs and the top's of a ``--only parasitics`` run on each build.
The scratch runs r38a and r38b ran the budget ECO on run r37's routed top, in a session of their
own, and measured it in the top's timer only.

What run r37 left
-----------------

On run r37 ``make crossing-budgets`` failed 84 of its 444 items; 12 of them pass on run r33 (the
list in ``r37-scan-and-grid-ecos.rst``). The route stage's repair times each partition by its
views, whose checks and arcs are the partition's own, so it met flat timing and the views but not
the share of a crossing that the partitions' budgets leave the top.

How the top's timer reads a budget
----------------------------------

A budget counts from the partition's reference register, whose clock lies behind the partition's
clock pin by its views' mean arrival, 1.05 times that for the late edge and 0.95 times for the
early. Compared pin by pin with flat timing on run r37 (``make crossing-budgets`` beside the same
figures in the top's timer, on the worst pin of each group and partition copy), the top's timer
reads setup at the endpoint's inputs 6 to 34 ps worse than flat, hold at outputs 0 to 16 ps worse,
and hold at inputs 2 to 17 ps better where it takes the credit for the common clock path, as the
view's check does, and from 2.6 ps better to 6.5 ps worse without it. The pass reads inputs'
hold without that credit.

Run r38 (commit a5f2a93)
------------------------

The first pass gave the receivers of the failing crossings the checks that the budgets ask
(``set_assigned_check``) and let the routed repair meet them, and swapped the top's drivers of the
endpoint's shader inputs whose edge at the pin is over 25 ps for BUFx4 cells (150 of them), since
the endpoint is closed against a BUFx4 edge and its share of ``cmt3_data[53]`` grew behind an
HB1xp67 (52.7 ps of edge; a BUFx4 there took the view's setup check 15 ps earlier in scratch run
r38a). The routed top: +18.7 / +11.2 ps. Flat and crossing checks:

::

    flat timing       func setup SS -1.4 ps (five die inputs into the endpoint's commit ports),
                      hold SS +21.9 ps, FF +3.8 ps; shift setup +46.2 ps, hold +21.9 / +3.8 ps
    clock targets     taps 9.5 / 10.7 ps apart, skew 64.3 / 54.2 ps, insertion 617.8 / 423.5 ps
    crossing budgets  73 of 444 fail; 11 of the 12 items mended, 4 items that pass on r33 added

The repair padded two to five times over: an SS need of 18 ps at slice 1's commit credit took
103 ps (an HB2xp67 and an HB1xp67, since it chose the cells by their delay at FF), which the
endpoint's commit credit input from slice 1 then lacked in setup (-30.7 to -135.4 ps); at FF a
hold cell at the driver's end of the long wire to slice 2 gave its commit inputs a 207 ps edge,
and the endpoint's commit outputs to slice 2 went from +79.5 to -11.7 ps in setup. It also made 79
of the 150 swapped drivers hold cells again, for the die inputs' hold.

Run r39 (commit 27308e0)
------------------------

Hold is mended by pads: each receiver whose figure misses its budget gets a BUFx2 of LVT at its
pin, in up to three rounds (43, 22 and 15 pads), with the pads alone legalized and their nets
routed; the swapped drivers are held; one hold repair to the margin and no further
(``-hold_beyond 0 -hold_missed_only``) follows, then the setup checks. The routed top: +19.1 /
+8.2 ps.

::

    flat timing       func setup SS -1.1 ps (two die inputs into commit port 3),
                      hold SS +21.9 ps, FF +1.7 ps; shift setup +46.3 ps, hold +21.9 / +1.7 ps
    crossing budgets  70 of 444 fail; of the 12 items only the endpoint's record inputs from
                      slice 1 (hold at SS, -3.6 ps at rec1_slice_data[240], both modes) still fail

The endpoint's record inputs from slice 1 had been padded only through slice 1's output budget,
which passes at that pin. The die's ``cmt3_data[35]`` reaches the endpoint's commit port 3 with
+16.6 ps in the top's timer and -1.1 ps flat; on run r37 +21.7 and +5.5 ps. The difference lies
in the clock (the die input's reference 2.5 ps later, the endpoint's clock 1.0 ps earlier) and in
1 to 1.5 ps more wire ahead of the port buffer, none of it on a cell that the pass changed.

Run r40 (commit 96a389c)
------------------------

The pass also pads the endpoint's record inputs from slice 1 by their own input budget, and
repairs the die's inputs into the endpoint's shader inputs with the view's setup checks raised by
20 ps, the difference between the view and flat timing on those paths in runs r37 and r39. In the
flow (``build/eyre_phu/eco.log``):

::

    budget ECO before   setup, endpoint's commit credits from slices 0 and 2, records from
                        slice 2: -104.2 ps; hold at SS, slice 1's records and commit credit:
                        -16.6 ps; hold at SS, endpoint's records from slice 1: -10.1 ps; hold at
                        FF, endpoint's commits to slice 2: -29.2 ps (the top's timer, read as
                        above)
    edges               150 drivers of the endpoint's shader inputs swapped for BUFx4, routed
                        with no violation
    pads                47, 22 and 15 BUFx2 (LVT) in three rounds, each routed with no violation
    shader inputs       224 checks raised by 20 ps: worst -0.7 ps before the repair, +0.2 ps after
    budget ECO after    +12.8, +5.4, +5.0 and +5.0 ps
    routed              +20.2 / +8.0 ps (flow extraction), 85,832 cells, 12,834.6 um2 (r37:
                        85,674 and 12,807.7 um2)
    own checks          route PASS; hold buffers 4.63% of the top's cell area (7,803 cells, 567.9
                        of 12,267.4 um2); SLVT 19.76%

Flat and clock checks on the sign-off extractions (the partitions' whole runs of run r35, the
top's ``--only parasitics`` run on r40):

::

    flat timing       func setup SS +1.6 ps, hold SS +21.9 ps, FF +1.5 ps; shift setup SS
                      +45.3 ps, hold SS +21.9 ps, FF +1.5 ps: FLAT TIMING PASS in all four runs
    clock targets     taps 205.1 to 214.1 ps at SS (9.0 ps apart), 147.0 to 157.1 ps at FF
                      (10.1 ps); skew 64.3 / 54.2 ps; insertion 617.9 / 423.5 ps: CLOCK TARGETS
                      PASS
    crossing budgets  68 of 444 items fail (r37: 84, r33: 80), each of them failing on run r33
                      as well; 12 items of r33's list pass

The twelve items that run r37 had added:

================================================================== ======== ========
item                                                               r37      r40
================================================================== ======== ========
endpoint ``cmt0_slice_credit`` input, setup outside, SS            -15.3    +66.5
endpoint ``cmt2_slice_credit`` input, setup outside, SS            -4.5     +66.3
endpoint ``rec2_slice_*`` inputs, setup outside, SS                -40.2    +43.9
endpoint shader inputs' own share, setup, SS                       -7.6     +0.9
endpoint ``rec1_slice_*`` inputs, hold outside, SS (func, shift)   -5.7     +9.1
slice ``rec_*`` outputs, hold outside, SS (func, shift)            -7.3     +1.5
slice ``cmt_credit`` output, hold outside, SS (func, shift)        -7.3     +17.7
endpoint ``cmt2_slice_*`` outputs, hold outside, FF (func, shift)  -8.0     +16.1
================================================================== ======== ========

Items that fail on runs r33, r37 and r40 alike and fail by more on r40 (the count, not these
margins, is what ``signoff/pending`` lists):

================================================================== ======== ========
item                                                               r37      r40
================================================================== ======== ========
endpoint ``cmt1_slice_credit`` input, setup outside, SS            -30.7    -64.8
endpoint ``cmt0_slice_credit`` input, hold outside, FF (both)      -13.0    -34.1
endpoint ``cmt2_slice_credit`` input, hold outside, FF (both)      -18.7    -37.3
endpoint ``cfg_*`` outputs, setup outside, SS                      -12.3    -24.1
endpoint ``rec2_slice_credit`` output, hold outside, FF (both)     -14.2    -19.6
endpoint ``rec3_slice_*`` inputs, setup outside, SS                -45.9    -48.4
slice ``cfg_*`` inputs, setup outside, SS                          -40.2    -42.7
endpoint ``rec0_slice_credit`` output, hold outside, FF (both)     -28.0    -29.6
endpoint ``cmt3_slice_credit`` input, setup outside, SS            -21.6    -22.9
================================================================== ======== ========

The first three are the pass's own trade: slice 1's commit credit took two pads for its hold at SS
(+17.7 ps where 0 was asked: the top's timer reads that hold 8 ps worse than flat, and the second
round's pad, for a need of 4.4 ps, gave about 20 ps), which the same single-wire crossing's setup
lacks; and the setup repair met the commit credits from slices 0 and 2 by 66 ps where 0 was asked
(the top's timer reads them 30 ps worse than flat) on faster layers and larger cells, which their
hold at FF lacks. The other six moved by 1.3 to 11.8 ps; the pass gives their nets no check and
no pad, and they were not traced further.

Sign-off
--------

The top's whole run with ``--record`` on run r40's layout (08:25 to 10:21, alone on the machine),
beside the partitions' whole runs of run r35, whose layouts r40 builds byte for byte:

::

    eyre_phu   SIGNOFF OPEN eyre_phu (not signed off): 28 passed; open: ir; not applicable: frozen,
               antenna, rebuilt, faults, record
               setup +14.3 ps at SS, hold +2.1 ps at FF (mode shift +110.7 / +2.1 ps); power
               536.8 mW (macros 475.4 mW); DRC 3 of 3 on 496 of the die's 2,480 windows, 0
               violations; mutants 2 of 2 with the four survivors that signoff/pending lists
               open drop/VDD 8.80% (61.6 mV) at u_endpoint, drop/VSS 9.40% (65.8 mV) at u_slice2
               levels 2 of 2, goals 4 of 4

CI on a clean clone of commit 27308e0 (run r39's code) with an empty HOME: 42 of 42 steps in 70
minutes, its routed DEFs run r39's byte for byte. CI on a clean clone of commit a56490b (run r40's code and
documents) with an empty HOME: 42 of 42 steps in 71 minutes, its routed DEFs run r40's byte for
byte. Commit 96a389c changes only the budget ECO. Run
r41, the build of commit bb84c27 (the budget ECO without the raised hold checks' leftovers) in a
copy of r40's folder, gave r40's top DEF byte for byte.

What failed or was not run
--------------------------

Runs r38 and r39 failed flat setup (-1.4 and -1.1 ps) and added crossing items (above); run r40
passes flat timing in all four runs and adds none. The nine items that fail by more than on run
r37 are listed above and in partition_budgets. The top's static drop is 8.8% / 9.4% against 2%
(eyre_phu:ir). The hand-off views were not written again. The budget ECO's figures in the top's
timer stand in for flat timing inside the stage; they were compared with flat timing on run r37's
worst pins only, and the pass mends only the crossings that it lists.
