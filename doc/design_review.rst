eyre-phu design review
======================

The plan of eyre-phu, now the specification, was reviewed against the requirements before design
work began. The review worked concrete cases through the plan, recomputed its budgets and reported
only faults that it could show with a failing case. The plan was fixed for each of them, and no
requirement was eased. A second review of the fixed plan found DR-13 to DR-17, which were fixed the
same way. The changes to the clock arrangement and the outline made after the RTL freeze were read
the same way, against their scripts and the outputs of runs r10 and r11 (DR-24 to DR-28), and the
changes after run r11 (landing registers, budgets, east channel, tap ECO, scan stitching and hold
repair at both corners) against their scripts, RTL and runs r11 and r12, with small simulations of
the queues (DR-29 to DR-35). The changes after run r14 (the scan enable tree, the scan order by
clock subtree, the partition budgets from flat measurements, the top's wide drops, its hold margin
and repair without the crosstalk cures) were read against their scripts and the layouts, sign-off
extractions and logs of runs r14, r17 and r19 (DR-36 to DR-39). The changes after run r19 (output
budgets counted as the partition's own timer places the reference, the tap ECO's fine phase, the
top's hold cells for hold repair alone and the slice's clock stage) were read against their scripts
and the logs, layouts and reports of runs r20 to r23 (DR-40 to DR-42). The changes after run r23 (the
die's ports counted from the unit's mean clock arrival, the top's register tree padded to the routed
slice's insertion, the repeaters on the slices' SRAM clock feeds and the top's routed margins and
slew limit) were read against their scripts and the flow logs, layouts and flat outputs of runs r24
to r31 (DR-43 to DR-45).

The last column names the testbench run (by its ``+test`` argument) or the flow step that covers
the fix. Results of those runs are kept with the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - With 2 entries for each (slice, port) resume queue and a credit loop of 4 to 5 cycles, a pair
       passes only 0.4 to 0.5 resumes a cycle. One cycle of ``rsm_ready`` low, or one lost port
       arbitration, leaves a backlog that never drains. The window fills and the rate falls below two
       handoffs a cycle.
     - high
     - 4 entries for each of the 8 reachable pairs (0.8 a cycle). Every link's queue is sized from
       its credit loop (the specification, section Link queues).
     - ``+test=backpressure`` with ``rsm_ready`` stalls and partner traffic, rate back at 2.0 after
       the stall. ``+test=workload``
   * - DR-2
     - The shader holds back ``rec_credit`` for 10 cycles. The endpoint's 4-entry record queue fills
       while three records are still on their way, and stopping the suspend in cycle 4 would break
       the fixed slot bank cycle.
     - high
     - The slice counts credits for its record queue in the endpoint, and the interval port grants a
       suspend only with one. The record queue has 6 entries (1.2 a cycle).
     - ``+test=backpressure`` with shader credits held back, no lane lost or duplicated
   * - DR-3
     - After a reset in traffic, slot 0x000 is given to a new lane and the shader's old commit for
       0x000 resumes it. Credit counters reset to full, plus the credits the shader still returns,
       overflow the shader's record buffer.
     - high
     - An epoch bit in each record and commit, and commits of the old epoch dropped. Record credit
       counters are zero in reset and ignore pulses until loaded.
     - ``+test=reset``: stale commit dropped, access in the first cycle after reset, reset at its
       minimum length from a random state
   * - DR-4
     - A duplicate commit for slot 0x041 that arrives after the slot has been given out again
       resumes the new lane early and frees the slot a second time.
     - medium
     - The slot is checked at the commit grant, and a commit to a slot that is not awaiting one is
       dropped and counted. DR-14 refines the check.
     - ``+test=errors``: duplicate commit, commit to a slot never given out, commit racing a new
       allocation
   * - DR-5
     - The tag and arrival port are not protected. One upset in a port bit sends the lane to a resume
       queue that does not exist, so the lane never resumes and its warp hangs.
     - medium
     - An 18 + 6 bit SEC-DED codeword over the tag and the port, 504 of the 512 word bits in use. A
       decoded port outside the slice's half resumes on the home port with ``rsm_error`` set.
     - ``+test=errors``: single and double flips in each of the five codewords through ECC_INJECT
   * - DR-6
     - The oldest ready pick and the 466-bit data mux in one cycle take about 635 ps, and with 70 to
       85 ps of uncertainty and OCV they exceed 714 ps, more so at 80 entries.
     - medium
     - Pick, clear and one-hot grant in commit cycle 9, data mux in cycle 10. The commit path takes
       12 cycles of its 14.
     - slice timing at SS after placement, at 64 entries and at the chosen size. ``+test=latency``
       (at most 14 cycles) with the one-cycle pick and clear assertion
   * - DR-7
     - The short crossings (top to slices 0 and 2, slices 1 and 3 to the endpoint) keep about 400 ps
       of unshared clock on each side at SS. At FF, 23 ps of OCV and 8 ps of hold uncertainty exceed
       their 28 ps data path, so about 2,800 boundary bits fail hold at 120 ps of skew.
     - medium
     - Boundary registers of adjacent levels clocked within 30 ps at both corners, hold budgeted on
       every crossing, and a hold buffer budget in the specification.
     - flat timing, hold at SS and FF across all levels. The hold buffer script
   * - DR-8
     - A 12.5 um channel between the macros of a bank offers 607 vertical tracks for about 1,060
       wires, and the 74 um band beside the macro stack needs 94% of M4, so bank data has no route
       out.
     - high
     - A 20 um channel in each bank, 18 um escape gaps between bank rows, and the interval bank by
       the commit input.
     - slice global route at the first placement, without overflow, with its congestion map
   * - DR-9
     - ``scan_en`` timed in ``func`` has 781 um to its farthest pin and about 164,000 loads. The tree
       needs over 500 ps against about 265 ps left after the input delay, and the scan enable pin of
       every flop would be timed as a port input.
     - high
     - ``scan_en`` held at 0 by case analysis in ``func`` and timed as data at 5 ns in ``shift``.
     - early sign-off in both modes at every level. The scan shift simulation of every chain
   * - DR-10
     - The plan counted about 580 input pins a macro. The macros have 264 and 74, 8,744 in all, so
       the hold estimate for SRAM inputs was wrong.
     - low
     - Recounted. The shared write data is fixed for hold before its fan-out, which leaves about
       2,600 nets.
     - hold buffer script from the first clock tree
   * - DR-11
     - 8 chains of 4,500 flops hold 36,000, and a slice has about 44,000 flops at 80 window entries.
     - low
     - 10 chains in each slice, 4 in the endpoint and 6 in the top, 50 in all.
     - floorplan and scan check script (chain count and length)
   * - DR-12
     - Configuration was treated as static. A write in traffic could be captured partly old and
       partly new.
     - low
     - Configuration signals are ordinary timed paths, and a write takes effect at a given edge (the
       interface document, section Configuration).
     - ``+test=workload`` with configuration writes during the sustained traffic
   * - DR-13
     - A miss had no defined commit. If the shader sends none, the lane never resumes. If it sends a
       distance of +inf, a lane whose ``t_max`` is +inf accepts it as a hit and takes its hit kind.
     - high
     - The ``no_hit`` flag in the commit, and exactly one commit for every lane record, hit or miss.
     - ``+test=latency`` and ``+test=interval``: misses sent with ``no_hit`` and a distance of +inf,
       also when +inf lies inside the interval
   * - DR-14
     - The busy bit clears only when the read data is registered. A duplicate commit granted between
       the first commit's grant and that cycle passes the check, and it later frees the slot after
       the slot has been given to a new lane.
     - medium
     - An awaiting-commit bit, set when the slot is allocated and cleared at its first commit grant,
       is checked instead. A duplicate that arrives after the slot is reused cannot be told apart
       from the new lane's commit. This is stated in the interface document, section Commit.
     - ``+test=errors`` with duplicates sent back to back and a few cycles apart
   * - DR-15
     - After a reset the shader still holds old records and loads its full buffer depth as record
       credits. The credits of the old records then return on top of that count, and the record
       port overruns the shader's buffer.
     - high
     - The shader loads the full depth only after it has emptied its buffer and sent every old
       credit pulse and every commit for the old records (the interface document, section
       Configuration).
     - ``+test=reset`` with records held by the shader across the reset
   * - DR-16
     - After two resets the one-bit epoch is back at its value before the first, and a commit held
       from before the first reset is accepted by a new lane.
     - high
     - Commits other than configuration packets are dropped and counted until the record credits of
       their record port have been loaded. The shader sends its old commits before the load.
     - ``+test=reset`` with two resets and commits held from before the first
   * - DR-17
     - With slice 0 disabled, port 0 can only use slice 1, and home traffic from port 1 wins every
       tie there. Steady traffic on port 1 starves port 0.
     - medium
     - When port p's home slice is disabled, ports p and p xor 1 take turns at slice p xor 1.
     - ``+test=steering``: each slice disabled in turn with both ports of its half loaded every
       cycle

Changes made during implementation
----------------------------------

The layout runs changed the floorplan, the RTL and the budgets in the places below. Each change is recorded with the run that
showed the failing case. DR-18 to DR-23 have not yet had a review of their own by someone outside
the work, which the specification asks for when the architecture changes. DR-24 to DR-28 come from
the reading of the later clock and outline changes, and for them the fourth column gives the fix
that is still needed, or the reason for none.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - change
     - covered by
   * - DR-18
     - The top's own logic synthesizes to 36,000 cells (20,562 registers, 14,880 of them in the
       resume queues), not 25,000. In the 25 um west region the resume queues spread along the
       channels and the resume port registers missed by up to 497 ps.
     - high
     - The west region is sized from the top's synthesized area at 50% (30.7 um), and each port's
       registers are fenced in its lane band.
     - run r04, top placement; floorplan check
   * - DR-19
     - With each commit port beside its record port, the four commit ports sat about 450 um apart
       on the endpoint's strip, and a port's queue count to a slice arbiter and back missed the
       cycle by 33 ps.
     - medium
     - The four commit ports sit together in port order at the middle of the east edge.
     - run r04, endpoint placement; floorplan check (commit order)
   * - DR-20
     - In a 20 um bank channel the slice's global route overflowed on 35,414 tracks, since every
       read and write wire of a bank must leave through the channel.
     - high
     - A 34 um channel, gaps of 26, 12 and 32 um (the middle one below the plan's 18 um), the read
       mux split and placed at the gaps, the write register held at the channel foot. The interval
       bank moved by bank 0 on the north edge, away from the commit input. 335 tracks still
       overflow.
     - runs r03 and r06, slice global route; open in the pending list
   * - DR-21
     - The endpoint's 13.8 um column cannot carry its north-south wiring on M2 to M5: its global
       route overflows on 52,283 tracks.
     - high
     - Each record packer's slice link (west edge) and record port (east edge) share a band, with
       the bits in the same order on both edges, so its wires run east-west; the top carries the
       buses along the column on M7. The commit decoder, configuration and their slice links take
       a 48 um band in the middle of both edges. The column now routes on M2 to M5 with no router
       violation.
     - run r07, endpoint route; floorplan check (pin sides)
   * - DR-22
     - The record queues' clock gates were enabled by the slice's valid, which arrives late in the
       cycle, while the gates are clocked 140 to 160 ps before the registers: -204 ps.
     - high
     - The entry at the write pointer takes the slice's data in every cycle while the queue has
       room, and the gates' enables come from the write pointer and the count alone. A full queue
       writes nothing.
     - run r07, endpoint clock tree; +test=backpressure fills every queue: with the room term
       dropped by hand, it and four other runs fail on records out of order
   * - DR-23
     - A partition's reset input accepted a change from 15 ps before its mean clock edge, which
       left the reset register less window than its setup and hold; hold repair at the endpoint
       ran out of buffers on it.
     - medium
     - The partitions accept the reset from 30 ps after their mean edge, since it comes through
       the top's reset register and buffer tree (partition budgets, Hold).
     - run r07, endpoint clock tree; the top's timing against the partitions' views
   * - DR-24
     - Each SRAM's feed level is picked from trials in which all nine chains sit on the same level,
       but the chains load each other's feeds. On the new outline the four chains of banks 1 and 2
       hang on ``clknet_11_9_0_clk``, bank 0's low macro on the net above it and bank 0's high macro
       on the net above that. The feeds were picked at 412.5 to 432.3 ps against a register mean of
       422.4 ps, and with every chain joined the pins came out at 398.2 to 450.3 ps. Bank 0's high
       macro, picked at 414.7 ps, is clocked at 398.2 ps. Its write data from
       ``u_slot_store.armed_bits[21]``, whose clock arrives at 444.9 ps, then misses setup by
       47.9 ps after repair, while hold at its inputs has 205.4 ps to spare.
     - medium
     - Pick each chain's feed with the other chains on their chosen feeds, repeat until no pick
       changes, and time the result before it is kept. Every SRAM input holds with 50 to 205 ps to
       spare at SS, so the pick can go by the SRAM's own worst setup slack on its write and read
       paths, with hold as the bound, rather than by the distance to the mean. The feed walk (buffer
       nets only, none behind a clock gate) and the pin buffers after legalization (2.2 to 3.8 um
       from their pins) were checked and need no change.
     - run r11, the slice's clock stage (feed lines against its macro clock figures) and its
       timing report, read again with the timer on the saved database
   * - DR-25
     - The endpoint and the top pad to the slice's insertion as the clock stage estimates it, but
       the levels grow by different amounts from that estimate to extraction. In run r10 the three
       trees stood at 369 to 377 ps on the estimate, as the padding would set them. Flat at SS on
       extracted parasitics the slices' trees were 417 ps deep, the endpoint's 403 ps and the top's
       406.5 ps. With the slices' taps also 16 to 20 ps later, the slices' mean arrival lay 30 ps
       after the others' (625.4 to 627.1 ps against 595.5 and 596.2 ps), and slice 0's record bits
       miss setup into the endpoint by 19.2 ps.
     - medium
     - Pad to insertions on extracted parasitics. The slice's route stage writes its mean insertion
       after extraction, and the endpoint and the top aim at it less their own growth from estimate
       to extraction in the last routed run (26 and 38 ps in r10, against the slice's 43 ps). The
       late slice taps belong to the H-tree and stay open under clock targets in the pending list.
     - flat clock-targets run (level means at SS and FF) and flat timing of the record and commit
       links, run r10. Not yet run with the written figure
   * - DR-26
     - The padding passes on whatever the slice's tree gives, with no limit. On the new outline the
       slice's tree came out at 401.3 to 449.3 ps in 16 levels, before any SRAM chain was joined,
       against 362.2 to 413.6 ps in 14 levels in run r10, and the slice now writes 425.5 ps. The
       endpoint took six delay buffers instead of four (420.9 ps), and the top's register tree will
       be padded from 369 to 425.5 ps. If the taps and the growth to extraction stay as in r10
       (latest top and endpoint registers at 615.7 and 616.1 ps, slices' mean 626 ps, SS), the
       top's and the endpoint's latest registers come near 670 and 660 ps and the slices' mean near
       677 ps, all past the 650 ps insertion target. The specification, section Clocking, gives a
       level tree 300 ps and a reserve of 50 ps.
     - high
     - Open. The slice's tree must come back within 350 ps (not tried). The slice's clock stage
       should stop, or the pending list should carry the excess, when the figure that it writes is
       over that budget, so that the other levels are not padded past it.
     - flat clock-targets run, insertion at SS. Run r11, the slice's and the endpoint's clock stages
   * - DR-27
     - The outline change was read against the area goals and the floorplan. The slice at 154.224 x
       301.320 um (46,471 um2 against 46,500), the endpoint at 14.256 x 614.520 um (8,761 against
       8,900) and the die at 386.208 x 614.520 um (237,333 against 238,000) are within their goals.
       The channels are 2.16, 11.66, 11.88 and 10.37 um, and the die is 1.59 times taller than wide.
       Placed on the new outline (run r11) the slice is at 62.1% and the endpoint at 67.1%, within
       3 points of 62% and 66%. No failing case was found. The slice keeps 29 um2 of its goal, so
       about 0.4% more synthesized cell area would step its width over it, which only a change to
       the frozen netlist could bring.
     - none
     - no fix
     - sign-off's die area goal at each level. Floorplan check (utilization)
   * - DR-28
     - Setting ``scan_en`` to 0 again before hold repair changes nothing. At commit 6cc486f (run
       r11) the slice's clock stage still finds 18,721 hold ends and adds 24,142 hold cells
       (1,909.3 um2, 10.4% of the slice's 18,336 um2 of cells, against 7%), the figures that the
       clock script gives for the repair with ``scan_en`` free. Its timing report is identical byte
       for byte to the one of the stage before it on the same placement. The last hold cells of
       their chains drive 21,594 scan inputs, 468 data inputs and 579 other pins. The hold step
       inside setup repair, which runs before the port buffers and the slew repair of the case
       ports, found 1,370 hold ends.
     - high
     - Open. Repair hold before the port buffers and the slew repair of the case ports, or find why
       hold repair after them still sees 18,721 ends (not analysed). The endpoint's hold cells also
       rose, to 5,900 cells and 502.5 um2 (7.7% of its cells), from 3,603 and 311.3 um2 in run r10.
     - run r11, the slice's and the endpoint's clock stages (hold cell figures). Hold buffer check
   * - DR-29
     - The input budgets of 590 ps for the landing registers rest on a receiver share of 103 ps
       that no measurement supports. In run r12 a record input took 21.0 ps of input buffer and
       74.1 ps of hold buffers, with the reference register clocked 46.8 ps after the capturing
       one, 141.9 ps before the setup time. At about 142 ps the suspend crossing sums to 560 + 142
       + 30 = 732 ps and the record crossing to 130 + 430 + 142 + 30 = 732 ps, 39 ps over 693.
     - medium
     - Run r13 measured it: at the slice's landing registers the window at SS leaves 34.5 ps for
       the path and the hold at FF asks for 55.6 ps, so no path fits both, and sign-off's setup
       miss grew from 53.6 to 75.4 ps. The budgets went back to 465, 523 and 537 ps (partition
       budget document, section Landing registers).
     - the slice's slack check of run r13; the partitions' slack checks of the next run
   * - DR-30
     - The tap ECO clocks the west region and the endpoint some 18 ps later after the route stage's
       last hold repair, and its session timed the slow corner only, so its figures, which replace
       the route stage's, showed no hold miss at FF.
     - medium
     - The tap ECO loads the fast corner and, once it has padded, repairs hold at both corners on
       the routed layout again before its figures.
     - the tap ECO stage of run r13 (its log)
   * - DR-31
     - The tap ECO always pads both early branches. A branch that starts on time gets the smallest
       pad all the same, and a branch later than the slices gets later still; the next round then
       repeats its choice and the stage stops with an error.
     - medium
     - Open. A choice of no pad, and of removing a pad, is not written yet; the stage's error stop
       keeps a wrong padding from passing unseen.
     - the tap ECO stage (its error stop)
   * - DR-32
     - The specification's rates of the link queues were wrong. Simulated on the RTL with
       credit-counting senders, the suspend link passes 0.80 a cycle (its steering counts credits
       from the next state), the record link 0.857 (the slice spends the credit two registers
       before its output, a seven-cycle loop; 1.0 before the landing registers, against a stated
       1.2) and the commit link 0.67. The slot is freed in commit cycle 7, not 6.
     - low
     - The table, the drain rates and the cycle were corrected (specification, section Link
       queues). Every link stays above the 0.5 a cycle that it must carry.
     - ``+test=backpressure`` and ``+test=workload`` (2.000 handoffs a cycle)
   * - DR-33
     - The east channel of 6.048 um holds a pair of the top's M5 straps only where the straps' 5.4
       um pitch falls well: the 1.0 um halo around the endpoint cuts the straps next to it, which
       leaves a window of 4.736 um for a pair's centre lines. With the endpoint's east edge at
       387.504 or 387.936 um (dies within the area goal) no pair fits, and the channel's rows would
       have no supply.
     - low
     - Open. At run r13's edge (386.208 um) a pair stands at x = 389.1 um. A channel of 6.912 um,
       or a floorplan check for a whole pair outside the halo, is not made yet.
     - the top's grid and ir checks
   * - DR-34
     - The hold budgets keep 16 ps between two levels' mean arrivals, and the top's mean (541.1 ps
       at SS in run r11) lay 17.1 ps before slice 3's (558.2 ps). The crossings between the top and
       the slices are covered only by the top's own timing against the partitions' views.
     - low
     - The partition budget document says so; the top's timing and the flat timing check judge
       those crossings.
     - the top's slack check and ``make flat-timing`` at SS and FF
   * - DR-35
     - Stale figures: the top's repair still aimed the suspend wires at the old 435 ps share, the
       budget document still called the endpoint's shader ports wired straight to the top's ports,
       and a clock stage comment still gave the hold budget as 15 ps.
     - low
     - Repair aims at 560 ps, and the text and the comment were corrected.
     - the top's placement repair (run r13)
   * - DR-36
     - In mode shift the partitions' ``scan_en`` budget of 2700 ps is built from the top's port at
       45% of the period (2250 ps) plus the tree's 340 ps, but the top's ports have 40% (2000 ps),
       so the derivation gives about 2340 ps. Run r17's top, with the tree, measured 2246.0 ps at
       slice 0. The slice's ``scan_en`` to ``scan_out[6]`` path misses at sign-off by 392.1 ps (run
       r19) with 2700 and 2461 ps as its budgets. With r17's figure it gains 454 ps and would meet
       by about 62 ps, near the +60.8 ps of flat timing. The figure was set back with the functional
       budgets, although the reason for that (the receivers' hold buffers in the measured outputs)
       does not hold for an input, and the budget document still says that no layout with the tree
       has been measured.
     - medium
     - The budgets are run r19's measurement on the trees (slice 2258 and 114 ps, endpoint 2250 and
       49 ps), and the partition budget document says so. On r19's layouts sign-off's slack check
       then meets in mode shift at the slice and the endpoint, and their paths from ``scan_en`` to
       ``scan_out`` meet.
     - the partitions' slack checks in mode shift on run r19
   * - DR-37
     - The ``htree_drop`` rule (0.288 um on M7) does not reduce the drops' resistance in sign-off's
       extraction. Slice 0's drop has 2,090.8 ohm and 16.7 fF at 0.16 um (run r17) and 2,137.7 ohm
       and 16.8 fF at 0.288 um (run r19). Its straight M7 run comes to 12.52 ohm/um in r17
       (155.7 um, 1,949.9 ohm) and 12.53 ohm/um in r19 (144.5 um, 1,811.3 ohm), so the extraction
       prices M7 at the same resistance for both widths. With a jog at y = 318 um the wide route's total came out
       47 ohm higher. The other three drops agree within 2%. The specification, section Clocking,
       says that the rule about halves the drops' resistance, and run r19's record says that the
       wider wire carried more capacitance, but neither R nor C changed.
     - low
     - Open. The rule does not help the edge at the slices' root buffers, which stays over the
       limit (106.4 ps in r19). What did change since r14 lies inside the slice (DR-38).
     - ``make clock-slew`` on sign-off's extraction
   * - DR-38
     - The top's drops are the same in runs r14, r17 and r19 (2,069 to 2,138 ohm, 15.5 to 16.8 fF
       each on sign-off's extraction at SS). The edge at the slices' root buffers was 92.1 to 97.3
       ps in r14 and is 101.3 to 106.4 ps in r19. The slice's own net from its ``clk`` pin to
       ``clkbuf_0_clk`` did change. In r14 the buffer sat 25 um from the pin over about 55 um of
       M4 and M5 (1,150.7 ohm, 5.8 fF). In r17 and r19 it sits 12.8 um east of the pin (76.9 to
       89.7 um at y = 150.6 um) but is reached over about 68 um of M4 and M5, which runs 19 um north
       before it comes back (1,406.8 ohm, 6.8 fF). In r14 this wire already took the edge from 83.0
       to 88.4 ps at the slices' pins to 92.1 to 97.3 ps at the buffers, about 9 ps. The 100 ps
       limit is derived from one buffer for every 160 um of the top's tree, which leaves out this
       part of the slice, and 156 um drops ended at 2.7 ps from the limit in r14.
     - medium
     - Open. The slice's clock stage should place ``clkbuf_0_clk`` next to the pin and route the
       pin's net straight out of the slot along the pin's M5 track. The specification should budget
       the edge at the slice's pin. Run r20 put the root buffer on the pin, but the legalizer left it
       11.7 um east of it and the router ran the net round a detour again: 108.0 to 111.2 ps at SS.
       Run r21 drove the drops with BUFx24: the slices' taps moved 12.5 ps earlier at SS and 10 ps
       at FF, and the tap ECO found no pad for the endpoint's branch within 12 ps at both corners.
       Both were taken back. In r21 the tree builder put the root 30 um south of the pin, reached
       straight down the pin's M5 track, and no clock tree pin is over 100 ps at any corner (88.2 ps
       at worst); nothing in the flow holds the pin's net to that route.
     - ``make clock-slew`` at SS, TT and FF
   * - DR-39
     - The routed top's hold margin went from 5 to 10 ps on every end to fix four suspend inputs
       that were 0.9 ps short flat at FF (run r17). In run r19 sign-off's setup of the top misses by
       3.7 ps on three of those inputs (``sus0_data[257]``), flat hold at FF is +1.8 ps at worst,
       and the top's hold buffers rose from 9.41% to 10.17% of its cells, against a limit of under
       7%.
       The flow's timer through the partitions' views read 7.8 ps more hold at those inputs than
       flat timing (r17), and the whole-level margin covers that gap with only 1.8 ps left.
     - low
     - Open. The margin should apply only at the crossings where views and flat timing disagree,
       so that the suspend inputs keep their setup and the other ends lose no hold buffers.
     - the top's slack check and ``make flat-timing`` at SS and FF
   * - DR-40
     - The endpoint's outputs are moved by 37 ps (``-max``) and 24 ps (``-min``), which the partition
       budget document derives from run r19's root of three delay buffers (34.8 ps at SS and 21.8 ps
       at FF, late less early, at the end of ``clkbuf_0_clk``). Since run r20 the root holds five
       (``clock_root_delay5927`` to ``clock_root_delay5931``). The crossing check prints the
       endpoint's reference at 74.9, 74.4 and 72.9 ps late less early at SS in runs r20, r21 and r23
       and the root's end at 41.6, 41.1 and 39.6 ps, so the reference varies by 33.3 ps below the
       root. At FF it is 47.8, 47.7 and 46.8 ps against 27.7, 27.6 and 26.7 ps, which leaves 20.1 ps.
       The endpoint's own timer agrees: on r20's ``rec1_data[11]`` it gives back 15.3 ps of common
       path at SS, the root's part inside the partition (41.6 less the 26.5 ps above it, 15.1 ps),
       where the budget document takes about 11 ps. An output whose launching register shares only the
       root with the reference is therefore given 3.7 ps more setup at SS and 3.9 ps more hold at FF
       by the endpoint's budgets than flat timing gives it, and the endpoint can meet its budgets
       while the crossing misses flat. The slices' 26 ps at FF was also more than the variation in
       run r21 at slice 0 (46.9 less 21.0 ps, 25.9 ps) and slice 3 (46.4 less 20.8 ps, 25.6 ps).
     - medium
     - Open. The endpoint's outputs should move by 33 ps and 20 ps from run r16c's figures, for the
       root that it has had since r20, and the slices' ``-min`` by 25 ps. The crossing check should
       fail wherever a partition's constraints move an output by more than the reference's printed
       spread less that of the root. Both changes need the partitions' sign-off to run again.
     - the crossing check's reference lines in mode func at SS and FF (runs r20, r21 and r23), and
       the endpoint's slack check
   * - DR-41
     - The tap ECO's pad rounds are meant to stop when the new choice would keep the pads in place,
       but ``chain`` holds the pads' instance names (``htree_west_pad0``) and the choice holds
       masters (``BUFx6f_ASAP7_75t_SL``), so the test never holds. In
       run r22 rounds 2, 3 and 4 chose BUFx6f_ASAP7_75t_SL for both branches again, placed and
       routed the same pads once more and measured the same 13.2 ps at SS and 3.1 ps at FF each
       time. The loop then leaves with ``round`` at 5, so the first round of the fine phase is
       numbered 6 and the last figure reads "after 6 rounds" where five ran.
     - low
     - Fixed after run r23: the loop compares each choice with the last one it applied, goes to the
       fine phase when they are equal, and counts only the rounds that run. Run r23's taps needed
       no round, so its layout is the same with the fix.
     - the tap ECO's log of the next top run that needs pads
   * - DR-42
     - The top keeps its RVT hold cells for hold repair alone, but setup repair repairs hold as well,
       and the top's two setup repairs ahead of the routed ECO run outside ``hold_cells_on`` and
       ``hold_cells_off``, so their hold buffers are BUFx2 and BUFx4 of RVT. In run r23 the clock
       stage's setup repair inserted 311 hold buffers ahead of the stage's own hold repair, whose
       figure counts only its 4,071 cells. The repair at global route, whose comment leaves hold to
       the routed ECO, inserted 968, 25, 506 and 2,511 hold buffers (4,010) and stopped at its
       buffer limit, while setup on the global routes went from -74.4 to -206.7 ps and hold from
       -38.4 to -231.2 ps. The routed top holds 3,180 BUFx2 and 1,125 BUFx4 of RVT named ``hold``
       (299 of them already in the clock stage's layout) beside 6,187 RVT hold cells. No later
       repair replaces them, since the routed hold pass only adds cells and sizes for setup. They
       are the 3,337 BUFx2 and 2,032 BUFx4 of RVT that run r22's record left untraced (r22: 337 from
       the clock stage and 5,039 from the global routes).
     - medium
     - Open. The hold part of those two setup repairs should be turned off, or given the hold cells
       alone, through a layout hook. Running them between ``hold_cells_on`` and ``hold_cells_off``
       would let setup buffering take the hold cells too, which run r21 showed on long nets.
     - the top's clock and route stage logs (hold buffers inserted during setup repair), the
       netlist's ``hold`` cells by type, and the top's own hold-buffer check
   * - DR-43
     - The route stage and the tap ECO repair the die's ports against a reference that the layout
       then moves. The route stage starts from the clock stage's figure, which run r31 wrote at 3.6 ps
       (FF, on placement estimates). Its routed repair ended at +15.4 ps of hold on that reference,
       and the same stage then measured 9.2 ps on the routed layout, where hold read +9.2 ps. The tap
       ECO measured 9.2 ps before its pads, and its hold pass ended at +8.4 ps on it. The pads took
       the figure to 14.0 ps, and the top's last timing read +3.6 ps at its worst hold ends, the die's
       suspend inputs into the steering's skid registers (``skid_data[457]`` +3.60 ps,
       ``skid_data[422]`` +3.82 ps). No hold repair saw 10.4 ps of the die inputs' reference. Flat
       hold at FF misses by 1.1 ps at ``sus2_data[422]`` and three more suspend inputs. Run r25 had
       no pads and lost 6.3 ps the same way (3.6 against 9.9 ps), and its suspend inputs came to
       +0.2 ps in flat hold at FF. The run record's statement that the new reference removed the flat
       misses at the die's ports holds for r24 and r25 only.
     - medium
     - Open. The route stage should measure the reference on its extraction before the routed
       repair, and the tap ECO again after its pads and before its hold pass. Two things stand in the
       way. In the tap ECO's hold pass the repair kept 6.3 ps at some ends where more hold would have
       cost the 20 ps setup margin, so a later reference alone may not clear the suspend inputs. The
       collapse of runs r29 and r30, whose route stages started from 9.9 and 11.2 ps, is not traced
       either. Their global routes read -233.8 ps of setup and -220.0 ps of hold before any repair,
       against -117.6 and -51.6 ps in r28 and r31 with the same clock stage figures, and a move of 6
       to 8 ps in the die ports' budgets cannot give that on the same routes.
     - the top's route and tap ECO logs (the figure each repair starts from against the one measured
       after it), and flat hold at FF
   * - DR-44
     - The views write each partition's mean register arrival behind an ideal edge at its clock pin,
       since they drop the driving cells and ``clk`` has no transition of its own. At the top the
       slices' pins see a real edge, and the flat clock slew check reads 73.2 ps at slice 0's
       ``clkbuf_0_clk/A`` at SS (run r31). Timed with r25's routed slice and the flow's extraction,
       the slice's mean register lies 340.3 ps behind the pin with an ideal edge (its slow view
       writes 340.2 ps), and 352.5 and 354.0 ps behind it with 60 and 70 ps at the pin. At FF the figures are
       217.8, 225.9 and 226.8 ps. The slices hold 122,392 of the unit's 154,973 registers, so from the
       slices alone the flow puts the unit's mean 9.6 to 10.9 ps early at SS and 6.4 to 7.1 ps at FF.
       At r31's clock stage the flow read the unit's mean 3.6 ps before the top's at FF and counted
       the die inputs' hold from there in the clock and route stages. With the pins' edge the unit's
       mean lay 2.8 to 3.5 ps after the top's at FF and 12.2 to 13.5 ps after it at SS, and the die
       inputs' setup and the die outputs' hold, which the flow never moves, were counted from the
       top's own mean, 12 to 13 ps ahead of the unit's at SS. The same ideal-edge figure (340.2 ps) sets the top's register tree pad, 12 to
       14 ps short of the slices' registers at SS.
     - low
     - Open. The views should write the mean behind the edge that the top gives the pin (a
       transition on ``clk`` in the views' session, from the top's clock stage). Taken alone that
       would move the top's registers later still, while in flat timing they already come 7.5 ps
       (SS) and 11.9 ps (FF) after the slices' on run r31 (DR-45), partly because sign-off's
       extraction slows the H-tree's west branch. The two gaps have to be modelled together, which
       needs the slice's views written again and the top rebuilt.
     - the views' figure lines, the top's clock stage figure of the unit's mean, and the flat clock
       check's arrivals by level at SS and FF
   * - DR-45
     - The top's register tree is padded to the slice's slow view alone. In flat timing on run r31
       the top's registers lie 367.2 ps behind the west tap at SS and 245.3 ps at FF, and the slices'
       374.3 and 239.0 ps behind their pins, so the top's tree is 7.1 ps shallower at SS and 6.3 ps
       deeper at FF. With the west tap 14.6 ps (SS) and 5.6 ps (FF) after the slices' pins, the top's
       registers come 7.5 ps after the slices' at SS and 11.9 ps at FF, where hold binds. The flow's
       clock stage figures show the same swing (taking every partition pin at one arrival, the top
       comes 3.4 ps before the slices at SS and 3.8 ps after them at FF). Every crossing from a slice
       into the top needs that much more hold at FF than with the trees matched there (in r27, 12,992
       of the top's 20,212 hold buffers lead into the resume queues). The die inputs lose about as
       much, since the top's registers come 10.5 ps after the unit's mean at FF and 6.3 ps at SS, and
       run r31's flat hold misses at FF alone (-1.1 ps at four die inputs, +3.6 ps at SS).
     - low
     - Open. The pad should be chosen from both corners' figures, which the views already write,
       with a pad cell whose delay scales from SS to FF as the slices' trees do, or else matched at
       FF, where the resume crossings and the die inputs need hold. Matched at FF, the top's
       registers would come about 9 ps earlier at SS, and the crossings from the slices into the top
       would lose that much setup there, which a top run and flat timing have to show.
     - the flat clock check's arrivals by level at SS and FF, and flat hold at FF
