r19: r17's budgets, wide H-tree drops, the routed top's hold to 10 ps
=====================================================================

Runs: every level rebuilt in the workspace build of commit 2acb25b, which has run r17's
constraints (the budgets measured on r16c) with two changes of the top: the H-tree's four drops to
the slices 0.288 um wide on M7, and hold on the routed top and in its tap ECO repaired to 10 ps in
place of 5. Sign-off's parasitics, slack and electrical checks of every level (``--only``), the own
checks, and flat timing, the clock targets, the clock slew and the crossing budgets on those
extractions. The partitions came out byte for byte as in r17 (same flow and constraints); their
figures are r17's.

Why
---

In r17 four of the top's suspend inputs missed hold at FF flat by up to 0.9 ps, where the flow's
timer read +6.9 ps through the partitions' views, and the slices' root buffers saw 100.1 to 104.6 ps
at SS against the clock path's 100 ps. One drop's wire had 2,091 ohm and 16.7 fF at 0.16 um, so a
wider wire was expected to sharpen the edge at its end.

Results
-------

::

    eyre_phu     fail setup/func/SS: -0.003715 ns, sus0_data[257] to
                      u_suspend_steering.g_port[0].u_port.held_data[257]; 3 of 45341 endpoints
                 PASS parasitics, electrical (only the pending row fails, which nothing fails now)
                 hold meets at every corner (+9.6 ps)

    PASS flat_timing/setup/func/SS: worst slack 0.9 ps, tns 0.0 ps, 0 failing endpoints
    PASS flat_timing/hold/func/SS: worst slack 18.1 ps
    PASS flat_timing/hold/func/FF: worst slack 1.8 ps
    PASS flat_timing/setup/shift/SS: worst slack 42.7 ps
    PASS flat_timing/hold/shift/FF: worst slack 1.8 ps
    PASS clock_targets/taps/SS: 6.1 ps apart; PASS clock_targets/taps/FF: 6.8 ps apart
    PASS clock_targets/skew/SS: 103.4 ps; PASS clock_targets/skew/FF: 66.5 ps
    PASS clock_targets/insertion/SS: 630.6 ps; PASS clock_targets/insertion/FF: 426.6 ps
    FAIL clock_slew/func/SS: 4 of 179827 clock tree pins over the 100.0 ps limit on clk
         (u_slice0/clkbuf_0_clk/A 106.4 ps, u_slice1 103.2, u_slice2 103.0, u_slice3 101.3)
    FAIL clock_slew/func/TT, FF: 1 pin each

================================= ==================== ====================
figure                            r17 (3dd97ea)        r19 (2acb25b)
================================= ==================== ====================
top routed WNS / hold, flow       +1.9 / +6.9 ps       +0.1 / +10.5 ps
top setup / hold, sign-off        +11.2 / +7.2 ps      -3.7 (3 ends) / +9.6
flat setup, func / shift, SS      +4.4 / +88.1 ps      +0.9 / +42.7 ps
flat hold, FF                     -0.9 ps (4 ends)     +1.8 ps
worst root-buffer slew, SS        104.6 ps             106.4 ps
top hold buffers (own check)      9.41%                10.17%
top global-route overflow         1,465                2,717
================================= ==================== ====================

Flat timing now meets at SS and FF in both modes, and the clock targets meet. The higher hold
margin cost three of the top's suspend inputs 3.7 ps of setup at sign-off, which flat timing does
not see (+0.9 ps), and 0.8 points of hold buffers. The wide drops did not sharpen the edge at the
slices' root buffers, and the worst edge grew by 1.8 ps: sign-off's extraction prices M7 at the
same 12.5 ohm/um for both widths (slice 0's drop 2,137.7 ohm and 16.8 fF, against 2,090.8 ohm and
16.7 fF in r17). The drops are as in r14; what changed since r14 is the slice's own net from its
clock pin to ``clkbuf_0_clk``, from about 55 um (1,150.7 ohm) to about 68 um (1,406.8 ohm), which
the outside review by reading found (design review, DR-37 and DR-38).

The crossing check finds 4 groups over their share on the partitions' side in mode func (the
slice's record outputs by 3.6 ps and resume outputs' hold by 23.0 ps, the endpoint's shader inputs
by 0.8 ps and shader outputs' hold by 6.7 ps), the ``scan_en`` to ``scan_out`` paths through the
partitions, and 65 items where the layouts ask other figures than the budgets.

Mode shift with measured scan_en budgets
----------------------------------------

Sign-off's partitions missed in mode shift only on their paths from ``scan_en`` to ``scan_out``
(slice -392.1 ps, endpoint -121.4 ps), whose input budget of 2700 ps was an estimate (design
review, DR-36). Commit 3de6016 sets it to r19's measurement on the trees, and sign-off's slack
check on r19's unchanged layouts then meets in mode shift at both partitions:

::

    phu_slice    OPEN slack 33 of 36 items passed (output_setup/func/SS -12.1 ps,
                 output_hold/func/FF and /shift/FF -6.8 ps; output_setup/shift passes)
    phu_endpoint OPEN slack 27 of 30 items passed (setup/func/SS -1.6 ps, output_hold/func/FF and
                 /shift/FF -3.4 ps; output_setup/shift and hold/shift pass)

Whole sign-off of the endpoint
------------------------------

The endpoint's whole sign-off ran on r19's layout (without --record, with the constraints of commit
e1e5c65, so scan_en's shift budget was still 2700 ps). Every check passes but slack and record:

::

    PASS lock, placement, size, structure, design, lvs, equiv, grid, crossings, parasitics,
         electrical, corners, routing, power, rtl, ir, coverage, bench, gatesim, drc, mutants,
         exceptions, clocks, constrained, sdc, goals
    OPEN slack        23 of 30 items passed (setup/func/SS -1.6 ps, output_hold/func/FF -3.4 ps,
                      and the shift misses that the measured scan_en budget removed)
    FAIL record       8 of 17 items passed (the figures differ from run r11's record, such as
                      synth_cells 22513 against 21056 and the latencies 8 and 13 against 6 and 12)
    SIGNOFF FAIL phu_endpoint (not signed off): 26 passed; failed: record; open: slack

What was not run
----------------

No whole sign-off of the slice or the top, so their DRC, LVS, IR, clocks, sdc and constrained
checks and the record check were not judged on r19. The scan shift simulation passed through all 20 chains.
