Partition budgets
=================

Every port between the top, the slices and the endpoint is registered on both sides, so each
crossing is one register-to-register path in one 714 ps cycle, of which 21 ps are setup
uncertainty. The budgets share the other 693 ps between the level that launches, the top's wires
and the level that captures. Each partition's constraints count its port delays from one reference
register, the register whose clock lies nearest the mean of its registers' clocks (the sign-off
command's ``at_mean_arrival`` picks it). An input's ``-max`` is the latest time after the
reference's clock edge at which the input may reach the pin, and its ``-min`` the earliest time at
which it may change. An output's ``-max`` is the time that the outside needs after the pin, and its
``-min`` the hold that the outside asks, as SDC counts it: the pin must not change before the
reference's edge plus the hold uncertainty less that figure.

Every budget is what the flat unit measured at the pin in run r16c, whose top was rebuilt on run
r16's endpoint and run r14's slice (commits 3851799 and 525e079). Run r14 (commit e5bb27f) gave the
first measured budgets, but its top joined the partitions through chains of BUFx2 and BUFx3 cells,
so its figures asked 724 ps after the slice's record outputs, more than the 693 ps that the budgets
share. Before r14 the setup budgets came from placements with ideal clocks and every hold budget
was -8 ps.

Measured budgets
----------------

``make crossing-budgets`` times the unit flat from the sign-off outputs of every level, loaded as
for the flat timing check: the extracted parasitics of every level, the clock trees as built, 5%
OCV and 10% on the SRAMs. For every pin of every partition copy it takes the net that crosses there
and measures both sides of it, in modes func and shift, setup at SS and hold at SS and FF. On the
outside it takes the latest (setup) or earliest (hold) arrival at an input pin, and the time by
which the outside's loads need an output pin (setup) or until which they need it held (hold). On
the inside it takes the partition's share, as in the sections below.

The timer gives arrivals and required times at cells, not at a hierarchical pin, so the wire's delay
from its driver to each load is shared out at the pin in the ratio of the Elmore delays, with the
part inside the partition computed from the partition's own parasitics.

A partition's own timing has the reference's clock late for setup and early for hold, for inputs
and outputs alike, and its capturing registers the other way round. Flat, the top's part of the
tree varies as well, by 24 ps at SS and 16 to 18 ps at FF between the early and late arrival at a
partition's clock pin. We therefore count an input's latest arrival from the reference's late
arrival less that spread, since the capturing register sees the top's part early, and an input's
earliest arrival from the reference's early arrival plus the spread. An output counted from the
reference's late (setup) or early (hold) arrival, which share the top's part with the launching
register, until run r20; since then it counts from the reference as the partition's own timer
places it (section Outputs and the reference's own variation). The flat timer gives back the common part of the two clock paths once, 15.1 ps at SS and
10.3 ps at FF between the levels. The outside's required times at an output already hold it, and
an input's arrival does not, so we give back that of the worst path through an input pin. An
input's share counts without it, as in the partition's own timing. The check picks each copy's
reference again flat, by the same rule as the constraints, so it may take another register than
the partition's own run, at the same arrival within a few ps. The references of run r16c are these:

======== ============ ============== ============== ============== ============== ==============
corner   partition    reference      early ps       late ps        mean ps        spread above
======== ============ ============== ============== ============== ============== ==============
SS       slices       window entry   528.1 - 528.6  598.0 - 598.7  563.1 - 563.6  23.7 - 23.9
SS       endpoint     record packer  513.7          586.5          550.1          24.0
FF       slices       window entry   358.5 - 359.0  405.3 - 405.7  381.9 - 382.4  17.4 - 17.6
FF       endpoint     record packer  342.1          388.0          365.1          16.4
======== ============ ============== ============== ============== ============== ==============

Each ``-max`` is the measured latest figure at SS, and each ``-min`` the earliest at SS or FF, both
moved outward to the next whole ps. The slice is one design for four places, so each of its
budgets covers the worst place. The endpoint's slice links (``rec<s>_slice_*`` and
``cmt<s>_slice_*``) each serve one slice, so they carry one budget for each slice. No budget is
kinder to its partition than the measurement, and none keeps a margin of its own. A later layout
of the top or of a sender that moves these arrivals shows in the check (section Check on run r16c).

Here is slice 0's record bit 0 at SS, the latest bit of the group at the endpoint in run r16c. It
leaves slice 0's register at its late clock of 597.7 ps, passes the slice's hold buffer and output
inverter, and crosses slice 1 on five inverters and buffers of the top, reaching the endpoint's pin
at about 1034 ps. The endpoint's reference is late at 586.5 ps, less the spread of 24.0 ps, so the
pin is reached 471.8 ps after it, or 456.7 ps with the common path of 15.1 ps given back, and the
endpoint's ``rec0_slice_*`` inputs get 457 ps. Run r14's top took 488.6 ps across slice 1 on six
buffers, and the same group's budget was 619 ps. At FF the earliest bit of the group reaches the
endpoint 156.0 ps after its reference, so these pins need no hold delay. Run r16's endpoint was laid
out with the old hold budget of -8 ps and still carries the delay that it asked for: on bit 340 its
input buffer and four hold buffers take about 185 ps between the top's last inverter and the
landing flop.

Mode func
---------

The last column gives run r14's budgets (``-max``, ``-min``) for comparison.

.. list-table:: Budgets of phu_slice in mode func (ps, run r16c, worst place)
   :header-rows: 1

   * - ports
     - direction
     - partner
     - ``-max``
     - ``-min``
     - r14
   * - ``sus_valid``, ``sus_data``, ``sus_port``
     - in
     - top steering
     - 403 (slice 1)
     - 32 (slice 0)
     - 490, 29
   * - ``sus_credit``
     - out
     - top steering
     - 388 (slice 1)
     - -4 (slice 2)
     - 332, 1
   * - ``rsm_valid``, ``rsm_data``, ``rsm_port``, ``rsm_error``
     - out
     - top resume queues
     - 533 (slice 3)
     - -44 (slice 0)
     - 572, -12
   * - ``rsm_credit``
     - in
     - top resume queues
     - 341 (slice 3)
     - 85 (slice 0)
     - 435, 66
   * - ``rec_valid``, ``rec_data``
     - out
     - endpoint
     - 599 (slice 0)
     - 19 (slice 1)
     - 724, 23
   * - ``rec_credit``
     - in
     - endpoint
     - 344 (slice 0)
     - 100 (slice 3)
     - 349, 103
   * - ``cmt_valid``, ``cmt_data``
     - in
     - endpoint
     - 359 (slice 0)
     - 18 (slice 3)
     - 410, 33
   * - ``cmt_credit``
     - out
     - endpoint
     - 412 (slice 2)
     - 35 (slice 1)
     - 456, 29
   * - ``cfg_inject_*``
     - in
     - endpoint
     - 299 (slice 0)
     - 54 (slice 3)
     - 463, 66
   * - ``cfg_*_count``
     - out
     - endpoint
     - 483 (slice 2)
     - 57 (slice 3)
     - 618, 73
   * - ``rst_n``
     - in
     - top reset register
     - 432 (slice 3)
     - 173 (slice 0)
     - 484, 185
   * - ``scan_en``, ``scan_in``
     - in
     - top
     - 380
     - -8
     - 380, -8
   * - ``scan_out``
     - out
     - top
     - 493
     - -8
     - 493, -8

.. list-table:: Budgets of phu_endpoint in mode func (ps, run r16c; slices 0, 1, 2, 3 where four)
   :header-rows: 1

   * - ports
     - direction
     - partner
     - ``-max``
     - ``-min``
     - r14
   * - ``rec<s>_slice_valid``, ``rec<s>_slice_data``
     - in
     - slice s
     - 457, 187, 415, 397
     - 155, 57, 75, 83
     - 619, 276, 564, 524; 171, 52, 80, 96
   * - ``rec<s>_slice_credit``
     - out
     - slice s
     - 411, 376, 416, 373
     - 110, 69, 102, 71
     - 416, 360, 453, 366; 124, 80, 118, 77
   * - ``cmt<s>_slice_valid``, ``cmt<s>_slice_data``
     - out
     - slice s
     - 447, 248, 469, 249
     - 53, -1, 74, -5
     - 496, 246, 527, 246; 102, 4, 86, 1
   * - ``cmt<s>_slice_credit``
     - in
     - slice s
     - 302, 140, 325, 134
     - 136, 69, 151, 65
     - 276, 139, 346, 142; 128, 60, 153, 62
   * - ``cfg_*_count``
     - in
     - slices
     - 382
     - 78
     - 520, 85
   * - ``cfg_slice_enable``, ``cfg_inject_*``
     - out
     - top steering, slices
     - 460
     - 31
     - 561, 44
   * - ``rst_n``
     - in
     - top reset register
     - 494
     - 283
     - 561, 300
   * - ``rec<p>_credit``, ``cmt<p>_valid``, ``cmt<p>_data``
     - in
     - shader, through the top's port buffers
     - 446
     - 4
     - 468, 1
   * - ``rec<p>_valid``, ``rec<p>_data``, ``cmt<p>_ready``
     - out
     - shader, through the top's port buffers
     - 572
     - -35
     - 589, -31
   * - ``scan_en``, ``scan_in``
     - in
     - top
     - 380
     - -8
     - 380, -8
   * - ``scan_out``
     - out
     - top
     - 493
     - -8
     - 493, -8

``scan_en`` is held at 0 by case analysis in mode func at every level, so the scan ports have no
timed path there and keep the plan's budgets. The endpoint's shader ports count from the top's own
budgets of 357 ps at its east ports (specification, section Timing), which stay as they are. The top
has no budgets of its own at its partition pins, since it is timed with the partitions' Liberty
views, and its share of each crossing is what the tables leave to it.

Crossings that do not fit
-------------------------

A crossing fits when the sender's share, the budget of the sender's output and the receiver's
share fit in 693 ps, which is the same as the receiver's input budget and its share. With the
measured budgets every figure of a crossing is a measurement. The check also gives the flat slack
of the worst path through each group's pins at each place, which equals the flat timing check's
figure for the same crossing. In run r16c every crossing meets setup flat at SS, and five do not
fit as budgets. Their shares below are r16c's at SS, of the worst bit of each group at each place,
in ps.

============================= ======== ========= ======== ========= ======== ===============
crossing                      sender   output    input    receiver  sum      flat slack of
                              share    budget    budget   share              the worst bit
============================= ======== ========= ======== ========= ======== ===============
records, slice 0 to endpoint  129.5    598.3     456.7    249.5     728      7.9
suspend, top to slice 3       top      top       402.0    302.2     704      50.0
suspend, top to slice 1       top      top       402.3    297.1     699      69.5
shader inputs of the endpoint top      top       445.9    280.7     727      1.4
shader outputs of the         171.2    571.1     top      top       742      17.1
endpoint
============================= ======== ========= ======== ========= ======== ===============

The sum takes the larger of the two sides. Each of these meets flat because the latest bit of a
group and the bit with the longest path inside the partition are different bits, while a budget
holds every bit of its group to both. Slice 0's latest record bit at the endpoint is bit 0, the
endpoint's longest record path starts at bit 290, and the flat worst is bit 132. The slice is one
design, so its budgets also pair one place's need with another place's share. Its record outputs
take 131.3 ps inside at slice 2 against the 94 ps that slice 0's need leaves, and its suspend
inputs 309.6 ps at slice 0 against the 290 ps left by slice 1's arrival. Every other crossing fits,
the records from slices 2 and 3 by 20.6 and 23.0 ps, the resumes from slice 2 by 30.2 ps and the
rest by 40 ps or more.

In run r14 the records from slices 0, 2 and 3 were 120.9, 82.3 and 37.5 ps short flat and the
status counts from slices 0 and 2 38.3 and 29.8 ps. The rebuilt top closed them: slice 0's records
now cross slice 1 on five inverters and buffers in about 315 ps, where r14's six buffers took 488.6
ps, and the status counts fit by 76.1 ps. What would close the rest, largest first:

* the hold buffers behind the partitions' input pins. Run r16's endpoint and run r14's slice were
  laid out with the hold budget of -8 ps, which the measured hold budgets (155 ps for slice 0's
  records, 32 ps for the suspend inputs) no longer ask for. On slice 0's record bit 340 the
  endpoint's input buffer and four hold buffers take about 185 ps. The next layout of each
  partition on these constraints shows what is left of the shares.
* splitting the groups by bit, so that a budget follows the bits that set it. The records' latest
  bits and their longest paths inside are not the same bits at either end.
* the endpoint's shader outputs, 171.2 ps inside (``rec0_data[0]``) against the 121 ps that the
  top's port budgets of 357 ps and its port buffers leave. These outputs meet flat by 17.1 ps.

Hold
----

Every ``-min`` is now the measured earliest arrival or hold of its group, at SS or FF, counted as
above. Where the earliest arrival lies after the reference, the partition needs no hold delay at
that pin: slice 0's records reach the endpoint no earlier than 156.0 ps after the reference (FF),
slice 1's 58.0 ps, and the reset no earlier than 173.1 ps at the slices. The short crossings keep
small figures, such as the shader inputs (4.5 ps) and the slices' resume outputs (-43.1 ps at
slice 0, whose path to the top's resume queue is short), and the partitions' hold repair still
covers those. Flat, every crossing of run r16c holds by 12.4 ps or more (slice 0's resumes at FF),
where r14's held by 11.1 ps.

The old budgets kept 16 ps between two levels' mean arrivals and asked every input for the
partition's whole hold window, the capturing register's late clock against the reference's early
one (about 46 ps at SS). Measured, the top's part of that window comes out of the arrival itself.
Since the budgets hold only while the taps and the top's wires stay as in run r16c, the flat timing
check remains the judge of hold across the levels.

Measured again on run r17
-------------------------

Run r17 built every level on these budgets. Flat, it meets setup in both modes, and its layouts ask
other figures of many pins than r16c's did (the crossing check's ``outside`` items): the records
from slice 3 arrive 513.8 ps after the endpoint's reference against a budget of 397 ps, for
example. Run r18 took every budget from r17's measurement, 5 ps less kind to the partition so that
small changes of the other levels would stay inside it. Every level came out worse on the flow's
extraction: the endpoint's shader outputs from -33.7 to -81.6 ps, the slice's resume outputs from
-39.4 to -50.0 ps, and the top's repair on its global routes left -175.8 ps. The outside figures of
an output hold the receiver's hold buffers: r17's top padded the endpoint's shader outputs and the
slices' resumes (the top's own check counts 14,528 hold buffers), so their measured need after the
pin grew by that delay, and the sender's share shrank by as much. Budgets taken from each other's
layouts in turn move the padding back and forth. They need a rule for which side pads each crossing,
with the outside's figures measured without the hold buffers that the rule leaves to the partition,
and were set back to r16c's for run r19.

Outputs and the reference's own variation
------------------------------------------

A partition's own timer captures an output at the reference's clock, early for setup and late for
hold, and launches it from a register whose clock is late for setup and early for hold. The two
clock paths share the partition's root, from the clock pin to the end of its root buffer (the
slice's ``clkbuf_0_clk``, the endpoint's three delay buffers and ``clkbuf_0_clk``), and part
below it, which the timer gives back as common path. Flat, the launching register's whole clock
is late for setup and the receiver's early, and the reference plays no part. An input's budget
counts from the reference's late arrival at SS, as the partition's timer launches it, so the
reference's own variation inside the partition cancels. An output's budget counted from the same
late arrival (setup) or early arrival (hold), while the partition's timer captures at the other
extreme, so every output carried the reference's variation below the root a second time: about
42 ps at SS and 26 ps at FF in the slice and 38 ps and 24 ps in the endpoint, from run r16c's
references less the flow's figures for the root.

This is where the flow and sign-off parted at the outputs. On run r19's endpoint, output
``rec2_data[20]`` missed setup by 33.7 ps on the flow's timer (capture at the reference's clock
early, 304.4 ps, launch late, 353.6 ps) and passed by 2.3 ps at sign-off, whose timer derates
both clock paths alike; flat, the same bit meets setup by 111.3 ps at SS. The slice's record
outputs missed by 39.4 ps on the flow's timer and 12.1 ps at sign-off, and meet flat by 33.8 ps or
more.

Since run r20 each output counts from the reference's early arrival at SS plus the root's spread
of early and late (setup), and from its late arrival less the root's spread (hold), both flat:
the top's part and the root as the launching register sees them, the rest as the partition's timer
captures. The budgets are run r16c's measurements moved by that difference, the smallest of every
place and corner: each output ``-max`` less 41 ps in the slice and 37 ps in the endpoint, each
output ``-min`` plus 26 ps and 24 ps. The inputs keep their figures. The check judges both sides
with the same references, and prints each partition's root and its spread.

================================= ================== ================== ==================
partition, corner                 reference late     root's end,        moved by
                                  less early (r16c)  late less early
================================= ================== ================== ==================
slices, SS                        69.4 to 70.6       about 28 (r19)     41 ps
slices, FF                        46.3 to 47.2       about 20 (r19)     26 ps
endpoint, SS                      72.8               34.8 (r19)         37 ps
endpoint, FF                      45.9               21.8 (r19)         24 ps
================================= ================== ================== ==================

The root's spread holds the top's part above the partition (24.0 and 16.4 ps at the endpoint,
23.7 to 23.9 and 17.4 to 17.6 ps at the slices); the partition's own part of it is about 11 ps at
SS in the endpoint, whose root holds three delay buffers, and about 4 ps in the slice, both from
the flow's clock paths of run r19 and not measured flat. Where the launching register shares more
of its clock with the reference than the root, the partition's timer gives back more than flat
does, so the flat timing check stays the judge of every crossing.

Run r20 built every level on these budgets. Sign-off's slack check passes at both partitions, and
the endpoint's whole sign-off with them gives SIGNOFF PASS. But a budget that the partition's flow
does not meet is no longer caught at sign-off, whose timer is the kinder one: the slice's record
outputs came out about 50 ps later than in r19 in its slow view, 27.6 ps short of the new budget on
the flow's timer, and the record crossing missed flat by 18.2 ps. Their registers are clocked 13 ps
after the slice's mean on an output path with nothing more to give, so the slice's clock stage now
feeds their gates one level nearer the root (run r21).

Mode shift
----------

In mode shift the clock is 5 ns and ``scan_en`` is timed as data. The tester drives the top's
ports, which take 40% of the period (2000 ps) both ways. A partition's ports keep 45% (2250 ps) as
their ``-max`` wherever the outside asked for less, which every functional port did (the latest,
the shader outputs, asked 2214.1 ps in run r16c). The ``-min`` of the functional ports are those of
mode func, since the same paths hold in both modes. The scan ports are measured in this mode.

============ ======== ============================= ============================= ==============
level        port     ``-max`` ps                   ``-min`` ps                   r14
============ ======== ============================= ============================= ==============
phu_slice    scan_en  2258 (r19, slice 0)           114 (r19 at FF, slice 1)      3002, 376
phu_slice    scan_in  2741 (slice 0)                116 (slice 3)                 2738, 146
phu_slice    scan_out 2461 (slice 0)                83 (slice 3)                  2746, 95
phu_endpoint scan_en  2250 (r19: 2129.9)            49 (r19 at FF)                3210, 524
phu_endpoint scan_in  2355                          46                            2250, 45
phu_endpoint scan_out 2250 (asked 2148.1)           -9                            2250, 17
============ ======== ============================= ============================= ==============

The shift crossing of ``scan_en`` did not fit in run r16c. There the top's repair drove it through
a chain of 35 inverters and buffers, most of which also fed 10 to 30 of the top's own scan loads,
and the slices hung at the far end. It reached slice 3 5047.1 ps after the slice's reference, past
the 5 ns period, where r14's chain of 16 buffers took 3001.9 ps. The slice's own distribution to its
scan flops and clock gates took 3860.1 ps of the rest, so the crossing was 3928.2 ps short, the flat
shift check's worst miss (r14: 1888.3 ps). Since then the clock stage of every level builds a
balanced buffer tree for ``scan_en`` (specification, section Scan and clock gating), which run r14's slice and top
measured at 565 ps from the slice's port to its last enable and 320 to 340 ps from the top's port to
the partition pins. Its budgets are measured on run r19's trees: ``scan_en`` reaches the slices
2250.5 to 2257.8 ps and the endpoint 2129.9 ps after their references at SS, and no earlier than
114.7 and 49.3 ps at FF. The endpoint keeps 45% as its ``-max``, as the functional ports do. Until
then the budget had been the top's ports' share taken as 45% in place of their 40%, plus the tree's
estimated 340 ps (2700 ps), which left the slice's path from ``scan_en`` to ``scan_out`` 392.1 ps
short at sign-off in run r19 (design review, DR-36). A multicycle
path on ``scan_en``, which the tester holds for several cycles around capture, would need a
testbench assertion first. The endpoint's and the slices' ``scan_en`` to ``scan_out`` gates make
paths through the partitions, which the check names and no one budget judges.

Landing registers
-----------------

Run r11 showed why the three widest crossings could not meet the budgets of the first placement. A
partition's input counts from the reference register's late clock for setup and its early clock for
hold, and the capturing register takes its clock the other way round, so at SS some 40 to 50 ps of
each window go to on-chip variation inside the partition. Every input then needs about 50 ps of hold
delay. Where a pin fanned straight into every queue entry, that delay came on top of the fan-out
inside the setup share: the endpoint's record inputs carried three hold buffers (113 ps) to six
entries and missed setup by 48.2 ps, the slice's suspend inputs took 282.9 ps against 228 and its
commit inputs 216.1 against 170 (sign-off and the crossing check of run r11).

Since the RTL change after run r12, each of these pins drives one landing flop beside it, and the
entries take their data from the landing register in the next cycle (specification, sections
Suspend pipeline and Link queues). The input budgets were first raised to 590 ps for these three
groups, on an estimate of 100 ps for the receiver (design review, DR-29). Run r13 measured the
window at the slice's landing registers instead:

::

    sus_data[11] to u_suspend_queue.landing_data[11], run r13, flow's timer on its extraction
    setup, SS: reference clock late 396.8 ps, capture early 342.6 ps, input buffer 23.6 ps,
               two hold buffers 84.2 ps, setup 14.3 ps                       slack -76.3 ps
    hold, FF:  reference clock early 218.6 ps, capture late 251.3 ps, the same path 46.3 ps,
               hold 6.9 ps                                                   slack -9.3 ps

At SS the budget of 590 ps leaves 34.5 ps for the path from the pin to the flop, and at FF the hold
budget of -8 ps asks 55.6 ps of it, so no path fits both. A landing register's input needs about
20 ps of buffer and, at SS, some 80 ps of hold delay beside the 54 ps of clock variation, the setup
time and the uncertainty, about 195 ps of the cycle, which puts its input budget at about 520 ps.
The budgets went back to those of the first placement (465, 523 and 537 ps for the suspend, commit
and record inputs, 583 ps for the slice's record outputs) for run r14. The landing registers still
take the fan-out out of these windows, which left every input of run r11 short. Most of the 80 ps
of hold delay was asked by the hold budget of -8 ps, which the measured budgets above replace.

Check on run r16c
-----------------

``make crossing-budgets`` on the sign-off outputs of run r16c with these budgets judges each group
twice. The outside's side passes at every group, mode and corner, since the budgets are its
measurements. The partition's side fails where a crossing does not fit as a budget, and in mode
shift where it does not fit flat either:

======== ====== ======================================================= ==========================
mode     corner partition side over its budget                          worst slack
======== ====== ======================================================= ==========================
func     SS     endpoint shader outputs                                 -50.2 ps
func     SS     slice record outputs                                    -37.3 ps
func     SS     endpoint shader inputs                                  -33.7 ps
func     SS     slice suspend inputs                                    -19.6 ps
func     SS     endpoint ``rec0`` record inputs                         -13.5 ps
both     FF     slice resume outputs, hold                              -23.4 ps
both     FF     endpoint shader outputs, hold                           -0.4 ps
shift    SS     slice ``scan_en``                                       -3929.1 ps
shift    SS     ``scan_en`` to ``scan_out`` through the slice and the   not judged
                endpoint
======== ====== ======================================================= ==========================

Every other group passes on the partition's side, the status counts, the resumes' setup and the
records at the endpoint from slices 2 and 3 included, which failed on run r14. The two hold misses
are misses as budgets only. The slices' resume outputs may change 43.1 ps before the reference at
slice 0 (SS), while slice 3's ``rsm_data[438]`` changes 28.6 ps after it at FF, and flat the
resumes hold by 12.4 ps or more. The endpoint's shader outputs miss by 0.4 ps at ``rec1_data[50]``
and hold by 30.7 ps flat. Each run's log in ``build/flat`` holds every figure above, by group and
place.

Where they stand
----------------

The budgets are set in each partition's constraints, ``constraints/phu_slice.func.sdc``,
``constraints/phu_slice.shift.sdc``, ``constraints/phu_endpoint.func.sdc`` and
``constraints/phu_endpoint.shift.sdc``, each with the run's figure beside it. The crossing check
reads them from there, by sourcing each file with the tool's commands stubbed. The sign-off
configuration of each partition holds the constraints to the same figures under
``[[timing.port]]`` (at most each ``-min``, at least each ``-max``), and must follow every change
here.

The top's layout is held to some of them by its routed ECO (``flow/eyre_phu/budget_eco.tcl``):
the crossings that its route stage's repair, which reads the partitions by their views, left over
their budgets where run r33's layout kept them within. It gives those pins the setup checks that
the budgets ask, or pads ahead of the receivers for hold, and it reads every other crossing by the
views alone. On run r40, 68 of the check's 444 items fail, each of them failing on run r33 as
well.
