r14: landing registers at the budgets they fit, hold at both corners, taps by ECO
==================================================================================

Runs: every level built in the workspace build, the partitions at commit 625dfca and the top at
commit e5bb27f (the commits between them change the testbench and documents only), with sign-off's
parasitics, slack and electrical checks of every level (``--only``; the clocks check of the
endpoint was stopped unfinished to make room for the slice's run), the own hold-buffer, SLVT and
scan shift checks, and flat timing, the clock targets and the crossing budgets across the levels
on those sign-off extractions. A clean clone of commit e5bb27f built through CI's flow step wrote
the same routed DEFs byte for byte.

What changed against run r11
----------------------------

* Landing registers at the slice's suspend and commit inputs and the endpoint's record inputs
  (specification, section Link queues), with the budgets of r11 (run r13 showed that 590 ps does
  not fit).
* Hold repaired at the slow and fast corners in the clock and route stages, and an ECO on the
  routed layout that repairs on extracted parasitics at both corners (run r12). Hold budgets of
  -8 ps, and each output loaded with its longest extracted top wire.
* The route stage reads back its extraction, so the flow's routed figures are extracted ones.
* The slice's and the top's scan chains are stitched again leaf by leaf after the tree; the
  endpoint keeps placement's order within stretches (run r13).
* The endpoint stands 6.048 um inside the die's east edge, with a buffer for every record and
  commit port in the channel.
* The partitions' timing views carry the scan paths, and the top holds their scan outputs at 0 in
  mode func.
* A tap ECO pads the H-tree's early branches on the routed top until the taps, measured on the
  open extractor's parasitics, lie within 12 ps at SS and FF; it then repairs hold once more.

Flow figures
------------

================================ ===================== ===================== =====================
figure                           phu_slice r11 / r14   phu_endpoint r11/r14  eyre_phu r11 / r14
================================ ===================== ===================== =====================
hold cells at the clock stage    8,896 / 3,196         2,846 / 6,303         1,712 / 3,802
global-route overflow after      863 / 2,303           466 / 403             1,571 / 1,681
the tree
router violations                0 / 0                 0 / 0                 0 / 0
routed WNS, flow                 -157.1 (estimate) /   -55.7 (estimate) /    -43.8 (estimate) /
                                 -122.8 ps             -62.0 ps              -132.5 ps
routed hold WNS, flow            -11.0 (SS) / -7.0     -28.8 (SS) / -16.0    +11.0 (SS) / +6.3
hold buffers (own check)         3.97% / 1.76%         5.94% / 9.03%         4.65% / 11.18%
SLVT share (own check)           19.9% / 13.1%         5.0% / 4.4%           8.1% / 11.3%
scan wire                        65.4 / 126.8 mm       27.7 / 25.5 mm        25.9 / 66.1 mm
================================ ===================== ===================== =====================

The tap ECO measured the taps 19.3 ps apart at SS and 19.6 at FF on the routed top, padded the
west branch with a BUFx4f and the endpoint's with a BUFx6f (SLVT) in one round, and left them 9.6
and 5.6 ps apart:

::

    eco round 0 tap htree_tap_west/A 193.9 ps at SS, 138.3 ps at FF
    eco round 0 tap u_endpoint/clk 199.0 ps at SS, 142.7 ps at FF
    eco round 0 tap u_slice0/clk 212.5 ps at SS, 157.1 ps at FF
    figure eyre_phu tap ECO round 1 taps 9.6 ps apart at SS, 5.6 ps at FF

Sign-off of the levels (``--only``)
-----------------------------------

=========================== ======================= ======================= =======================
check                       phu_slice r11 / r14     phu_endpoint r11 / r14  eyre_phu r11 / r14
=========================== ======================= ======================= =======================
setup at SS                 -53.6 / -99.4 ps        -48.2 / -58.7 ps        -98.7 / -134.7 ps
hold at FF                  -28.0 / -6.9 ps         -25.2 / -5.2 ps         -11.4 ps / met
setup, mode shift, SS       -116.1 / -1,110.4 ps    met / met               (not read) / -1,967.7
slew over the limit at SS   88 / 99 pins            29 / 0 pins             18 / 12 pins
ports without a buffer                                                      1,812 / 0
nets without parasitics                                                     1,808 / 0
=========================== ======================= ======================= =======================

::

    phu_slice    fail setup/func/SS: -0.099423 ns, u_slot_store.armed_bits[106]$_DFFE_PP_/QN to
                      u_slot_store.g_bank[0].u_low.u_macro/wd_in[106]; 993 of 63645 endpoints miss
                 fail hold/func/FF: -0.00686 ns, cfg_inject_word[2] to inject_word[2]$_DFF_P_/D; 19
                 fail setup/shift/SS: -1.1104 ns, scan_en to u_slot_store.u_syndrome_gate.u_icg/SE
    phu_endpoint fail setup/func/SS: -0.058742 ns, rec3_slice_data[175] to
                      u_record_packer3.u_queue.landing_data[175]$_DFF_P_/D; 1635 of 23976 endpoints
                 fail hold/func/FF: -0.005168 ns, rst_n to reset_n$_DFF_P_/D; 60 of 23976 endpoints
                 PASS electrical (the row phu_endpoint:electrical was removed)
    eyre_phu     fail setup/func/SS: -0.13467 ns, u_resume_port1.partner_turn$_DFFE_PP_/QN to
                      u_resume_port1.rsm_data[45]$_DFF_P_/D; 549 of 45341 endpoints miss
                 fail setup/shift/SS: -1.9677 ns, scan_en to u_slice1/scan_en
                 PASS parasitics (the row eyre_phu:parasitics was removed); port_buffers passes

Hold at FF now nearly meets in the partitions and meets at the top, and the endpoint's port buffers
and the top's parasitics and port buffers pass. Setup is worse at every level. At the top the
repair on the global routes took setup from -68.0 to -182.5 ps while it mended hold at both corners
(78,898 to 97,798 cells), and its worst path now runs inside the resume ports, from one register's
fan-out to the 466-bit data mux through the buffers that repair left; that repair also put the top's
hold buffers at 11.18% of its cells. In the slice the leaf-by-leaf chains cut the hold cells to a
third and doubled the scan wire, the global route overflows on 2,303 tracks, and bank 0's write
data miss by 99.4 ps where r11 left them 41 ps to spare. The endpoint's record inputs miss by 58.7
ps with their landing registers, at a budget of 537 ps where about 520 fits. In mode shift the new
views expose scan_en's distribution: the top's chain of buffers to u_slice1 misses by 1,967.7 ps,
as flat timing found in r11, and the slice's scan_en reaches the syndrome register's clock gate
1,110.4 ps late.

Flat timing, clock targets and crossing budgets
-----------------------------------------------

On the three levels' sign-off extractions (``make flat-timing clock-targets crossing-budgets``):

::

    FAIL flat_timing/setup/func/SS: worst slack -134.7 ps, tns -65270.5 ps, 2759 failing endpoints
    PASS flat_timing/hold/func/SS: worst slack 17.1 ps, tns 0.0 ps, 0 failing endpoints
    PASS flat_timing/hold/func/FF: worst slack 1.8 ps, tns 0.0 ps, 0 failing endpoints
    FAIL flat_timing/setup/shift/SS: worst slack -1888.2 ps, tns -48308594.0 ps, 57987 failing endpoints
    PASS flat_timing/hold/shift/FF: worst slack 1.8 ps, tns 0.0 ps, 0 failing endpoints
    FAIL clock_targets/taps/SS: 106 top cells are named *htree_tap_west*, and 2 of them are roots
         (clkbuf_leaf_19_htree_tap_west_net/A, htree_tap_west/A), where the top's own tree has one
    (the check as it then stood; after it followed the tree through the wire repair's buffers:)
    PASS clock_targets/taps/SS: 6 taps from 210.2 ps (u_slice3/clk) to 221.8 ps (u_endpoint/clk),
         11.6 ps apart, within 15 ps
    PASS clock_targets/taps/FF: 6 taps from 152.2 ps (htree_tap_west/A) to 156.8 ps
         (u_endpoint/clk), 4.5 ps apart, within 15 ps
    PASS clock_targets/skew/SS: 104.1 ps ... within 120 ps
    FAIL clock_targets/insertion/SS: 667.7 ps at u_slice2/u_slot_store.g_select[6].bank_select[0]
         $_DFF_P_/CLK, within 650 ps
    PASS clock_targets/skew/FF: 68.7 ps;  PASS clock_targets/insertion/FF: 451.0 ps

=============================== ==================== ====================
flat figure                     r11 (832f8b5)        r14 (e5bb27f)
=============================== ==================== ====================
setup WNS, func, SS             -95.0 ps             -134.7 ps
hold WNS, func, SS / FF         +2.0 / -22.5 ps      +17.1 / +1.8 ps
setup WNS, shift, SS            -2,068.0 ps          -1,888.2 ps
taps apart, SS / FF             24.1 / 24.1 ps       11.6 / 4.5 ps
skew at the flops, SS / FF      81.1 / 57.6 ps       104.1 / 68.7 ps
insertion, SS / FF              641.3 / 432.5 ps     667.7 / 451.0 ps
crossing groups over setup /    15 / 9 of 20         18 / 3 of 20
hold share
=============================== ==================== ====================

Flat hold meets at both corners in both modes for the first time, and the taps meet their 15 ps.
The tap check first failed on the top's own tree: the clock stage's repair of long clock wires put
a buffer (``wire32644``) between two of the west tap's buffers, and the check, which found the
tree's root by the tree builder's names, took both for roots. It now follows the tree through such
buffers. Scratch run r15 (the top rebuilt with the clock nets held during the slew repair) showed
that the slew repair did not put that buffer there, and its change was not kept. The insertion at SS grew by
26.4 ps at a slice's bank select register, whose leaf lies deepest in the slice's tree, and the
skew with it. Of the crossings, the hold shares now miss at three groups by at most 11.2 ps (the
slice's resume outputs), and the setup shares at eighteen, the worst the slice's configuration
inputs (189.3 ps against 123) and suspend inputs (287.1 against 228).

What was not run
----------------

No whole sign-off, so no DRC, LVS, IR, equivalence or record check was judged on r14 (CI's
equivalence of every routed netlist passed on the clean clone). The top's ir check was not run, and
its grid is r11's. The clocks checks of the partitions did not finish.
