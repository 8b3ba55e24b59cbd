r10: the top's grid at the deck's via rules
============================================

Runs: the top rebuilt from its floorplan at commit 09e97ed on the partitions of run r09, the whole
sign-off of the top with --record, and flat timing and the clock targets across the levels on
sign-off's extracted parasitics (``make flat-timing`` and ``make clock-targets``). Slow corner with
5% OCV and the 21 ps setup uncertainty for the flow figures.

What changed
------------

Sign-off's DRC of r09's top found 80,549 V6 spacing errors (34 nm between cuts, against 45) and
1,239 M6 shapes taller than 640 nm, all in the stacked vias from the M8 straps down to the M5
straps, in the top's own grid and over the partitions. The stacks' default arrays took 24 rows of
two cuts at a 66 nm pitch, with M6 pads 1.55 um tall. The M5-M8 connects now take a cut pitch of
0.08 um and at most seven rows, which gives V6 cuts 48 nm apart and M6 pads 512 nm tall, read from
the floorplan's via definitions. The floorplan stage's stamp now covers the top's grid script,
which it had left out, so that the change reran the top.

Flow figures
------------

===================================== ==================
figure                                eyre_phu
===================================== ==================
taps (clock stage's estimate)         146.5 to 151.0 ps
clock-stage WNS / hold                +20.8 / -6.0 ps
global-route overflow                 1,554 tracks
router violations                     0
routed WNS / TNS                      -13.9 / -28.3 ps
routed hold WNS / TNS                 -1.6 / -1.6 ps
hold buffers (own check)              6.03% of area
SLVT share (own check)                8.2% (11.8% in all)
===================================== ==================

Sign-off of the top
-------------------

Whole run with --record on the build of commit 09e97ed (``signoff run signoff/eyre_phu.toml
--record``, six cores, 62 minutes), excerpts from its log:

::

    SIGNOFF FAIL eyre_phu (not signed off): 23 passed; failed: levels; open: ir, parasitics, slack,
      electrical, constrained
      PASS  drc          3 of 3 items passed (464 of the die's 2318 windows)
      PASS  lvs, routing, grid, equiv, rtl, gatesim, crossings, clocks, power, bench, mutants
      fail setup/func/SS: -0.019174 ns, u_slice0/rec_data[226] to u_endpoint/rec0_slice_data[226];
           3 of 45341 endpoints miss
      fail hold/func/FF: -0.019468 ns, sus2_data[201] to u_suspend_steering.g_port[2].u_port
           .held_data[201]$_DFF_P_/D; 1747 of 45341 endpoints miss
      fail min_period/func/SS: -0.16979 ns, u_slice0/clk; 5 of 5 endpoints miss
      fail drop/VDD: 21.544 % (at most 2), 151 mV at u_endpoint (372.815, 302.94)
      fail endpoints/func: 44 endpoints are unconstrained: scan_out[0], scan_out[10], ...
      fail levels phu_slice: build/signoff/phu_slice/report.json says FAIL

The r09 top's run (commit 7639fea) had failed drc on the via stacks above; this one passes it,
and its drop rose from 20.0% to 21.5% with the thinner stacks. The top's netlist is read by every
check since the H-tree's nets took their own names, so rtl, structure, equiv, gatesim, power and
crossings pass, and lvs and routing pass now that the top routes. The first r09 run of the top
ran beside both partitions' runs and was stopped by the kernel for memory at 13 GB; it was run
again alone.

Flat timing and clock targets
-----------------------------

On the sign-off extractions of r09's partitions and r10's top:

::

    figure flat_timing func SS setup wns -157.4 ps tns -216055.2 ps, 5545 failing endpoints
    figure flat_timing func SS hold wns -56.4 ps tns -256921.3 ps, 26452 failing endpoints
    figure flat_timing func FF hold wns -70.0 ps tns -841826.3 ps, 67480 failing endpoints
    figure flat_timing shift SS setup wns -1178.9 ps tns -9020911.8 ps, 41549 failing endpoints
    FAIL clock_targets/taps/SS: 6 taps from 189.7 ps (htree_tap_west/A) to 209.8 ps (u_slice2/clk),
         20.1 ps apart, within 15 ps
    figure clock_targets SS arrivals top         20649 pins, 579.5 to 615.7 ps, mean 596.2 ps
    figure clock_targets SS arrivals u_endpoint  11923 pins, 580.2 to 616.1 ps, mean 595.5 ps
    figure clock_targets SS arrivals u_slice0    30598 pins, 592.5 to 812.1 ps, mean 625.4 ps
    FAIL clock_targets/skew/SS: 234.3 ps from u_resume_port1.u_home_queue.g_entry[0].data[459]$_DFF_P_/CLK
         (579.5 ps) to u_slice2/u_slot_store.g_bank[0].u_high.u_macro/clk (813.9 ps), within 120 ps
    FAIL clock_targets/insertion/SS: 813.9 ps at u_slice2/u_slot_store.g_bank[0].u_high.u_macro/clk
    PASS clock_targets/insertion/FF: 570.0 ps at u_slice2/u_slot_store.g_bank[0].u_high.u_macro/clk

Against r07 the skew at the flops fell from 330.4 to 234.3 ps at SS and from 247.2 to 188.3 ps at
FF, and the taps from 45.0 to 20.1 ps apart, since the endpoint and the top now clock their
registers as late as the slices: the three kinds of level now lie within 31 ps of each other by
their means. What is left is the slices' SRAM clock pins, about 190 ps after their registers'
mean, and the slice pins' taps, about 17 ps after the west tap and the endpoint's pin on the
extracted wires (4.5 ps apart by the clock stage's estimate). Flat setup is the slices' own SRAM
write data, and the flat check's parasitics items fail on 224 of the top's port nets that lie on
the endpoint's pins and have no wire.
