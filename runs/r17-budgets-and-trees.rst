r17: measured budgets, scan enable trees, scan order by subtree
================================================================

Runs: every level rebuilt from synthesis in the workspace build of commit 3dd97ea, with sign-off's
parasitics, slack and electrical checks of each level (``--only``), the own hold-buffer, SLVT and
scan shift checks, and flat timing, the clock targets, the clock slew and the crossing budgets on
those sign-off extractions.

What changed against runs r14 and r16c
--------------------------------------

* Every partition port budget is the flat measurement of run r16c at the worst place, the
  endpoint's slice links one budget for each slice, and every hold budget the measured earliest
  arrival in place of -8 ps (partition budget document). The crossing check reads the budgets from
  the constraints and also judges what the outside asks of each pin against them.
* The clock stage of every level builds a balanced buffer tree for ``scan_en`` after the clock tree
  (specification, section Scan and clock gating), which replaces the serial chains of 16 to 35
  stages that the repair of slew had strung.
* The scan chains are stitched again by clock subtree, four tree levels above the leaf, in place
  of leaf by leaf (scratch run r14s); the endpoint keeps its stretches.
* Every repair buffers for the limits only, the top's and the slice's at a low price of area, and
  the slice repairs setup on its global routes again (run r16).

Flow figures
------------

================================ ===================== ===================== =====================
figure                           phu_slice r14 / r17   phu_endpoint r14/r17  eyre_phu r14 / r17
================================ ===================== ===================== =====================
cells at synthesis               59,676 / 59,380       22,586 / 22,513       36,378 / 36,378
hold cells at the clock stage    3,196 / 2,311         6,303 / 847           3,802 / 5,453
scan wire after the tree         126.8 / 95.4 mm       25.5 / 23.8 mm        66.1 / 55.7 mm
global-route overflow after      2,303 / 423           403 / 491             1,681 / 1,465
the tree
routed WNS, flow                 -122.8 / -39.4 ps     -62.0 / -33.7 ps      -132.5 / +1.9 ps
routed hold WNS, flow            -7.0 / -28.7 ps       -16.0 / -24.6 ps      +6.3 / +6.9 ps
router violations                0 / 0                 0 / 0                 0 / 0
hold buffers (own check)         1.76% / 1.05%         9.03% / 1.20%         11.18% / 9.41%
SLVT share (own check)           13.1% / 23.6%         4.4% / 15.2%          11.3% / 13.5%
================================ ===================== ===================== =====================

The partitions' routed hold misses are at their outputs, where the new hold budgets ask the pin to
hold longer than the sender's short path does and the same outputs are short of setup; the repair
then refuses the hold buffers (``1493 endpoints that miss hold take setup slack, which setup
repair has to win back ... That is taken back``).

Sign-off of the levels (``--only``)
-----------------------------------

::

    phu_slice    PASS parasitics; electrical passes (99 pins over the slew limit in r14)
                 fail output_setup/func/SS: -0.012104 ns, u_record_output.rec_data[179] to
                      rec_data[179]; 359 of 874 endpoints miss
                 fail output_hold/func/FF: -0.006765 ns, u_window.rsm_data[375] to rsm_data[375]; 96
                 fail output_setup/shift/SS: -0.39206 ns, scan_en to scan_out[6]; 10 endpoints
    phu_endpoint PASS parasitics, electrical
                 fail setup/func/SS: -0.001552 ns, cmt1_valid to u_commit_port1.cmt_ready; 1 endpoint
                 fail output_hold/func/FF: -0.003374 ns, u_record_packer3.rec_data[367] to
                      rec3_data[367]; 274 of 1774 endpoints miss
                 fail output_setup/shift/SS: -0.12138 ns, scan_en to scan_out[3]; 4 endpoints
                 fail hold/shift/FF: -0.004827 ns, scan_en to a record entry's SI; 1 endpoint
    eyre_phu     PASS parasitics, slack, electrical (setup +11.2 ps, hold +7.2 ps); only the pending
                 rows eyre_phu:slack and eyre_phu:electrical, which nothing fails now, fail

The slice's internal paths meet setup and hold in both modes for the first time (r14: bank 0's
write data -99.4 ps, mode shift -1,110.4 ps at a clock gate's SE); what is left are outputs whose
budgets are r16c's measurement and the ``scan_en`` to ``scan_out`` gates, which the input budget of
``scan_en`` and the output budget of ``scan_out`` together leave no time for.

Flat timing, clock targets, clock slew
--------------------------------------

::

    PASS flat_timing/setup/func/SS: worst slack 4.4 ps, tns 0.0 ps, 0 failing endpoints
    PASS flat_timing/hold/func/SS: worst slack 7.0 ps
    FAIL flat_timing/hold/func/FF: worst slack -0.9 ps, tns -2.4 ps, 4 failing endpoints
         (port to top: u_suspend_steering.g_port[1].u_port.held_data[170] and three more)
    PASS flat_timing/setup/shift/SS: worst slack 88.1 ps
    FAIL flat_timing/hold/shift/FF: worst slack -0.9 ps (the same four ends)
    PASS clock_targets/taps/SS: 6 taps from 216.1 ps to 223.6 ps, 7.5 ps apart, within 15 ps
    PASS clock_targets/taps/FF: 6.5 ps apart
    PASS clock_targets/skew/SS: 102.1 ps; PASS clock_targets/skew/FF: 65.2 ps
    PASS clock_targets/insertion/SS: 629.3 ps; PASS clock_targets/insertion/FF: 425.2 ps
    FAIL clock_slew/func/SS: 4 of 179827 clock tree pins over the 100.0 ps limit on clk
         (u_slice0/clkbuf_0_clk/A 104.6 ps, u_slice2 103.1, u_slice1 101.7, u_slice3 100.1)
    FAIL clock_slew/func/TT: 1 of 179827 clock tree pins over the 100.0 ps limit on clk

=============================== ==================== ==================== ====================
flat figure                     r14 (e5bb27f)        r16c                 r17 (3dd97ea)
=============================== ==================== ==================== ====================
setup WNS, func, SS             -134.7 ps            -99.8 ps             +4.4 ps
hold WNS, func, SS / FF         +17.1 / +1.8 ps      +14.6 / +1.8 ps      +7.0 / -0.9 ps
setup WNS, shift, SS            -1,888.2 ps          -3,928.2 ps          +88.1 ps
taps apart, SS / FF             11.6 / 4.5 ps        8.1 / 3.9 ps         7.5 / 6.5 ps
skew at the flops, SS / FF      104.1 / 68.7 ps      103.3 / 73.1 ps      102.1 / 65.2 ps
insertion, SS / FF              667.7 / 451.0 ps     666.4 / 450.2 ps     629.3 / 425.2 ps
clock-tree pins over 100 ps     0 (limit then unset) 0                    4 at SS, 1 at TT
=============================== ==================== ==================== ====================

Flat setup now meets in both modes. The four flat hold misses at FF are the top's own suspend
inputs, repaired to 5 ps on the flow's extraction through the partitions' views. The clock slew
misses lie at the slices' root buffers, at the ends of the H-tree's 156 um drops, whose wire sets
the edge.

The crossing check judges the partitions' own sides and, new, what r17's layouts ask of each
pin against the budgets. Since every level was rebuilt, many groups ask other figures than r16c's:
for example the endpoint's records from slice 3 ask 513.8 ps against a budget of 397, and the
hold side of the slice's record outputs asks -28.3 ps against a budget of 19 ps. The budgets are measured again on r17 for the next run.

What was not run
----------------

No whole sign-off ran on r17, so DRC, LVS, IR, the clocks check, equivalence and the record
check were not judged here. The scan shift simulation passed through all 20 chains of the three
levels.
