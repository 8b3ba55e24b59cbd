r24 to r29, with r30 to r32: the die's ports against the unit's mean, the SRAM clock feeds, the top's routed margins
=================================================================================================================

Runs: one build folder, eight threads, each run starting from the one before and rerunning the
stages whose inputs changed. r24 is the build of commit 3c122d4 (every level again, as the flow
library changed; the slice and the endpoint came out byte for byte as r23's), r25 of 03e893e (the
slice again, with its SRAM clock feeds repeated, and the top), r26 of 96194b6, r27 of 817d73f, r28
of 7d06675, r29 of 426af15, r30 of ff8856d, r31 of 2be46ab and r32 of 0e95dae, whose layouts the
landing commit builds (r26 to r32 the top alone; r32 wrote the partitions' views again, their
layouts unchanged). Sign-off's parasitics, slack and electrical checks ran with ``--only`` on the
tops of r24, r25, r27, r31 and r32; flat timing, the clock targets and the clock slew ran on r24,
r25, r31 and r32 (the crossing budgets on r24, r31 and r32), reading the partitions' sign-off
extractions of the same layouts. The slice's whole sign-off ran on r25's slice, which r26 to r32
keep.

Causes found
------------

**Die ports (flat timing).** Run r23's flat hold at FF missed by 11.4 ps at 457 die inputs into
the top that the top's own timing held by 10 ps and more. The flat clock check gave the cause: the
top's registers came 14.6 ps (SS) and 21.6 ps (FF) after the mean clock arrival over every level's
registers, the reference from which flat timing counts the die's ports, while the top's own timing
counts from its own registers. The top's register tree was padded to 357.3 ps below its tap, the
slice clock stage's estimate with the port's driving cell ahead of its pin and before routing;
the routed slice's registers lie 342.7 ps behind an ideal edge at its pin (its views, flow
extraction, slow corner).

Two changes (commit ab4ec8c): the top pads its register tree to the routed slice's figure, which
its views now write for each corner; and once the tree stands the top measures the unit's mean
(its registers, and each partition's registers at its pin's arrival plus their mean behind the
pin) and reads its constraints again with the die inputs' hold and the die outputs' setup counted
from the earlier of the two means. The flow printed, at the clock stage and on the routed top:

::

    r24  register tree insertion 342.3 ps below the tap with 2 delay buffers (r23: 362.9 with 3)
         unit mean - top's mean: slow +1.8 ps, fast -5.5 ps (clock stage); +1.3 / -6.0 ps (routed)
    flat die ports: no miss (r23: hold at FF -11.4 ps on 457 die inputs, setup -3.6 ps on 18 die
         outputs)

**Sign-off's extraction of the H-tree.** Sign-off's parasitics give a wire of the H-tree's
non-default rule (0.16 um on M6 and M7) the resistance per micron of the layer's default width,
as the kit's layer table states it: the trunk's north net, 153.5 um on M7, is 1,922.7 ohm in
sign-off's SS extraction (12.5 ohm/um, the table's 1.25311e-2 kohm/um) and 480 ohm in the flow's
(3.1 ohm/um), with 17.2 fF against 27.5. Every tap comes 28 to 31 ps later at SS in sign-off's
extraction than in the flow's, about alike, so the taps stay balanced; but the slow edge at the
end of the 177 um west branch slows the west tap buffer by 22.5 ps at SS (61.4 ps against 38.9)
and 16.3 ps at FF, more than the slices' pins lose. On r24's top a path from a top register into
slice 3 (``select_partner`` to ``u_slice3/sus_data[277]``) was +4.0 ps in the flow and -11.4 ps
at sign-off: the launch clock 48.8 ps later, the capture 33.2 ps later, 3.2 ps more CRPR, 5 ps more
data path. The same lateness of the top's registers let a slice 0 resume bit into the top miss
hold at FF by 2.3 ps at sign-off behind the flow's 10 ps margin.

**The slices' SRAM clock feed.** Bank 0's low SRAM lay 125 um from its nearest register leaf, and
one BUFx12 drove the whole wire to the buffer at its pin: 111.5 ps at SS against the clock path's
100 ps (r23, r24). Commit 1895c94 splits such wires with BUFx12 repeaters every 60 um at most: r25
put two on each of bank 0's feeds (126.4 and 125.0 um) and one on the interval bank's (100.1 um).

**Where the top's hold buffers go.** Of r27's 20,212 hold buffers, 12,992 lead into the resume
queues, which take the slices' resume outputs, and 4,789 into the suspend steering behind the
die's suspend inputs; the rest lie behind other die inputs. Raising the top's routed hold margin
from 10 to 15 ps (r24 to r25) took them from 10,087 (6.11% of the top's cell area) to 20,387
(10.48%), most of the new ones HB1xp67 on the resume crossings. The slice's own hold buffers are
0.78% of its area.

Runs
----

::

    r24  eyre_phu  flow routed +2.5 / +12.0 ps; hold buffers 6.11% (10,087)
                   sign-off --only: FAIL slack, setup -11.4 ps (top into slice 3, 5 ends), hold at
                   FF -2.3 ps (slice 0's rsm_data[340] into the resume queue, 10 ends); electrical
                   1 pin over (rebuffer4874/A 337 ps against 320); parasitics PASS
         flat      setup func -7.4 ps (3 ends, the same path into slice 3); hold FF -3.4 ps (38 ends,
                   slices 0 and 2 into the resume queues); setup shift -28.7 ps (7 ends, scan_en to
                   scan_out: slice 0's scan_out[5] crosses the top in 440 ps through three slew
                   buffers, which no repair times, as mode func holds the scan outputs)
         clock     taps 4.2 / 4.9 ps, skew 63.3 / 58.1 ps, insertion 634.5 / 441.6 ps (all pass);
                   clock slew 111.5 ps at the slices' clock_macro_6_pin/A (4 pins)

    r25  phu_slice     SRAM feeds repeated; flow routed -9.2 / +3.9 ps (r23 -6.0 / +5.5)
                       sign-off --only: PASS slack (+9.3 / +5.0 ps), electrical, parasitics
         eyre_phu      routed repair to 20 ps of setup and 15 ps of hold (commit 03e893e); flow
                       routed +8.3 / +7.5 ps, 98,312 cells (r24 88,007); taps within the tap ECO's
                       aim with no pad; hold buffers 10.48% (20,387): FAIL
                       sign-off --only: PASS slack (setup +15.7 ps, hold +1.9 ps), parasitics;
                       electrical 1 pin over (rebuffer4977/A 327.8 ps against 320)
         flat          every check passes: setup func +8.6 ps, shift +51.6 ps; hold SS +5.4 ps, FF
                       +0.0 ps (no end below 0)
         clock         taps 4.7 / 5.1 ps, skew 63.5 / 53.0 ps, insertion 630.9 / 435.2 ps; clock
                       slew passes at every corner and mode (worst 98.4 ps at the top's
                       clkbuf_1_1_0_htree_tap_west_net/A; the slices' worst 73.8 ps)

    r26  eyre_phu  setup checked at the partitions' clock pins with 36 ps of uncertainty in place of
                   the 20 ps margin over the whole top; scan outputs timed at placement; hold 15 ps:
                   96,178 cells, hold buffers 10.07% (18,876); not signed off

    r27  eyre_phu  as r26, with no setup repair on the global routes (which made setup and hold
                   worse on their own estimate in every run from r23 to r26, r26: -147.1 to -174.4
                   ps, hold -35.0 to -205.7 ps): the route stage's hold buffers 6.64%, but the taps
                   lay 24.1 ps apart before the tap ECO (slices 1 and 3 10 ps late; the H-tree's
                   arms net routed with 107 vias against r23's 38, slices 1 and 3's drops with 24
                   and 22 against 10 and 14), the ECO took three rounds, and its hold pass brought
                   the hold buffers to 10.37% (20,212)
                   sign-off --only: FAIL slack, setup -20.0 ps at the die's suspend inputs (46
                   ends), hold +2.7 ps; electrical 4 pins over (scan_out_gate_44/B 333.6 ps)

    r28  eyre_phu  r25's settings with a slew margin of 10% in the routed repair: the same figures
                   as r25, since the routed repair calls slew repair only where a limit is broken

    r29  eyre_phu  the flow's own slew limit of 288 ps on the routed top: the routed repair ended at
                   -244.3 ps of setup (tns -62,932 ps, 104,624 cells); stopped before its tap ECO.
                   Its route stage had started from the die ports' reference that r28's routed
                   stages had written (9.9 ps, against the clock stage's 3.6), so it does not judge
                   the limit

    r30  eyre_phu  r28's settings again, on r28's clock stage: the route stage started from the
                   figure that r29's stopped tap ECO had left (11.2 ps) and ended at -248.5 ps of
                   setup; stopped. Every measuring stage had rewritten the file that the route
                   stage starts from; only the clock stage writes it now (commit 2be46ab)

    r31  eyre_phu  the clock stage again, and the 288 ps slew limit on the routed top: routed repair
                   +23.4 / +15.4 ps, 98,726 cells; taps 13.3 ps apart at SS before the tap ECO, one
                   round of pads (BUFx6f of SLVT on both early branches), 11.4 / 2.0 ps; flow
                   routed +7.5 / +3.6 ps; hold buffers 10.61% (20,744): FAIL
                   sign-off --only: PASS slack (setup +24.1 ps, hold +1.8 ps), electrical (nothing
                   over any limit; the check fails only on the pending row, which r31 closes),
                   parasitics
         flat      setup func +8.6 ps, shift +108.4 ps; hold SS +3.6 ps; hold FF -1.1 ps on 4 die
                   suspend inputs into the steering's skid registers (sus2_data[422])
         clock     taps at SS 16.1 ps apart (FAIL: u_endpoint/clk 234.0 ps and htree_tap_west/A
                   233.2 ps behind their pads, the slices 217.8 to 219.5 ps), at FF 6.7 ps; skew 64.5
                   / 54.0 ps; insertion 623.1 / 428.2 ps; clock slew passes everywhere (the top's
                   worst 99.6 ps at clkbuf_1_1_0_htree_tap_west_net/A)
         budgets   crossing budgets: 86 items fail, 358 pass (the scan paths through a partition
                   that no one budget judges, and the resume outputs' hold, as before)
         own       hold buffers 0.82% / 1.22% / 10.61%; SLVT 23.2% / 13.6% / 17.4%

    r32  eyre_phu  the partitions' views write the lead from their pin to their root buffer, where
                   flat timing reads their taps (slice 1.4 ps at SS, 1.6 at FF; endpoint 0.0), and
                   the tap ECO adds it in place of run r11's 5.3 / 5.5 ps (commit 0e95dae). The
                   route stage came out as r31's, byte for byte in its figures (+14.3 / +9.2 ps);
                   the tap ECO found the taps 9.4 / 9.8 ps apart and added no pad; flow routed
                   +14.3 / +9.2 ps; hold buffers 10.61% (20,744): FAIL
                   sign-off --only: PASS slack (setup +26.5 ps, hold +7.6 ps), electrical (13 of 13),
                   parasitics
         flat      every check passes: setup func +8.6 ps, shift +112.3 ps; hold SS +13.4 ps, FF
                   +3.9 ps
         clock     taps 8.6 / 9.0 ps; skew 64.5 / 54.0 ps; insertion 623.1 / 428.2 ps; clock slew
                   passes everywhere (the top's worst 99.6 ps at
                   clkbuf_1_1_0_htree_tap_west_net/A)
         budgets   crossing budgets: 80 items fail, 364 pass
         own       hold buffers 0.82% / 1.22% / 10.61%; SLVT 23.2% / 13.6% / 17.4%

Whole sign-off of the top
-------------------------

The top's whole sign-off ran on run r32's layout, without --record, with the slice's whole run of
r25 and the endpoint's of r20 beside it. It was stopped unfinished at the session's end, 73 minutes
in, while its drc check ran; drc, levels, goals and faults did not run. Excerpts:

::

    PASS lock, size, structure, design, equiv, bench, crossings, grid, coverage, rtl, gatesim,
         placement, power, lvs, parasitics, electrical, corners, slack, mutants, macros,
         exceptions, clocks, constrained, sdc, routing
    N/A  frozen, rebuilt, antenna
    OPEN ir  drop/VDD: 20.331 % (at most 2), 142 mV at u_endpoint (378.215, 307.26)
             drop/VSS: 10.935 % (at most 2), 76.5 mV at u_slice0 (80.437, 452.958)

What it shows
-------------

Counting the die's ports from the unit's mean and padding the top's register tree to the routed
slice's insertion removed the flat misses at the die's ports, which r23 had at 457 ends. The SRAM
feed repeaters cleared the last clock slew misses (worst 73.8 ps in the slices at SS), and the
slice signs off with them. With the top's routed repair at 20 ps of setup and 15 ps of hold, the
top's sign-off slack passes (r25, r31), and the flow's own 288 ps slew limit, once its route stage
started from the clock stage's reference, left no pin over the kit's limit at sign-off (r31). What
covers the gap between the flow's and sign-off's extraction of the H-tree is margin, and the margin
costs the top 10,300 cells and takes its hold buffers over the specification's 7%.

r25 and r31 differ in the slew limit alone, and each missed elsewhere: r25 one pin over the slew
limit at sign-off, r31 the taps at SS (16.1 ps) and flat hold at FF (-1.1 ps on four die inputs).
r31's tap ECO added run r11's lead of 5.3 ps to the slices' pins, where their root buffers now lie
0.6 ps behind them in flat timing: it found 13.3 ps where flat timing found 8.0, padded both early
branches, and the pads put the taps 16.1 ps apart and the top's registers later against the die's
inputs. With the lead from the slice's views (r32) the same layout needed no pad, and every flat
check, the clock checks and the top's sign-off slack and electrical checks pass. The top's hold
buffers (10.61%) are the one target of these that r32 misses.

Two narrower means were tried and taken back: checking setup at the partitions' pins alone (r26)
saved no hold buffers, and leaving out the global routes' repair (r27) saved them in the route
stage but unbalanced the taps, whose tree the router lays with the signals (pending
clock_corridors). A slew margin in the routed repair (r28) did not act. r29 and r30 showed that the
route stage started from whatever reference the last measuring stage had left.

What is open, and the next step
-------------------------------

* The top's hold buffers (10.61% on r31 and r32): most of them pad the slices' resume outputs into the resume
  queues, at the top, while the slice's own hold buffers are 0.78% of its area. The next step is a
  partition budget that has the slice pad its resume outputs (a larger minimum output delay on
  ``rsm_*``), which needs the slice built and signed off again.
* The outside review by reading (design review, DR-43 to DR-45) found that the routed stages
  repair the die inputs' hold against the clock stage's reference, which the routed layout moves
  (r31: 3.6 ps at the clock stage, 9.2 ps routed), that the views' ideal edge puts the unit's mean
  some 10 ps early at SS, and that the top's tree, padded at the slow corner, comes after the
  slices' at FF. r29's and r30's global routes read -233.8 / -220.0 ps before any repair against
  r28's -117.6 / -51.6 ps, more than their stale references can explain; that was not traced.
* The flow prices the H-tree's wide wires at their width and sign-off at the default width; the
  top's flow covers the difference with margin, not with a model of sign-off's extraction. Routing
  the H-tree first and keeping it (pending clock_corridors) would also keep the taps from moving
  with the signals' routes, as in r27.
* Flat mode shift passes on r25 (+51.6 ps), but no repair times the wires from the partitions'
  scan outputs to the die's scan ports (r24: -28.7 ps); the placement-time timing of r26 was taken
  back with r26's other changes and is not built.
* Flat hold at FF passes on r32 by 3.9 ps (r25 0.0 ps, r31 -1.1 ps).
