r16: the top's repair without crosstalk buffers, at the top's price of area
==========================================================================

Runs: the endpoint and the top rebuilt in the workspace build on run r14's slice (the slice's views
written again from its unchanged layout), in three steps on the same build folder. r16 is commit
dd3dd59 (no hold repair on the global routes, the clock-path transition limit in the constraints).
r16b adds the top's repair at a low price of area, and r16c also turns off the layout program's
buffering against crosstalk; r16c's flow is that of commit 3851799. Sign-off's parasitics, slack and
electrical checks (``--only``) ran on r16's endpoint and r16c's top, and flat timing, the clock
targets, the clock slew and the crossing budgets on those extractions with r14's slice.

Cause
-----

In r14 the top's worst path ran from ``u_resume_port1.partner_turn`` to the resume data registers
through buffers that the repair on the global routes had left, and slice 0's record bits reached the
endpoint through eight BUFx2 and BUFx3 cells at about 50 um spacing, 530 ps over 370 um of channel
(r16's top, ``route_timing.rpt``):

::

    u_slice0/rec_data[223] (phu_slice)      477.3  660.2
    load_slew23972/Y (BUFx2_ASAP7_75t_L)     51.1  711.4   x 204.8 um, y 328.3 um
    ... six more BUFx2 and BUFx3 along the middle and east channels ...
    load_slew50428/Y (BUFx3_ASAP7_75t_R)     70.8 1186.2   x 369.6 um, y 497.6 um
    u_endpoint/rec0_slice_data[223]                 1189.8
    slack (VIOLATED)                                -170.5

The repair's log named the two causes. It stopped with room to spare (``Room was not short (28935
um^2 free, 241.8 % of the cells) ... 1 % of the period is worth 2.6 % of area``), since by default
it prices area high. And its slew and load repair buffers nets into and over hardened blocks
against crosstalk (``Found 6144 net(s) into or over blocks that need sharper edges``, ``Inserted
5421 buffers in 5192 nets``), which no limit of the specification asks for and sign-off does not
analyse; in r14 the same cures put 5,346 buffers on 744 nets at the top's placement.

Removing the hold repair on the global routes (r16) did not help by itself: the endpoint's routed
ECO then found its hold repair cost setup and took it back (hold -35.7 ps routed), and the top's
setup repair on the global routes, which repairs hold as well, went from -115.9 to -205.9 ps.

Fix
---

* r16b: the top's repair runs at the top's own price of area (``repair_beyond_estimate`` at its
  placement repair and on its global routes; the top's cells fill a quarter of the area beside the
  partitions). The setup repair on the global routes reached -5.4 ps, and the slew repair's
  crosstalk buffers that followed took it to -251.0 ps; the routed ECO recovered to -34.6 ps.
* r16c: every repair buffers for slew, load and timing only (the hook ``buffer_for_limits_only``).
  The scan reorder had to follow eight buffers from a chain's gate to its first flop, which placement
  now put there, and follows up to 32 since.

Results
-------

=============================== ================ ================ ================ ================
figure (top)                    r14              r16              r16b             r16c
=============================== ================ ================ ================ ================
cells at placement              73,447           73,263           73,618           76,048
global route, before repair     -68.0 ps         -115.9 ps        -56.5 ps         -91.2 ps
after repair there              -182.5 ps        -205.9 ps        -251.0 ps        -40.2 ps
routed, flow's extraction       -132.5 ps        -170.5 ps        -34.6 ps         -13.1 ps
after the tap ECO               -132.5 ps        (not run)        (not run)        +3.2 ps
routed hold                     +6.3 ps          +7.7 ps          +4.1 ps          +8.8 ps
global-route overflow           1,681            1,621            2,002            1,490
=============================== ================ ================ ================ ================

Sign-off (``--only``) and the flat checks on r16c's top, r16's endpoint and r14's slice:

::

    eyre_phu     fail setup/func/SS: -0.003286 ns, cmt1_data[50] to u_endpoint/cmt1_data[50];
                      1 of 45341 endpoints miss                          (r14: -134.7 ps, 549 ends)
                 fail setup/shift/SS: -4.0199 ns, scan_en to u_slice3/scan_en
                 fail slew/func/SS: 2 pins over; worst port_buffer30507/A 0.3305 ns (r14: 12 pins)
                 PASS parasitics; hold meets at every corner (+9.1 ps)
    phu_endpoint fail setup/func/SS: -0.062494 ns, rec0_slice_data[241] to
                      u_record_packer0.u_queue.landing_data[241]        (r14: -58.7 ps)
                 fail hold/func/FF: -0.009688 ns, rst_n to reset_n; 437 ends (r14: -5.2 ps, 60)
                 PASS electrical, parasitics

    FAIL flat_timing/setup/func/SS: worst slack -99.8 ps, 2152 failing endpoints
         (only the slices' own paths of r14: u_slice0 to u_slice0 ... 538 failing, worst -99.8 ps)
    PASS flat_timing/hold/func/FF: worst slack 1.8 ps
    FAIL flat_timing/setup/shift/SS: worst slack -3928.2 ps (scan_en)
    FAIL flat_timing/hold/shift/FF: worst slack -4.1 ps, 6 ends (scan_en to the top's scan_out[44..49])
    PASS clock_targets/taps/SS: 8.1 ps apart; PASS clock_targets/taps/FF: 3.9 ps apart
    PASS clock_targets/skew/SS: 103.3 ps; FAIL clock_targets/insertion/SS: 666.4 ps (r14's slice)
    PASS clock_slew: 0 of 183059 clock tree pins over the 100.0 ps limit, every corner and mode

Every crossing now meets flat at SS: the records from slice 0 went from -120.9 ps to met. The flat
setup misses left are the slice's own (r14's slice, bank 0's write data). The top's own check of
hold buffers gives 10.92% (18,850 cells) against 7%, and the endpoint's 8.02%; at the top the buffers
stand on the endpoint's shader outputs to the die's ports (6,270), slices 0 and 2's resume data to the
top's resume registers (7,568) and the top's inputs (2,708), where each port's early side counts
from a virtual clock at the mean arrival, derated 5% apart from the real clock that launches the data.

What was not run
----------------

The slice was not rebuilt, so its figures are r14's. No whole sign-off ran on r16.
