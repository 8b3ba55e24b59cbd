r37: the scan ECO, the grid ECO over the north slices and the sign-off of every level
=====================================================================================

Run r37 is the build of commit 64cc12f on eight threads, in a folder copied from run r34's, so that
only the stages whose inputs changed ran again: the top's tap ECO stage, which now also lays the
grid ECO and the scan ECO. The slice is run r25's byte for byte and the endpoint run r34's (build
r34f), and the top's route stage is run r34's (build r34i); the partitions' whole sign-off runs on
those layouts are run r35's, made in the copied folder of r34 before the top was laid out again.
Scratch run r36 laid the same straps in the top's floorplan and was not adopted (below).

What run r34 left
-----------------

On run r34's layout flat timing failed in mode shift at FF (-7.2 ps from ``scan_en`` to
``scan_out[48]``), 89 of the 444 crossing-budget items failed where runs r32 and r33 had 80, the
top's static drop on VSS was 11.27% against run r32's 10.9%, and the top's whole sign-off had not
ended.

The scan ECO
------------

The route stage's repair times mode func, in which ``scan_en`` and every scan output are held at 0,
so no repair had seen the paths from ``scan_en`` or into the scan outputs. The top's tap ECO stage
now ends with three passes in mode shift, each with its own endpoints and its own margin
(``flow/eyre_phu/scan_eco.tcl``):

============================================== ============ ============== ==========================
pass                                           before       after          change
============================================== ============ ============== ==========================
hold into the die's scan outputs, to 20 ps     -1.6 ps      +20.2 ps       4 cells resized
hold at the partitions' ``scan_en`` pins, to   -21.4 ps     +3.1 ps        3 hold cells
the partitions' budgets plus 3 ps
setup of the top's part of the partitions'     -22.5 ps     +16.6 ps       cells resized
scan outputs, to their budgets plus 3 ps
============================================== ============ ============== ==========================

Flat timing counts the die's ports from the unit's mean clock arrival over every level's
registers, whose early and late clocks lie further apart at FF than those of the top's own
reference: on run r34 the path from ``scan_en`` to ``scan_out[48]`` held hold by -0.7 ps in the
flow and by -7.2 ps flat, hence 20 ps at the die's scan outputs. A partition's budget counts from
its reference register; the pass gives the partition pin's check the value that the budget asks
where it is stricter than the view's, with the reference's early clock behind the pin by the
views' mean arrival less the 5% derate (``scan_en``: 312.8 ps at FF against the slice view's
156.6 ps). The scan enable tree is held as built, and only its last net to each partition pin is
let go for the second pass.

The grid ECO
------------

Sign-off draws each partition's current at its centre row on its M5 straps. On run r34 its current
report showed 3.9 mA of VSS current in 3.9 um of a north slice's 0.12 um M5 strap between the
centre row and the stack at 467.76 um, about 58 of the 78.9 mV of drop there. The tap ECO stage now
lays an M8 strap of VSS on the north slices' centre row (463.86 um) and one of VDD 2.6 um below it,
each joined to M9 and to the slices' M5 straps by copies of the grid's own via stacks and their M6
patches, none within 3 um of a slice's clock pin in x, where the H-tree drops onto the pin
(``flow/eyre_phu/grid_eco.tcl``): 93 and 94 vias and 28 patches a strap. The router then found no
violation (0.2 minutes): the signal wires that crossed the new rows on M7 pass between the stack
columns, as they do at the grid's own rows, and the M6 wires in the rows were routed round the new
stacks in the same call.

The south slices' rows lie on a VDD strap and 2.66 um from a VSS strap, with no room on M8 for
another, and the endpoint's row along the H-tree's arm; they keep the grid's straps.

Scratch run r36
---------------

The same straps laid in the floorplan (build r36, in a copy of the folder) made the top's layout
anew from placement: its register tree took two delay buffers where r34's took one, the global
route's repair ended at -162.2 ps, the routed ECO at +13.1 / +10.0 ps, and the tap ECO found the
taps 13.2 ps apart and ran four rounds, whose slower west branch put the top's registers 25.4 ps
after the unit's mean at SS. Its hold repair still counted the die ports from the route stage's
reference (7.8 ps), and the top ended at -6.9 ps of hold; counted again (commit 64cc12f, r36b) it
ended at +1.4 / -2.1 ps. The straps therefore go on the routed layout, where r34's clock tree and
routes stand.

Figures
-------

::

    eyre_phu   route stage as run r34 (r34i): global route -119.3 ps, repaired +1.1 ps; routed ECO
               +20.3 / +11.2 ps; congestion 2,174
               tap ECO: taps 9.0 ps apart at SS, 10.2 ps at FF, no pad; grid ECO 0 router
               violations; scan ECO as above; routed (flow extraction) +22.5 / +10.8 ps,
               85,674 cells, 12,807.7 um2
    own        hold buffers 4.58% of the top's cell area (7,719 cells, 560.2 of 12,240.6 um2);
               SLVT 19.49%

Flat and clock checks on the sign-off extractions (the slice's and the endpoint's whole runs of
run r35, the top's ``--only parasitics`` run on r37):

::

    flat timing   func setup SS +2.7 ps, hold SS +21.9 ps, FF +1.1 ps; shift setup SS +53.4 ps,
                  hold SS +21.9 ps, FF +1.1 ps: FLAT TIMING PASS in all four runs
    clock targets taps 205.6 to 213.4 ps at SS (7.9 ps apart), 147.9 to 156.9 ps at FF (8.9 ps);
                  skew 64.9 / 54.9 ps; insertion 617.2 / 423.3 ps: CLOCK TARGETS PASS
    clock slew    worst 84.8 ps at htree_tap_west/A (SS)
    crossing budgets  84 of 444 items fail (r34: 89, r33: 80)

Of the 84 failing items, 12 passed on run r33 (eight items below, four of them in both modes):

================================================================== ======= ========================
item                                                               margin  where
================================================================== ======= ========================
endpoint ``cmt0_slice_credit`` input, setup outside, SS            -15.3   slice 0's commit credit
endpoint ``cmt2_slice_credit`` input, setup outside, SS            -4.5    slice 2's commit credit
endpoint ``rec2_slice_*`` inputs, setup outside, SS                -40.2   slice 2's records
endpoint shader inputs' own share, setup, SS                       -7.6    ``cmt3_data[53]``
endpoint ``rec1_slice_*`` inputs, hold outside, SS (func, shift)   -5.7    slice 1's records
slice ``rec_*`` outputs, hold outside, SS (func, shift)            -7.3    slice 1's records
slice ``cmt_credit`` output, hold outside, SS (func, shift)        -7.3    slice 1
endpoint ``cmt2_slice_*`` outputs, hold outside, FF (func, shift)  -8.0    the commits to slice 2
================================================================== ======= ========================

The five that run r34 had added and r37 mends are the three scan crossings (the slices' and the
endpoint's ``scan_en`` hold, the slices' scan outputs' setup) and the suspend inputs' hold at FF
in both modes. On run r34's extraction the slice 2 record path crosses the top through four
rebuffers (three INVx1 and an INVx2, 374 ps) and keeps 86 ps of flat slack: on the func crossings
the top's repair sees the partitions' views, not their budgets. The endpoint's shader-input share is the endpoint's own layout
since run r34.

Sign-off
--------

Whole runs with ``--record``:

::

    phu_slice     run r35 (run r25's slice, its present bench list): SIGNOFF PASS phu_slice: 28
                  passed (setup +9.3 ps, hold +5.0 ps, power 110.6 mW, ir 0.74% VDD, 0.77% VSS);
                  mutants 30 of 30, control 20 of 20
    phu_endpoint  run r35 (run r34's endpoint): SIGNOFF PASS phu_endpoint: 27 passed (setup +0.7 ps,
                  hold +9.3 ps, power 33.0 mW, ir 0.30% VDD, 0.35% VSS, die area 13,539 um2 of
                  13,600); mutants 30 of 30, control 19 of 20 (the reset of commit port 3's count);
                  the constraint audits took 79 minutes
    eyre_phu      run r37: SIGNOFF FAIL eyre_phu (not signed off): 27 passed; failed: levels;
                  open: ir (setup +15.1 ps at SS, hold +1.7 ps at FF; mode shift +116.5 /
                  +1.7 ps; power 503.6 mW without the endpoint; DRC 3 of 3 on 496 windows in
                  two hours; mutants with four survivors, as listed)
                  fail levels/phu_endpoint: no run of its own has judged this GDS
                  open drop/VDD 7.93% at u_slice0, drop/VSS 9.40% at u_slice2

The endpoint's first whole run of r35 failed its goals check on the area row that the commit
before had left in the pending list, and its four constraint audits ran past their 60-minute
time-out with CI beside them (run r34's took 69 minutes); sign-off's patience is 5 for the endpoint
and the top since commit ba7b390, and the run was made again.

The top's ir check alone (``--only ir``) on r37, with every partition at the power of its own whole
run: drop/VDD 8.80% (61.6 mV) at u_endpoint (382.102, 307.26), drop/VSS 9.40% (65.8 mV) at u_slice2
(80.437, 161.561). On the north slices VDD fell from 13.53% to 7.93% and VSS from 11.27% to under
the south slices' 9.40%; the endpoint's own drop is as on r34.

CI on a clean clone of commit 08eb5d0 with an empty HOME: 42 of 42 steps in 67 minutes, its routed
DEFs run r37's byte for byte.

What failed or was not run
--------------------------

The top's whole run started at 02:39, while the endpoint's second run (01:49 to about 03:10) was
being made, and that run empties its folder first: the top's power check (02:55) found no report
of the endpoint and counted it at no power, and its levels check found no run of the endpoint on
its GDS. The endpoint's run then passed on the same GDS (sha256 c9a1e5c8...), and ``--only
levels`` on the top passes (2 of 2); the whole run was not made again within the session. Twelve crossing items that passed on run r33
fail (above; listed as partition_budgets). The top's static drop is 8.8% / 9.4% against 2%
(eyre_phu:ir). The hand-off views were not written again.

Scratch run r37f1, on r37's routed top, gave the endpoint's commit credit pins from slices 0 and 2
and its record pins from slice 2 the setup checks that the endpoint's budgets ask (as the scan ECO
does for ``scan_en``): the flow's timer put them at -83.3 ps, and one routed repair to 3 ps moved
their late nets to faster layers and met them (+24.8, +42.3 and +53.6 ps), with no new cell. Its
layout was not measured flat and is not in the flow.
