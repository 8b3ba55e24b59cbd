r06: the slice's global route, third attempt
============================================

Runs: 16 placements and global routes of ``phu_slice`` after r03, each judged at global route;
the result is at commit 492f02b. Slow corner, global-route parasitics, ideal clocks.

At r03 the slice overflowed on 1,049 tracks, mostly under the low macro of the bottom bank row
in the south-west, and missed by 94.8 ps at global route. The congestion map showed the suspend
queue's head mux and the write stage drifting from the foot of the channel up toward the lower
gap, so the suspend data crossed the lower gap as well. The repair at placement also stopped
with 57 ends failing, since its own estimate called them out of reach.

Changes kept:

- The write register (464 data flops) is held at the top of the channel foot during placement,
  split by the macro it feeds, and released for the repair.
- The area under the bottom low macro is kept at 60% density during global placement only (the
  detailed placer takes a density-limited blockage as a hard one).
- The gaps go from 23, 18 and 29 um to 26, 12 and 32 um. The middle gap carried almost no wires,
  and the outer ones carry the read mux halves and the suspend data.
- Per-layer adjustments (M2 and M3 0.25, M4 and M5 0.15) are set before global placement as well
  as at global route, so the placer judges congestion on the same capacity.
- A setup repair on global-route parasitics that keeps working on far ends, with its changed nets
  rerouted incrementally (a full reroute gave 420 tracks where the incremental one gave 240 on
  the same placement).

================================================ ========= ================= ==========
run                                              placed    overflow          grt WNS
                                                 WNS ps    tracks / edges    ps
================================================ ========= ================= ==========
r03 result (ae51e00)                             -11.7     1,049 / 816       -94.8
foot density 60%, repair at global route         +10.8     4,118 / 2,492     -119.6
channel soft again                               +1.5      879 / 713         -77.3
per-layer adjustments, gaps 23/15/32             +11.3     449 / 389
gaps 26/12/32, write register held at the foot   +8.7      335 / 278         +2.1
================================================ ========= ================= ==========

Tried and dropped: logic allowed in the channel beside the bank rows at 25% (4,118 tracks), the
suspend queue and write stage held by a region over the foot (18,675: a region fences other
cells out, so the window left the foot), the write stage alone in such a region (2,090), gaps of
25, 11 and 34 um (330, no gain), and the 504 write-data XOR gates held beside the write register
(839). The second write register at the middle gap and a move of the interval bank were not
tried.

What remains: 335 tracks, about 230 of them in the channel part of the lower gap at bank 3's top
corners, where 926 gates and 407 buffers stand against 508 and 85 in the upper gap; the extra
cells are inverter pairs from the repair and the window's control logic. Any placement change
moves the total by about 100 tracks. The middle gap of 12 um is below the plan's 18 um and is
listed as pending with the overflow.

Figures of the whole unit at the same commit (492f02b), from the same build: synthesis gives
59,731 cells in the slice, 21,048 in the endpoint and 36,365 in the top's own logic, 296,337 in
all with four slices. Placed, taps aside, the unit holds 353,609 logic cells, 10.1% of them SLVT
(``make check-vt-share`` with LEVEL=all), and the top places at +32.3 ps and the endpoint at
-15.3 ps.
