r07: first full pass to GDS
===========================

Runs: every level from synthesis through clock tree, global and detailed routing to GDS, at
commit 2f2839c (the workspace build that the figures below come from), then the whole sign-off
of the partitions. Slow corner with 5% OCV and the 21 ps setup uncertainty; routed figures on
extracted parasitics except where extraction was refused.

What this pass changed on the way:

- The endpoint's slice links and record ports share one band each (DR-21). Its column now routes
  on M2 to M5 with no router violation, where it overflowed on 52,283 tracks at r05.
- The record queues' clock-gate enables come from registers alone (DR-22), and the partitions take
  the reset from 30 ps after their mean edge (DR-23).
- Partition clock pins sit on an M5 track, with a frame of routing obstructions around them that
  the abstract leaves open for the top's tree.
- Placement buffers every port and repairs the scan nets' slew with scan_en free, after the
  endpoint's first sign-off failed both. At the top, a port wired straight to a partition keeps no
  buffer: 1,812 such buffers stood west of the endpoint and drew every record and commit port's
  wire across it, and the top's global route overflowed on 16,832 tracks (1,743 without them, at
  placement).
- The top's clock is the scripted H-tree, with its register tree below the west tap.
- SRAM clock pins join a leaf that the clock pin reaches through buffers alone; the first
  sign-off of the slice found five of them behind clock gates.
- Tried and reverted: scan chains ordered through one clock branch at a time. It cut the slice's
  hold cells after the tree from 12,883 to 252, but raised its scan wire from 36 to 147 mm and its
  global-route overflow after the tree from 4,541 to 8,196 tracks. Delay at the endpoint's clock
  root, to match the slices' insertion, raised its hold cells from 7,449 to 18,667.

Flow figures
------------

============================= ================== ================== ==================
figure                        phu_slice          phu_endpoint       eyre_phu
============================= ================== ================== ==================
placed WNS                    -1.7 ps            +5.8 ps            +5.8 ps
placed cells, utilization     74,386, 64.2%      30,705, 70.1%      71,340
clock tree cells              3,073              407                1,580 (H-tree 10)
mean insertion                426 ps             260 ps             445 ps (taps 147)
tap spread                                                          4.2 ps (estimate)
hold cells after the tree     2,749              4,839              5,885
global-route overflow         1,660 tracks       422 tracks         3,230 tracks
router violations             1                  0                  447,748
routed WNS / TNS              -195.6 / -57,393   -39.5 / -23,681    not extracted
routed hold WNS / TNS         -68.7 / -122,792   -19.8 / -20        not extracted
hold buffers (own check)      2.02% of area      7.01% of area      8.87% of area
SLVT share (own check)        14.4%              7.0%               12.1%
equivalence with the RTL      equivalent         equivalent         equivalent
============================= ================== ================== ==================

The slice's tree has 16 levels and 426 ps of insertion against the 300 ps that a level may
take. The first tree of this pass, on the slice as placed in run r06, had 320 ps, and the cause of
the growth is not found. Its registers lie 409.7 to 458.8 ps from the
pin, 104.1 ps apart by the timer with the derates, and setup and hold at its ports miss together. Its hold repair gave up
where fixes would take setup slack (RSZ-9487), and repair on the global routes ran 25 minutes for
10 ps of setup, so the slice now skips it.

The top's global route overflows on 3,230 tracks, 0.6% of the die above capacity, mostly on M6 and
M7 along the east channel where the slices' record buses turn north and south to the endpoint's
bands, and in the west region. The router nevertheless left 1,846,222 violations after its first
routing and 447,748 after one round, and then stopped: "80667 nets met in far more places than
rounds can part". Of its 276,912 shorts and 10,713 cut shorts, 138,896 lie on M7 and 35,011 on M6
over the west region (x below 31 um), 24,786 on M7 over the endpoint and about 25,000 on M6 and M7
over the east slices. The extractor refuses the shorts, so the top has no parasitics and flat timing
could not run. The cause is not found yet; the top's grid drops stacked vias from M8 to M5 every 5.4
um along each M8 strap, which the global route may not see as the router does.

Taps of the H-tree, by the clock stage's estimate: u_slice0 to 3 at 146.5 to 147.4 ps, the
endpoint at 146.2 ps, the west tap at 143.2 ps.

Sign-off
--------

Whole runs, ``signoff run signoff/LEVEL.toml --out build/signoff/LEVEL -j 4``, one level at a time,
on the layouts above. They were made without ``--record``, which the check 'record' then fails.

phu_endpoint, 27 minutes, SIGNOFF FAIL: 24 checks pass (among them lvs, drc, routing, grid, ir,
equiv, crossings, clocks, parasitics, gatesim, coverage and mutants), and slack, electrical and
record fail::

    FAIL  electrical   10 of 13 items passed, 499 s
            fail slew/func/SS: 33 pins over; worst u_commit_port1.u_config_gate.u_icg/SE 0.3435 ns (at most 0.32)
            fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_n, scan_en
    FAIL  slack        19 of 30 items passed, 500 s
            fail setup/func/SS: -0.036777 ns (at least 0), rec2_slice_data[85] to u_record_packer2.u_queue.g_entry[0].data[85]$_DFF_P_/D; 1156 of 23886 endpoints miss
            fail hold/func/SS: -0.018446 ns (at least 0), rst_n to reset_n$_DFF_P_/D; 2 of 23886 endpoints miss
            fail hold/func/FF: -0.022881 ns (at least 0), rec3_slice_data[376] to u_record_packer3.u_queue.g_entry[4].data[376]$_DFF_P_/D; 9027 of 23886 endpoints miss
    PASS  ir           2 of 2 items passed, 979 s
    PASS  drc          3 of 3 items passed, 1045 s
    PASS  clocks       10 of 10 items passed, 1619 s
    figures: synth_cells=21056 cell_area_um2=6265.6 wire_length_um=1.9003e+05 power_mw=18.121 setup_slack_ns=-0.036777 hold_slack_ns=-0.063446

phu_slice, 59 minutes, SIGNOFF FAIL: 23 checks pass (among them lvs, drc, equiv, grid, ir,
crossings, parasitics, macros, gatesim, coverage and mutants), and slack, electrical, routing,
clocks and record fail::

    FAIL  electrical   6 of 13 items passed, 1009 s
            fail slew/func/SS: 280 pins over; worst u_window.entry[14].u_clock_gate.u_icg/SE 1.082 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: sus_valid
    FAIL  slack        28 of 36 items passed, 1014 s
            fail setup/func/SS: -0.082274 ns (at least 0), u_slot_store.write_group_partial[113]$_DFF_P_/QN to u_slot_store.g_bank[0].u_high.u_macro/wd_in[220]; 1552 of 63383 endpoints miss
            fail hold/func/SS: -0.04793 ns (at least 0), u_interval_port.drop_count[7]$_DFFE_PP_/QN to u_window.entry[39].data[389]$_DFF_P_/SI; 7782 of 63383 endpoints miss
            fail hold/func/FF: -0.05732 ns (at least 0), u_window.entry[9].data[164]$_DFF_P_/QN to u_window.entry[21].data[164]$_DFF_P_/SI; 15889 of 63383 endpoints miss
    FAIL  routing      5 of 6 items passed, 2693 s
            fail rules/Short/M5: 1 in .../routing/violations.txt: clk and obstruction: at 75.612 148.100 um
    FAIL  clocks       8 of 10 items passed, 3242 s
            fail slew/func/TT: 100.93 ps (at most 60), u_window.mux[2].grant[21]$_DFF_P_/CLK; 27 of 30589 pins over
    PASS  ir           2 of 2 items passed, 2351 s
    PASS  drc          3 of 3 items passed, 3415 s
    figures: synth_cells=59722 cell_area_um2=16520 wire_length_um=1.2772e+06 power_mw=100.45 setup_slack_ns=-0.082274 hold_slack_ns=-0.05732

Sign-off times the slice 113 ps better than the flow's own extraction (-82.3 against -195.6 ps);
the flow's figure is the more pessimistic.

eyre_phu: a first run was stopped after 10 minutes to keep memory for a CI run beside it; the
second ran on its own. The top's netlist names a net and a buffer of the H-tree alike, which the
netlist reader refuses, so rtl, structure, crossings, equiv, power, ir and gatesim end in errors.
Extraction by sign-off went through, with 267 port nets that lie on the endpoint's pins left
without parasitics. lock, size, design, placement, bench, grid, coverage, corners, macros,
mutants, exceptions, clocks and sdc pass, and constrained fails on 44 unconstrained scan outputs.
Its routing and drc checks had not ended after 50 minutes, when this record was written, and are
not recorded::

    ERROR equiv        0 of 1 items passed, 29 s
            error run: yosys exited with 1: .../layout/final.v:187598: ERROR: Cannot add cell `\htree_east_branch' because a signal with the same name was already created
    FAIL  electrical   10 of 13 items passed, 797 s
            fail port_buffers: 269 ports meet logic with no buffer or pad between: cmt0_data[0], cmt0_data[10], ...
    FAIL  slack        26 of 36 items passed, 804 s
            fail setup/func/SS: -0.10402 ns (at least 0), u_slice0/rec_data[102] to u_endpoint/rec0_slice_data[102]; 525 of 45341 endpoints miss
            fail hold/func/SS: -0.057515 ns (at least 0), u_suspend_steering.g_port[1].u_port.held_data[221]$_DFF_P_/QN to u_slice0/sus_data[221]; 424 of 45341 endpoints miss
            fail min_period/func/SS: -0.10225 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss
    FAIL  lvs          6 of 7 items passed, 1398 s
            fail shorts: 819 shorts: _00001_ to _00002_ to _00004_ to _00005_, cmt1_ready to net54693, ...

Flat timing and clock targets
-----------------------------

``make flat-timing`` and ``make clock-targets`` on the three levels' sign-off outputs (netlists and
SPEF per corner, each slice copy by its instance path), 1 minute 39 seconds and 40 seconds. The top's
224 port nets on the endpoint's pins have no parasitics, which the checks report as a miss::

    figure flat_timing func SS setup wns -118.0 ps tns -43888.9 ps, 2178 failing endpoints
    figure flat_timing func SS hold wns -80.0 ps tns -371677.9 ps, 32328 failing endpoints
    figure flat_timing func FF hold wns -73.4 ps tns -965579.3 ps, 66824 failing endpoints
    figure flat_timing shift SS setup wns -1856.6 ps tns -10761600.4 ps, 37446 failing endpoints
    FAIL clock_targets/taps/SS: 6 taps from 210.4 ps (htree_tap_west/A) to 255.4 ps (u_endpoint/clk), 45.0 ps apart, within 15 ps
    figure clock_targets SS arrivals top         20649 pins, 504.6 to 558.4 ps, mean 533.1 ps
    figure clock_targets SS arrivals u_endpoint  11923 pins, 527.8 to 563.6 ps, mean 544.0 ps
    figure clock_targets SS arrivals u_slice0    30598 pins, 650.6 to 819.4 ps, mean 684.3 ps
    FAIL clock_targets/skew/SS: 330.4 ps from u_suspend_steering.credit_pulse[3]$_DFF_P_/CLK (504.6 ps) to u_slice1/u_slot_store.g_bank[0].u_low.u_macro/clk (835.0 ps), within 120 ps
    FAIL clock_targets/insertion/SS: 835.0 ps at u_slice1/u_slot_store.g_bank[0].u_low.u_macro/clk, within 650 ps

On extracted wires the taps spread over 45 ps, not the 4.2 ps that the clock stage's estimate gave,
and the slices' registers sit about 150 ps after the top's and the endpoint's, because their tree
takes 426 ps. The mode shift setup miss is not analysed yet.
