r11: outlines from the placed area, SRAM clocks, copied clock gates and scan order
==================================================================================

Runs: every level rebuilt from its outline at commit 832f8b5, the whole sign-off of every level
with --record, and flat timing, the clock targets and the crossing budgets across the levels on
sign-off's extracted parasitics. Slow corner with 5% OCV and the 21 ps setup uncertainty for the
flow figures. Scratch run r11a is the clock stage of the slice tried on the build's placement with
each change alone; its figures are quoted where a change was decided on them.

What changed
------------

Outlines. The outline of each level now comes from its placed area: the synthesized cells scaled by
run r09's growth from synthesis to placement (1.068 in the slice, 1.095 in the endpoint) at the
specification's utilization, and the partitions' widths rounded down so that each stays within
its area goal. The slice is 154.224 by 301.320 um (46,471 um2 against 46,500), the endpoint 14.256
by 614.520 um (8,761 against 8,900) and the die 386.208 by 614.520 um (237,333 against 238,000).
The slice placed at 62.1% and the endpoint at 67.1%, against 64.2% and 70.1% in r09.

SRAM clock pins. In r09 each SRAM clock pin was joined to the nearest register's leaf net, and
three 25 fF pins hung on one leaf buffer. The clock stage's report showed them 653.7 ps after the
slice's pin against a register mean of 374.4 ps:

::

    653.7 network latency u_slot_store.g_bank[0].u_high.u_macro/clk     (r09 clock stage)

Each SRAM pin now has two buffers of its own (beside the nearest register leaf buffer, and at the
pin), fed from the net one to six levels above that leaf. The feed is tried level by level for
all SRAMs together and then for each with the others fixed, and each SRAM takes the feed with the
most setup slack on its worse side within 40 ps of the mean (design review, DR-24). In r11 the
SRAM pins lie 357.4 to 386.4 ps after the slice's pin against a mean of 347.3 ps.

Clock gates. With one gate for each window entry high in the tree, two entries' registers shared
nothing of their clock below the gates' feed, and 5% OCV on some 300 ps of unshared clock made
their scan-input hold checks fail (the library times SI in mode func too). On the new outline the
slice's tree was 401 to 449 ps deep, and hold repair added 24,142 cells (1,909 um2, 10.4% of the
cells) for 18,721 ends, 21,594 of the chains on scan inputs (first build of r11, design review
DR-28). The tree builder now copies gates next to their registers (217 copies in the slice):
the tree is 338 to 377 ps deep and 2,912 scan inputs miss before repair (r11a). The routed
netlists are proved equal to the RTL with each copy standing for its gate.

Scan order. Placement stitches the chains by location before any tree exists. The clock stage now
takes each stretch of 96 flops of a chain again from its first flop, always to the nearest flop
left, where a flop on another leaf counts 10 um farther. Leaf runs along the slice's chains fell
from 26,005 to 11,210 and scan-input hold misses from 2,912 to 1,280 (r11a), for 30,500 um more
scan wire (34,902 to 65,415 um). Grouped over whole chains, leaves' stragglers pulled hops of
hundreds of microns onto functional QN nets (a window grant at 33 fF and 422 ps of slew, setup
-204.7 ps), so the order changes only within a stretch. Each chain keeps its first flop and the
buffers before it.

Ports and scan_en. Inputs that lose their port buffer to setup repair get one again after it (77
in the slice), and slew repair takes the nets of ports under case analysis, so scan_en keeps a
buffer tree.

Clock insertion. The slice's clock stage writes its mean insertion, and the endpoint and the top
pad their trees to it (347.8 ps in r11, against 374 ps written into the scripts before).

Flow figures
------------

============================== ====================== ====================== ======================
figure                         phu_slice r09 / r11    phu_endpoint r09 / r11 eyre_phu r10 / r11
============================== ====================== ====================== ======================
placement WNS                  -1.1 / -3.8 ps         -8.7 / -8.7 ps         / +11.7 ps
tree mean insertion            374.3 / 347.8 ps       377.0 / 358.5 ps       taps 146.5-151.0 /
                                                                             144.8-150.7 ps
clock-stage WNS / hold         -48.1 / -54.8 ps       -39.5 / -25.9 ps       +20.8 / -6.0 ps
                               -52.6 / +1.4 ps        -46.7 / -28.8 ps       +11.8 / +10.8 ps
global-route overflow          2,667 / 863 tracks     421 / 466 tracks       1,554 / 1,571 tracks
router violations              0 / 0                  0 / 0                  0 / 0
routed WNS                     -273.1 / -157.1 ps     -42.5 / -55.7 ps       -13.9 / -43.8 ps
routed TNS                     -166,791 / -25,561 ps  -154,285 / -191,057 ps -28 / -1,223 ps
routed hold WNS                -68.2 / -11.0 ps       -28.0 / -28.8 ps       -1.6 / +11.0 ps
hold buffers (own check)       2.36% / 3.97%          5.09% / 5.94%          6.03% / 4.65%
SLVT share (own check)         13.2% / 19.9%          4.6% / 5.0%            8.2% / 8.1%
============================== ====================== ====================== ======================

The unit's SLVT share is 17.1% of 420,644 cells (own check).

The slice's worst routed paths now end at the write data of bank 0 (``wd_in``), 143 to 157 ps
short, with the bank's clock 9 ps after the slice's mean: the write word runs from its register at
the channel's foot to the bank row at the slice's far edge. The top's worst are the record bits
of slices 0 and 2 into the endpoint, 38 to 44 ps short: their nets cross slice 1 or 3 on M6 and M7
(70 to 109 um of wire, 15 to 22 fF) from the slice's output inverter, while the slice's
constraints load each output with 5 fF. The endpoint's worst are its record queues' counters,
which are clocked about 51 ps before its mean and take the slices' valid bits late in the cycle.

Sign-off of the partitions
--------------------------

Whole runs with --record on the build of commit 832f8b5, the slice and the endpoint side by side
at four cores each. Excerpts:

::

    SIGNOFF OPEN phu_endpoint (not signed off): 25 passed; open: slack, electrical
      PASS  lvs, drc, ir, equiv, routing, parasitics, clocks, mutants, gatesim, rtl, goals
      fail setup/func/SS: -0.048174 ns, rec0_slice_data[6] to u_record_packer0.u_queue.g_entry[4]
           .data[6]$_DFF_P_/D; 8328 of 23965 endpoints miss
      fail hold/func/FF: -0.025246 ns, rec3_slice_data[325] to u_record_packer3.u_queue.g_entry[4]
           .data[325]$_DFF_P_/D; 9310 of 23965 endpoints miss
      fail hold/shift/SS: -0.06979 ns, rst_n to reset_n$_DFF_P_/D
      fail slew/func/SS: 29 pins over; worst rebuffer241/A 0.357 ns (at most 0.32)

    SIGNOFF FAIL phu_slice (not signed off): 24 passed; failed: routing; open: slack, clocks, electrical
      PASS  lvs, drc, ir, equiv, parasitics, mutants, gatesim, rtl, macros, goals
      error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 99 STEP 3042
      fail setup/func/SS: -0.053641 ns, cfg_inject_first[1] to inject_first[1]$_DFF_P_/D;
           791 of 63600 endpoints miss
      fail hold/func/FF: -0.028038 ns, cmt_data[1] to u_commit_queue.g_entry[2].data[1]$_DFF_P_/D;
           1759 of 63600 endpoints miss
      fail slew/func/TT: 60.743 ps (at most 60), u_window.entry[2].data[8]$_DFF_P_/CLK; 1 of 30589
      fail slew/func/SS: 88 pins over; worst clone_6_u_window_entry_25__u_clock_gate_u_icg/SE 1.162 ns

The slice's routing check did not finish: the kernel killed one of its router runs (exit -9)
while the top's sign-off ran beside it, so that check failed for memory, not on the layout. It
was run again alone afterwards (below). Against r09 the slice's setup miss fell from 156.7 to
53.6 ps and moved from the SRAM write data to a configuration input, its hold miss at FF from
70.0 to 28.0 ps on a tenth of the ends, and its clock-pin slew at TT from 234.6 ps at 66 pins to
60.7 ps at one. The endpoint's port buffers now pass. The slice's worst slews are the SE pins of
the window's gate copies: the tree builder drives each entry's copies' enables from one buffer
whose routed net spans 482 um (89.5 fF), and the clock stage's slew repair does not see it, since
the net is a constant under scan_en's case analysis. On r11's clock-stage database with scan_en
free, the estimate puts those pins at up to 358 ps; the clock stage now repairs slew with scan_en
free (commit 109dd33, after r11), which left no pin over the limit in a scratch run of the stage
and has not been through routing or sign-off.

Sign-off of the top
-------------------

Whole run with --record on the same build, six cores. The first run began before the slice's
run had ended, and so counted each slice at 0 mW in its power and IR checks (16.8% on VDD and 8.9%
on VSS); it was run again whole, with --record, once every partition's run had ended (88 minutes,
beside a CI run). Excerpts of the second run, whose other checks gave the same results:

::

    SIGNOFF OPEN eyre_phu (not signed off): 23 passed; open: ir, parasitics, slack, electrical,
      constrained, levels
      PASS  drc, lvs, routing, equiv, rtl, gatesim, clocks, crossings, mutants, grid, power
      fail setup/func/SS: -0.098655 ns, u_slice0/rec_data[32] to u_endpoint/rec0_slice_data[32];
           98 of 45341 endpoints miss
      fail hold/func/FF: -0.011425 ns, cmt2_data[50] to u_endpoint/cmt2_data[50]; 978 endpoints
      fail min_period/func/SS: -0.057734 ns, u_slice0/clk
      fail drop/VDD: 16.799 % (at most 2), 118 mV at u_endpoint (379.079, 307.26)
      fail drop/VSS: 10.514 % (at most 2), 73.6 mV at u_slice1 (246.431, 452.958)
      note: each phu_slice counts with the 103.1 mW of its own run
      fail port_buffers: 1812 ports meet logic with no buffer or pad between
      fail endpoints/func: 44 endpoints are unconstrained: scan_out[0], ...

The top's setup miss grew from 19.2 ps (r10) to 98.7 ps on the same crossings, the record bits of
slices 0 and 2 into the endpoint. The slice's record outputs now take 189.1 ps from its clock to
the pin against a share of 110 (crossing budgets below), and the endpoint's record inputs 211.1 ps
against 156. The drop map puts the endpoint's current at its centre row on each of its three M5
straps; it leaves there 3.1 um up and 12.6 um down the straps to the nearest M5-M8 stacks, 6.3 to
7.1 mA a strap on the upper side:

::

    M5  372.444 307.26 -> 372.444 310.36   7.07 mA
    M5  377.844 307.26 -> 377.844 310.36   6.70 mA
    M5  383.244 307.26 -> 383.244 310.36   6.26 mA

At about 3.9 ohm/um on a 0.12 um strap that segment alone takes some 85 mV of the 118.

Flat timing, clock targets and crossing budgets
-----------------------------------------------

On the sign-off extractions of all three levels (``make flat-timing``, ``make clock-targets`` and
``make crossing-budgets``, four threads):

::

    figure flat_timing func SS setup wns -95.0 ps tns -16283.1 ps, 747 failing endpoints
    PASS flat_timing/hold/func/SS: worst slack 2.0 ps, tns 0.0 ps, 0 failing endpoints
    figure flat_timing func FF hold wns -22.5 ps tns -23120.0 ps, 5995 failing endpoints
    figure flat_timing shift SS setup wns -2068.0 ps tns -25853662.0 ps, 83839 failing endpoints
    FAIL clock_targets/taps/SS: 6 taps from 188.0 ps (htree_tap_west/A) to 212.1 ps (u_slice3/clk),
         24.1 ps apart, within 15 ps
    figure clock_targets SS arrivals top         20649 pins, 560.2 to 592.1 ps, mean 575.8 ps
    figure clock_targets SS arrivals u_endpoint  11923 pins, 564.7 to 590.5 ps, mean 577.1 ps
    figure clock_targets SS arrivals u_slice3    30598 pins, 566.5 to 641.3 ps, mean 594.0 ps
    PASS clock_targets/skew/SS: 81.1 ps ... within 120 ps
    PASS clock_targets/insertion/SS: 641.3 ps at u_slice3/u_interval_port.compare_no_hit$_DFF_P_/CLK,
         within 650 ps
    PASS clock_targets/skew/FF: 57.6 ps;  PASS clock_targets/insertion/FF: 432.5 ps
    FAIL crossing_budgets/phu_slice/rec_*/output/setup/func/SS: share 189.1 ps, at most 110.0 ps
    FAIL crossing_budgets/phu_slice/rsm_*/output/hold/func/FF: share 2.5 ps, at least 23.0 ps

=============================== ==================== ====================
flat figure                     r10 (09e97ed)        r11 (832f8b5)
=============================== ==================== ====================
setup WNS, func, SS             -157.4 ps            -95.0 ps
hold WNS, func, SS / FF         -56.4 / -70.0 ps     +2.0 / -22.5 ps
setup WNS, shift, SS            -1,178.9 ps          -2,068.0 ps
taps apart, SS                  20.1 ps              24.1 ps
skew at the flops, SS / FF      234.3 / 188.3 ps     81.1 / 57.6 ps
insertion, SS / FF              813.9 / 570.0 ps     641.3 / 432.5 ps
=============================== ==================== ====================

Skew and insertion now pass at both corners. The taps do not: the short branches are padded on
the clock stage's estimate, which put the six taps within 5.9 ps, and on extracted wires the slice
pins come 22 ps later. Of the twenty port groups' sides, fifteen take more than their setup share
at SS and nine more than their hold share at FF (the check's log names each). Mode shift got worse,
since the gate copies' SE nets are the ones that the clock stage's slew repair does not see.

What failed or went unchecked
-----------------------------

The slice's sign-off failed its routing check for memory, not on the layout, and the routing check
was run again alone (``signoff run signoff/phu_slice.toml --only routing``), where it passed::

    PASS  routing      6 of 6 items passed, 459 s

That partial run is no sign-off; the slice's recorded run stands as FAIL. The SE nets of the
gate copies, the long crossings' drivers, the taps' padding on extracted arrivals, the hold budgets
at FF and the top's IR drop were not changed in this run; each stays in ``signoff/pending`` with
its figure. The first two r11 builds (before the gate copies, and before the first flop of each
chain kept its buffers) were stopped or superseded and are described above only by their figures.
