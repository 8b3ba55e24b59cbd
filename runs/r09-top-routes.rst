r09: the top routes
===================

Runs: scratch runs of the top on the clock-stage database of r08d and on rebuilt partitions, in a
folder outside the build; then the workspace build of every level at commit 7639fea (synthesis
unchanged, floorplan to GDS rerun), and the whole sign-off of each level on it. Slow corner with
5% OCV and the 21 ps setup uncertainty; every routed figure below is on extracted parasitics,
since for the first time no level has a short.

Why the top did not route at r08
--------------------------------

Read from r08d's congestion map: the global route overflowed on M7 in the strip between the
east slices and the endpoint (x 340 to 366 um) at the heights where the record buses turn north and
south to the endpoint's bands, and in the west region. Placement and the clock stage give every net
that reaches a partition pin the layers M6 and M7 only, so that their estimates price the wires on
the layers that carry them over the partitions. Over a partition the abstract blocks M1 to M5
anyway, so the range only bound in the channels and the west region, where it left each turning bus
one vertical layer, M7, of which the strip has about 400 tracks for the 760 record wires of a half.

What changed
------------

- Route stage of the top (commit c99e529): the layer range of the top's signal nets is dropped
  before the global route, and the M7 reduction beside the endpoint of r08 goes. The H-tree keeps
  its layers and its non-default rule.
- Partition views: the M5 cover of the abstract reached 23 nm past the outline (the ends of the
  supply straps and their vias), which blocked every M5 pin on the edges facing the centre channel.
  The cover now ends at the outline, and the shapes past it are covered one by one (104 in the
  slice, 12 in the endpoint).
- Floorplan of every level: a pin within 0.1 um of a supply strap of its layer moves to the nearest
  clear track, and the grid is laid again (7 slice pins moved). The clock pin's frame leaves a slot
  along the pin's track for the partition's own clock wire.
- Clock (commit 7639fea): the endpoint adds delay buffers after its clock pin until its mean
  insertion is that of the slice (374 ps), and the top pads its register tree to the same, so that
  the boundary registers of adjacent levels are clocked together.

Scratch runs of the top
-----------------------

===== ============================================== ========== ======== ==================
run   settings                                       overflow   router   routed WNS / hold
===== ============================================== ========== ======== ==================
r08d  (for comparison)                               9,484      126,223  not extracted
r09a  r08d's clock stage, layers freed at route       1,442      280      not extracted
r09b  r09a, views with the cover at the outline       1,988      6        -21.9 / -17.3 ps
r09c  r09b on rebuilt partitions, endpoint padded     (lost)     0        +3.4 / -72.3 ps
r09d  r09c with the top's register tree padded too    1,733      0        -7.9 / -12.3 ps
===== ============================================== ========== ======== ==================

Overflow is the global route's, in tracks, after the repair on the global routes (r09c's log was
overwritten by r09d's, so its figure is lost); before that repair r09a's was 1,507; "router" counts the detailed
router's violations when it ended. In r09a, 260 of the 280 were shorts between the top's wires and
the slices' M5 cover at their centre-channel pins; in r09b the 6 left stood at one slice pin
(cfg_inject_first[2]), a track beside the end of a supply strap, which the router could reach
neither on M5 nor by a via from M6. In r09c the top's mean arrival lay about 70 ps before the
partitions', and its ports, timed from that mean, missed hold by up to 72.3 ps at the endpoint's
commit pins; with the top's registers padded to the partitions' insertion the miss fell to 12.3
ps. The build below repeats r09d.

Workspace build of commit 7639fea
---------------------------------

============================= ================== ================== ==================
figure                        phu_slice          phu_endpoint       eyre_phu
============================= ================== ================== ==================
placed WNS                    -1.1 ps            +5.8 ps            +4.9 ps
placed cells, utilization     74,367, 64.2%      30,710, 70.1%      67,991
clock tree cells              2,818              425                1,658
mean insertion                374.3 ps           377.0 ps (4 delay  518.5 ps (taps 146.0
                                                 buffers)           to 150.9, register
                                                                    tree 372.6 ps)
clock-stage WNS / hold        -48.1 / -54.8 ps   -39.5 / -25.9 ps   +21.3 / -2.8 ps
global-route overflow         2,667 tracks       421 tracks         1,733 tracks
router violations             0                  0                  0
routed WNS / TNS              -273.1 / -166,791  -42.5 / -154,285   -7.9 / -12.3
routed hold WNS / TNS         -68.2 / -98,068    -28.0 / -176       -12.3 / -150
hold buffers (own check)      2.36% of area      5.09% of area      7.32% of area
SLVT share (own check)        13.2%              4.6%               7.8%
============================= ================== ================== ==================

TNS in ps. The slice is extracted for the first time, and its routed WNS reads worse than r07's
-195.6 ps, which came from global-route estimates. Its worst path is the write data into bank 1's
high SRAM: the clock stage's hold buffer (BUFx2) and a row of x1 and x2 rebuffers drive 14 to 36
fF with slews of 172 to 286 ps, and the path that missed by 48.1 ps after the tree misses by 263.1
ps on the global routes. The endpoint's padding cost it 8 ps of WNS at its reset register and the
record queues' inputs, which are timed from a reference register whose routed clock lies 50 ps
after the registers that they feed. At the top, the two worst setup ends are slice 0's record bits
into the endpoint (-7.9 ps), and the hold misses are the endpoint's commit inputs (-12.3 ps),
whose port nets repair may not touch.

The slice as routed here: ``runs/pictures/phu_slice_routed.png``. The top's picture,
``doc/layout.png``, is of run r10, which rebuilt the top from its floorplan with a new power grid.

Sign-off of the partitions
--------------------------

Whole runs with --record on the build of commit 7639fea (``signoff run signoff/LEVEL.toml --record``,
four cores each), excerpts from their logs:

::

    SIGNOFF FAIL phu_endpoint (not signed off): 24 passed; failed: record; open: slack, electrical
      fail setup/func/SS: -0.032435 ns, rst_n to reset_n$_DFF_P_/D; 6605 of 23886 endpoints miss
      fail hold/func/FF: -0.033281 ns, rec3_slice_data[15] to u_record_packer3.u_queue.g_entry[2]
           .data[15]$_DFF_P_/D; 9561 of 23886 endpoints miss
      fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_n, scan_en
      PASS lvs, drc, ir, equiv, rtl, gatesim, crossings, clocks, bench, coverage, mutants

    SIGNOFF FAIL phu_slice (not signed off): 23 passed; failed: routing, record; open: slack,
      clocks, electrical
      fail setup/func/SS: -0.1567 ns, u_slot_store.armed_codeword[3]$_DFFE_PP_/QN to
           u_slot_store.g_bank[1].u_high.u_macro/wd_in[181]; 1965 of 63383 endpoints miss
      fail hold/func/FF: -0.069962 ns, u_interval_port.compare_distance[2]$_DFF_P_/QN to
           u_window.entry[18].data[6]$_DFF_P_/SI; 16641 of 63383 endpoints miss
      fail slew/func/SS: 225 pins over; worst u_window.entry[10].u_clock_gate.u_icg/SE 0.8172 ns
      fail clocks slew/func/TT: 234.59 ps (at most 60) at 66 of 30589 register clock pins

The routing and record failures of both were pending rows that had become stale (the slice's
short is gone, and neither level had a recorded row): sign-off asks for their removal, and they
are removed. The record rows of both levels are now in ``runs/signoff.csv``. The slice's routing
check, which failed at r07 on the clock pin's short, passes.

Mutants survived in both runs, though each level's mutants check passes: in the endpoint,
``u_commit_port2.config_data[14]`` stuck at 0 and the reset of ``u_commit_port3.count``; in the
slice, the enable of ``u_window.entry[46]``'s clock gate stuck at 0, ``u_window.older[692]`` stuck
at 1, and one term of ``u_window.space_reg`` stuck at 1. Commit ff6acb1 extends the errors and
back-pressure runs of the testbench so that four of them fail it (each seen to fail by hand on a
scratch copy of the RTL, and in sign-off's mutants runs on that copy of the bench); the reset of
``u_commit_port3.count`` cannot be seen through the ports with a reset of the minimum length and
stays a survivor.

The slice's setup on the global routes was tried twice in a scratch copy of this build, both
judged at global route: the repair's setup pass (-235.5 ps before, taken back by the repair itself
since it cost hold slack) and repair_design (118 slew misses mended, WNS -235.5 to -369.7 ps).
Neither was kept.

The slice's global route as placed (``make grt-phu_slice``, the check of the plan's first
placement) overflows on 1,030 tracks after its repair at this build (619 at its first route),
against 335 at runs r06 and r07. The only floorplan changes are the 7 pins moved off the straps
and the clock pin frame's slot; the cause of the rise is not analysed.
