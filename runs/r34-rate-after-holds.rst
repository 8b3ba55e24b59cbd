r34: the rate with answers held back, the top's hold margin and the endpoint's straps
=====================================================================================

Run r34 is the build of commit 2500326 on eight threads, in a build folder copied from run r33's,
so every stage whose inputs changed ran again. The slice came out as run r25's byte for byte
(final DEF and GDS); the endpoint and the top are new layouts. Builds r34a to r34i of the same
folder led there, each rerunning what its commit changed; their figures are below, and the
layouts of r34 are r34f's endpoint and r34i's top.

The fault
---------

With commits on random commit ports, a shader that holds its answers back for a while and then
sends them pulled the unit below two handoffs a cycle for good. The top testbench's new workload
measurements (commit 50856d1 and the two before it) show it on the RTL before the repair (seeds 1
to 4, 6,000 cycles from 2,000 cycles after the second hold):

======================================= ================== ================== ============================
measurement                             before (8 places)  after (32 places)  lanes out at the end, after
======================================= ================== ================== ============================
commits on their own ports              2.000              2.000
commits on random ports                 2.000              2.000
two holds of 100 cycles, random ports   1.903 to 1.980     2.000              340 to 344
answers 0 to 50 cycles late, random     1.953 to 1.983     2.000              110 to 115
======================================= ================== ================== ============================

Before the repair the lanes out grew to 698 to 1,023 after the holds. The cause is in two parts.
At full load the interval port grants a waiting commit every other cycle, exactly as fast as new
commits come, so the answers that a hold leaves behind never drain: the lanes out rise by the
backlog and stay there (with commits on their own ports, 2.000 with about 276 lanes out, steady).
With commits on random ports the backlog fills the commit buffers, a port's head commit for a
full buffer holds back its later commits for the other slices, a slice then finds no commit at its
turn, a suspend takes the turn, and one more lane is out, until every slot is in use.

Two ways out were tried in scratch copies of the RTL and the testbench: let commits drain the
backlog at the interval port, or buffer it. Three 2,000-cycle windows after 2,000 cycles of
settling: A is the two-hold case (seeds 3 and 4, and 1 and 2 for the first two rules), B random latencies of 0 to 50 cycles (seeds 1 and
2), C the commit_rate test's latencies of 0 to 50 cycles with the record buffer freed on the
commit (seed 1, one window). A window can pass 2.0 while a backlog drains.

============================================================ ============== ============== =========
interval port rule                                           A              B              C
============================================================ ============== ============== =========
turns, as before                                             1.966 to 2.000 1.968 to 2.000 1.999
a commit takes two turns of three                            1.995 to 2.000 1.957 to 1.963 1.958
two of three while the slice's queue holds two commits       1.999 to 2.001 1.973 to 1.979 1.974
commits first while the queue holds two                      1.999 to 2.001 1.972 to 1.978 1.973
two of three after 32 cycles with two in the queue           1.999 to 2.003 1.995 to 2.001 1.999
the same with 16 places in the buffer                        1.999 to 2.010 1.994 to 2.000
turns, with 32 places in the buffer                          2.000          1.999 to 2.000 1.999
============================================================ ============== ============== =========

Every drain costs rate elsewhere: once commits have had the port for a while, the slice runs
suspends back to back, its suspend queue refills no faster than its credits return, and the bank
idles while both queues are empty (case B, idle cycles a slice in 6,000: 104 to 133 at two turns of
three, 5 to 22 after 32 cycles, 2 to 4 with turns). The buffers of 32 places keep the rule of turns
and the backlog, and leave a slice a commit at every turn (commit 44a2d91): 1,568 more flops a
slice, 6,272 in all.

Layout
------

The endpoint's synthesized area grew from 5,114 to 6,853 um2 (32,825 cells, 18,267 registers).
Seven builds followed, each with one or two changes that the one before showed to be needed:

====== ============================================================ ======================= ===================
build  change                                                       endpoint routed (flow)  top routed (flow)
====== ============================================================ ======================= ===================
r34a   32-place buffers; the endpoint's M5 straps 0.312 um wide;    -19.4 / +3.5 ps         +1.4 / +4.0 ps,
       the top's routed hold margin 8 ps (was 15)                                           hold buffers 6.49%
r34b   the slices keep run r25's outline; the endpoint's routed     +0.2 / +2.6 ps          +15.9 / +10.4 ps,
       ECO asks for 20 ps of setup                                                          hold buffers 2.93%
r34c   the top's M8 pairs at 3.26 um past the pitch                 stopped
r34d   five scan chains in the endpoint and five in the top         -5.9 / -0.6 ps          (replaced)
r34e   the endpoint's ECO reads its constraints on an extraction    -5.2 / +1.4 ps          -194.0 / +9.9 ps
       (no margin)
r34f   the endpoint's ECO works past its area estimate; the M8      +0.3 / +0.2 ps          -222.3 / +11.2 ps
       pairs back at 4.0 um and a second VSS strap at 14.0 um
r34g   the top's grid as on run r33                                 (r34f's)                +7.9 / +6.8 ps,
                                                                                            hold buffers 6.85%
r34h   the grid script back to run r33's text; the top came out     (r34f's)                (r34g's)
       as r34g's byte for byte
r34i   the top's slew repair after placement with the partitions'   (r34f's)                +22.5 / +11.2 ps,
       scan outputs free                                                                    hold buffers 4.58%
====== ============================================================ ======================= ===================

Sign-off's electrical check of r34g's top (``--only parasitics,slack,electrical``) failed at every
corner in both modes on one pin, a 163 um net of slice 1's scan chain crossing the top at 376 ps
against 320 (slack passed, +1.8 / +3.9 ps). The partitions' scan outputs are held at 0 in mode
func, so the top's slew repair had taken the nets from them to the die's scan outputs for
constants; it now runs once more with them free (commit 2500326, r34i).

At the die's aspect of 1.62 the outline solve made every slice 2.16 um taller and 1.3 um narrower
(r34a: 152.496 x 303.480 um), a new slice layout whose record outputs the flow's timer put at -27.2
ps against r25's -9.2 ps. The slices keep r25's outline (commit 9ca03b0), the endpoint is 22.032 um
wide, and the die is 399.168 x 614.520 um (245,298 um2), 1.54 times taller than wide.

With the buffers the endpoint's four scan chains held 4,566 to 4,567 flops (r34a to r34c), over the
limit of under 4,500. The endpoint and the top have five chains each since r34d, 3,653 to 3,654
and 4,129 to 4,130 flops, on the same 50 pins (commit 76cfa14).

The endpoint's routed ECO ended at +0.3 ps on r33 and r34a, and the routed report then found the
record outputs at -19.5 and -19.4 ps: the ECO timed the ports from the reference register that the
constraints picked on the clock stage's estimate, the report from the one picked on the extraction.
A 20 ps setup margin in the ECO served r34b but left -5.9 ps and a hold miss on r34d's layout; the
ECO now reads the constraints on an extraction (r34e), and repairs past its area estimate as the
slice's and the top's do (r34f, commit e84be77).

Run r33's flat hold at FF left every one of the top's own endpoints 10 ps or more, 5,715 of them 15
to 20 ps (a scratch report on r33's sign-off extractions), and the top's hold buffers were 13.45% of
its cell area. The top's routed hold margin is 8 ps again (commit 8ee57a0).

The top's static drop was worst at the endpoint on run r33 (25.0% VDD, 12.2% VSS). Sign-off's
current files show the endpoint's current entering its three straps a rail at its centre row and
rising 3.1 um of 0.12 um M5 to the via stacks under the top's VDD M8 (10.4 mA a strap), and 0.5 um to
the VSS stacks. The endpoint's straps are now 0.312 um wide, four a rail (commit 84a0578). The north
slices' VSS drop on r33 was 11.1%, over r32's 10.9%, with their centre row 3.9 um from the VSS
strap. Two changes to the top's M8 were tried against it and taken back: pairs moved to 3.26 um
past the 16 um pitch (r34c to r34e) put their via stacks on the H-tree's arm along the die's
centre row, and the top lost 484 and 423 ps of setup at global route; a second VSS strap at 14.0
um (r34f), 1.86 um below the north slices' row, gave -403.6 ps and -199.5 ps of hold at global
route, and hold repair there padded the paths into slice 3 by eight buffers each (-222.3 ps
routed). r34g, with r33's grid, routed at +7.9 / +6.8 ps.

Figures
-------

::

    synthesis  phu_endpoint  cells 25,718 -> 32,825, registers 13,539 -> 18,267,
                             area 5,114.0 -> 6,853.3 um2
    outline    endpoint 16.416 -> 22.032 x 614.520 um (13,539 um2; goal 10,100), slice
               153.792 x 301.320 um unchanged, die 393.552 -> 399.168 x 614.520 um (245,298 um2;
               goal 242,500)
    phu_endpoint  r34f: global route -38.1 ps, repaired -7.0 ps; routed ECO +0.2 / +0.5 ps;
                  routed (flow extraction) +0.3 / +0.2 ps; 0 router violations; congestion 52
    eyre_phu      r34i: clock tree 476.8 ps mean insertion, 2,388 hold cells; global route
                  -119.3 ps, repaired +1.1 ps; tap ECO: taps 9.0 ps apart at SS, 10.2 ps at FF,
                  no pad; routed +22.5 / +11.2 ps; 0 router violations; congestion 2,174
    own        hold buffers 0.82% / 2.20% / 4.58% (top 7,716 cells); SLVT 23.19% / 12.47% /
               19.49%, unit 21.44%; every floorplan check passes (chains 10 / 5 / 5)

Sign-off
--------

Whole sign-off with ``--record``:

::

    phu_slice     SIGNOFF PASS phu_slice: 28 passed (setup +9.3 ps, hold +5.0 ps, power 110.6 mW,
                  ir 0.74% VDD, 0.77% VSS)
                  mutants 29 of 30 (survivor: an inverted pair index in bank 3's lowest-set-bit
                  tree of the slot allocator), control 20 of 20
    phu_endpoint  SIGNOFF OPEN phu_endpoint (not signed off): 26 passed; open: goals
                  fail die_area_um2: 13539 (at most 10100)
                  (setup +0.7 ps, hold +9.3 ps, power 33.0 mW, ir 0.30% VDD, 0.35% VSS)
    eyre_phu      stopped 52 minutes in by the machine's memory (the kernel killed it while the
                  slice's second whole run and CI ran beside it); 19 checks had passed: lock,
                  size, structure, design, equiv, crossings, placement, bench (15 of 15), grid,
                  coverage, rtl, power, lvs, gatesim (24 of 24), parasitics, electrical (13 of
                  13), slack (36 of 36: setup +14.9 ps at SS, hold +4.0 ps at FF), corners and
                  macros; its ir step had written VDD's drop, 13.53% (94.7 mV) at u_slice0,
                  8.8% at u_endpoint, and not VSS's. routing, drc, clocks, sdc, constrained,
                  exceptions, mutants, levels and goals did not end

The slice's bench list had no test that fills a slice, so its whole run left the allocator's
mutant alive; the fill, window and ECC tests joined the list (commit de990d5), and CI's function
run of the slice on that commit catches every mutant of its draw (30 of 30, control 20 of 20),
that one by the fill test. The slice's whole run above predates the list.

The top's ir check, run again alone (``--only ir``) on the same layout: open, drop/VDD 13.532%
(94.7 mV) and drop/VSS 11.274% (78.9 mV), both at u_slice0. The endpoint's own drop at the top is
61.6 mV on VDD (8.8%) and 29.7 mV on VSS (4.2%) at 33.0 mW, where r33 had 25.0% and 12.2% at 28.5
mW; the north slices' VSS drop is 0.4 points over run r32's 10.9%, with their centre row 3.9 um
from the nearest VSS strap, as on r32 and r33.

Flat and clock checks on the sign-off extractions (the partitions' whole runs, the top's whole run
as far as its parasitics):

::

    flat timing   func setup SS +0.5 ps, hold SS +21.9 ps, FF +3.3 ps; shift setup SS +64.6 ps,
                  hold SS +4.6 ps, FF -7.2 ps (1 end: scan_en to scan_out[48] through the top's
                  chain-end gate): FLAT TIMING FAIL in mode shift at FF
    clock targets taps 207.8 to 216.1 ps at SS (8.2 ps apart), 149.9 to 159.3 ps at FF (9.4 ps);
                  skew 66.9 / 56.4 ps; insertion 621.2 / 426.7 ps: CLOCK TARGETS PASS
    clock slew    worst 84.8 ps at htree_tap_west/A (SS); CLOCK SLEW PASS at every corner and mode
    crossing budgets  89 of 444 items fail (r33: 80)

CI on a clean clone of commit de990d5 with an empty HOME: 42 of 42 steps in 59 minutes, its
routed DEFs run r34's byte for byte.

What failed or was not run
--------------------------

The top's whole sign-off did not end; its DRC, routing, clocks, sdc and mutants checks on r34 come
only from CI's function run (mutants) and the flow's router (no violation). The north slices' VSS
drop at the top stays over run r32's figure (listed as eyre_phu:ir). The flat hold miss in mode shift at FF is listed
(hold_fast_corner). The hand-off views were not written again.
