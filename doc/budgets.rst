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

Every budget is what the flat unit measured at the pin in run r17 (commit 3dd97ea), moved 5 ps
against the partition. Run r17 rebuilt every level on the budgets of run r16c, with the scan enable
trees, the subtree scan order and no crosstalk buffers at the top. Its layouts asked other figures
than r16c's at many pins, some kinder and some harder (the endpoint's ``rec3`` record inputs 513.8
ps where r16c's budget was 397 ps), so the budgets follow r17 and keep r16c's beside them. Run r14
(commit e5bb27f) gave the first measured budgets, and before r14 the setup budgets came from
placements with ideal clocks and every hold budget was -8 ps.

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
tree varies as well, by about 25 ps at SS and 17 to 18 ps at FF between the early and late arrival
at a partition's clock pin in run r17. We therefore count an input's latest arrival from the
reference's late arrival less that spread, since the capturing register sees the top's part early,
and an input's earliest arrival from the reference's early arrival plus the spread. An output counts
from the reference's late (setup) or early (hold) arrival, which share the top's part with the
launching register. The flat timer gives back the common part of the two clock paths once, 15.6 ps
at SS and 10.7 ps at FF between the levels in r17. The outside's required times at an output
already hold it, and an input's arrival does not, so we give back that of the worst path through an
input pin. An input's share counts without it, as in the partition's own timing. The check picks
each copy's reference again flat, by the same rule as the constraints, so it may take another
register than the partition's own run, at the same arrival within a few ps. The references of run
r17 are these:

======== ============ ================== ============== ============== ============== ============
corner   partition    reference          early ps       late ps        mean ps        spread above
======== ============ ================== ============== ============== ============== ============
SS       slices       window entry       514.0 - 514.9  583.2 - 584.1  548.6 - 549.5  24.5 - 24.6
SS       endpoint     record packer      502.0          573.9          538.0          24.8
FF       slices       interval port (0,  347.9 - 348.5  394.2 - 395.3  371.3 - 371.9  18.0 - 18.1
                      1, 3), window
                      entry (2)
FF       endpoint     record landing     334.7          380.5          357.6          16.8
                      register
======== ============ ================== ============== ============== ============== ============

Each ``-max`` is the measured latest figure at SS, and each ``-min`` the earliest at SS or FF. Each
is then moved 5 ps against the partition: an input's ``-max`` 5 ps later and its ``-min`` 5 ps
earlier, an output's ``-max`` 5 ps longer and its ``-min`` 5 ps lower, so that the outside may change
the pin 5 ps sooner. The result is rounded outward to the next whole ps. We keep this margin because
the next layout of every level comes from these budgets, and each level's rebuild moves the others'
figures: the top's repair and its clock taps shift the arrivals at the pins, and a partition's new
output stage shifts what its neighbours see. A budget set exactly at the measurement would fail on
the smallest such move. Between runs r16c and r17, whose top changed its scan enable and its repair,
many groups moved by tens of ps, more than any margin would cover, and such moves show in the check
(section Check on run r17).

The slice is one design for four places, so each of its budgets covers the worst place. The
endpoint's slice links (``rec<s>_slice_*`` and ``cmt<s>_slice_*``) each serve one slice, so they
carry one budget for each slice.

Here is slice 0's record bit 0 at SS, the latest bit of the group at the endpoint in run r16c. It
left slice 0's register at its late clock of 597.7 ps, passed the slice's hold buffer and output
inverter, and crossed slice 1 on five inverters and buffers of the top, reaching the endpoint's pin
at about 1034 ps. The endpoint's reference was late at 586.5 ps, less the spread of 24.0 ps, so the
pin was reached 471.8 ps after it, or 456.7 ps with the common path of 15.1 ps given back, which was
r16c's budget of 457 ps. In run r17 the latest bit of the group is bit 217 at 519.0 ps, and the
budget is 525 ps. At FF the earliest bit reaches the endpoint 150.8 ps after its reference, so these
pins need no hold delay.

Mode func
---------

The last column gives run r16c's budgets (``-max``, ``-min``) for comparison.

.. list-table:: Budgets of phu_slice in mode func (ps, run r17 with 5 ps margin, worst place)
   :header-rows: 1

   * - ports
     - direction
     - partner
     - ``-max``
     - ``-min``
     - r16c
   * - ``sus_valid``, ``sus_data``, ``sus_port``
     - in
     - top steering
     - 474 (slice 3)
     - 34 (slice 2)
     - 403, 32
   * - ``sus_credit``
     - out
     - top steering
     - 314 (slice 1)
     - -27 (slice 0)
     - 388, -4
   * - ``rsm_valid``, ``rsm_data``, ``rsm_port``, ``rsm_error``
     - out
     - top resume queues
     - 478 (slice 1)
     - -54 (slice 2)
     - 533, -44
   * - ``rsm_credit``
     - in
     - top resume queues
     - 291 (slice 3)
     - 90 (slice 2)
     - 341, 85
   * - ``rec_valid``, ``rec_data``
     - out
     - endpoint
     - 561 (slice 3)
     - -34 (slice 1)
     - 599, 19
   * - ``rec_credit``
     - in
     - endpoint
     - 343 (slice 0)
     - 95 (slice 3)
     - 344, 100
   * - ``cmt_valid``, ``cmt_data``
     - in
     - endpoint
     - 372 (slice 0)
     - 33 (slice 1)
     - 359, 18
   * - ``cmt_credit``
     - out
     - endpoint
     - 415 (slice 2)
     - 5 (slice 1)
     - 412, 35
   * - ``cfg_inject_*``
     - in
     - endpoint
     - 327 (slice 2)
     - 64 (slice 1)
     - 299, 54
   * - ``cfg_*_count``
     - out
     - endpoint
     - 483 (slice 0)
     - 22 (slice 3)
     - 483, 57
   * - ``rst_n``
     - in
     - top reset register
     - 357 (slice 3)
     - 153 (slice 0)
     - 432, 173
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

.. list-table:: Budgets of phu_endpoint in mode func (ps, run r17 with 5 ps margin; slices 0, 1, 2, 3 where four)
   :header-rows: 1

   * - ports
     - direction
     - partner
     - ``-max``
     - ``-min``
     - r16c
   * - ``rec<s>_slice_valid``, ``rec<s>_slice_data``
     - in
     - slice s
     - 525, 203, 488, 519
     - 145, 43, 64, 71
     - 457, 187, 415, 397; 155, 57, 75, 83
   * - ``rec<s>_slice_credit``
     - out
     - slice s
     - 347, 365, 348, 312
     - 67, 50, 64, 28
     - 411, 376, 416, 373; 110, 69, 102, 71
   * - ``cmt<s>_slice_valid``, ``cmt<s>_slice_data``
     - out
     - slice s
     - 463, 251, 456, 245
     - 54, -19, 44, -18
     - 447, 248, 469, 249; 53, -1, 74, -5
   * - ``cmt<s>_slice_credit``
     - in
     - slice s
     - 319, 170, 343, 170
     - 134, 72, 153, 72
     - 302, 140, 325, 134; 136, 69, 151, 65
   * - ``cfg_*_count``
     - in
     - slices
     - 459
     - 77
     - 382, 78
   * - ``cfg_slice_enable``, ``cfg_inject_*``
     - out
     - top steering, slices
     - 494
     - 21
     - 460, 31
   * - ``rst_n``
     - in
     - top reset register
     - 424
     - 249
     - 494, 283
   * - ``rec<p>_credit``, ``cmt<p>_valid``, ``cmt<p>_data``
     - in
     - shader, through the top's port buffers
     - 436
     - 3
     - 446, 4
   * - ``rec<p>_valid``, ``rec<p>_data``, ``cmt<p>_ready``
     - out
     - shader, through the top's port buffers
     - 606
     - -26
     - 572, -35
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
share fit in 693 ps, which is the same as the receiver's input budget and its share. The check also
gives the flat slack of the worst path through each group's pins at each place, which equals the
flat timing check's figure for the same crossing. In run r17 every crossing meets setup flat at SS,
by 4.4 ps or more (the endpoint's shader outputs), and four groups do not fit as budgets with the
margin. Their partition's share at SS, of the worst bit of the group at the worst place, is given
below in ps.

================================== ======== ======== ======== ======= ======== ================
group                              budget   share    sum      short   short    flat slack of
                                                                      in r16c  the crossing
================================== ======== ======== ======== ======= ======== ================
endpoint shader outputs            606      112.2    718.2    25.2    50.2     4.4
slice suspend inputs (slice 0)     474      232.9    706.9    13.9    19.6     61.9 (slice 3)
endpoint ``rec0`` record inputs    525      176.4    701.4    8.4     13.5     64.9
endpoint ``rec3`` record inputs    519      177.1    696.1    3.1     fits     66.6
================================== ======== ======== ======== ======= ======== ================

Each of these meets flat because the latest bit of a group and the bit with the longest path inside
the partition are different bits, while a budget holds every bit of its group to both. The
endpoint's ``rec0`` inputs are latest at bit 217 and longest inside from bit 4, and its shader
outputs need most at ``rec1_data[263]`` and take longest from ``rec2_data[20]``. The slice is one
design, so its budgets also pair one place's need with another place's share: the suspend inputs
arrive latest at slice 3 and take 232.9 ps inside at slice 0. Without the margin the ``rec3``
inputs would fit by 1.9 ps and the other three would be 5 ps less short.

Two groups that did not fit in r16c fit now. The slice's record outputs take 98.7 ps inside
against the 132 ps that the new budget of 561 ps leaves, since slice 0's records, which set r16c's
budget of 599 ps, now need 546.0 ps after the pin, and slice 3's need of 555.0 ps sets the budget.
The endpoint's shader inputs fit by 9.3 ps, the records from slice 2 by 53.5 ps and every other
group by 33 ps or more. What would close the rest:

* the hold buffers behind the partitions' input pins. Run r17's partitions were laid out with
  r16c's hold budgets, and their hold buffers sit inside these shares. The next layout on the r17
  budgets shows what is left of them.
* splitting the groups by bit, so that a budget follows the bits that set it. The records' latest
  bits and their longest paths inside are not the same bits.
* the endpoint's shader outputs, 112.2 ps inside against the 87 ps that the top's port budgets of
  357 ps and its port buffers leave. These outputs meet flat by 4.4 ps, the unit's worst setup
  slack in r17.

Hold
----

Every ``-min`` is the measured earliest arrival or hold of its group, at SS or FF, counted as
above and moved 5 ps against the partition. Where the earliest arrival lies after the reference,
the partition needs no hold delay at that pin: slice 0's records reach the endpoint no earlier than
150.8 ps after the reference (FF), slice 1's 48.9 ps, and the reset no earlier than 159.0 ps at the
slices. The short crossings keep small or negative figures, such as the shader inputs (8.9 ps) and
the slices' resume outputs (-48.2 ps at slice 2, SS), and the partitions' hold repair covers those.
Flat, every crossing of run r17 holds by 12.8 ps or more (slice 2's resumes at FF), where r16c's
held by 12.4 ps. Three hold groups miss as budgets on the partition's side:

====================================== ========== ========= ================================
group                                  corner     slack     flat slack of the crossing (FF)
====================================== ========== ========= ================================
slice resume outputs (slice 1)         FF         -32.3     12.8 (slice 2)
slice record outputs (slice 3)         FF         -5.5      20.0 (slice 1)
endpoint ``rec1`` record inputs        SS         -0.1      20.0
====================================== ========== ========= ================================

The slices' resume outputs were measured at -48.2 ps (slice 2, SS), so with the margin and the 8 ps
of hold uncertainty a pin must not change until 62 ps after the reference, and slice 1's
``rsm_data[375]`` changes 29.7 ps after it at FF. The record outputs and the ``rec1`` inputs miss
by less than the margin. A partition's layout repairs hold at its own ports from these budgets, so
these groups ask the next layout for hold delay that r17 did not need.

The old budgets kept 16 ps between two levels' mean arrivals and asked every input for the
partition's whole hold window, the capturing register's late clock against the reference's early
one (about 46 ps at SS). Measured, the top's part of that window comes out of the arrival itself.
Since the budgets hold only while the taps and the top's wires stay close to run r17, the flat
timing check remains the judge of hold across the levels.

Mode shift
----------

In mode shift the clock is 5 ns and ``scan_en`` is timed as data. The tester drives the top's
ports, which take 40% of the period (2000 ps) both ways. A partition's ports keep 45% (2250 ps) as
their ``-max`` wherever the outside asked for less with the margin, which every functional port did
(the latest, the shader outputs, asked 2243.5 ps in run r17). The ``-min`` of the functional ports
are those of mode func, since the same paths hold in both modes. The scan ports are measured in
this mode, with the same margin. The last column gives the budgets that they replace, the estimate
for ``scan_en`` and r16c's measurement for the others.

============ ======== ============================= ============================= ================
level        port     ``-max`` ps                   ``-min`` ps                   replaced
============ ======== ============================= ============================= ================
phu_slice    scan_en  2252 (slice 0)                87 (slice 1)                  2700, -8
phu_slice    scan_in  2622 (slice 0)                108 (slice 3)                 2741, 116
phu_slice    scan_out 2493 (slice 0)                58 (slice 1)                  2461, 83
phu_endpoint scan_en  2250 (asked 2125.2)           40                            2700, -8
phu_endpoint scan_in  2380                          61                            2355, 46
phu_endpoint scan_out 2250 (asked 2165.0)           -19                           2250, -9
============ ======== ============================= ============================= ================

Run r17 is the first layout with the scan enable tree at every level (specification, section Scan
and clock gating). ``scan_en`` now reaches the slices 2246.0 ps after their reference at the latest
(slice 0) and the endpoint 2125.2 ps after its own, where r16c's chain of 35 inverters and buffers
took 5047.1 ps to slice 3. The crossing into the slices meets flat, and its budget replaces the
estimate of 2700 ps that stood until a layout with the tree was measured. A multicycle path on
``scan_en``, which the tester holds for several cycles around capture, would need a testbench
assertion first.

Each partition also ANDs its chain ends with ``scan_en``, so ``scan_en`` reaches ``scan_out``
through the partition without a register. Such a path starts at the input budget and ends at the
output budget, and the partition's sign-off times it against the 5 ns period less the 21 ps of
uncertainty. In r17's sign-off of the partitions these paths are the worst of mode shift, since the
estimate of 2700 ps stood in the constraints. The table gives them with the budgets as signed off,
and with the r17 budgets as computed from the same path's figures, which were not timed again (ps):

============ ================== ======== ======== ======== ==========
level        budgets            input    inside   output   slack
============ ================== ======== ======== ======== ==========
phu_slice    as signed off      2700     210.1    2461     -392.1
phu_slice    r17 measured       2252     210.1    2493     +23.9
phu_endpoint as signed off      2700     150.4    2250     -121.4
phu_endpoint r17 measured       2250     150.4    2250     +328.6
============ ================== ======== ======== ======== ==========

The inside figures are those of the partitions' r17 sign-off at SS (slice ``scan_out[6]``, endpoint
``scan_out[3]``): the port buffer, the tree's first buffer, the AND gate and the output buffer.
With the measured budgets the slice's path would fit by 23.9 ps and the endpoint's by 328.6 ps on
the same layouts. Flat, the worst paths through a slice's scan ports have 60.8 ps of slack and those
through the endpoint's 453.7 ps, and flat shift meets setup by 88.1 ps. The slice's 23.9 ps is
thin, so a top whose tree reaches the slices later, or a slice whose chain ends drive longer top
wires, takes it from this path first. The crossing check names these paths and judges them with no
one budget, so the partitions' own sign-off is their check.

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

Check on run r17
----------------

``make crossing-budgets`` on the sign-off outputs of run r17 with these budgets judges each group
twice. The outside's side passes at every group, mode and corner with 5.1 ps or more to spare,
since the budgets are its measurements with the margin. The partition's side fails where a crossing
does not fit as a budget:

======== ====== ======================================================= ==========================
mode     corner partition side over its budget                          worst slack (r16c)
======== ====== ======================================================= ==========================
func     SS     endpoint shader outputs                                 -25.2 ps (-50.2)
func     SS     slice suspend inputs                                    -13.9 ps (-19.6)
func     SS     endpoint ``rec0`` record inputs                         -8.4 ps (-13.5)
func     SS     endpoint ``rec3`` record inputs                         -3.1 ps (passed)
both     FF     slice resume outputs, hold                              -32.3 ps (-23.4)
both     FF     slice record outputs, hold                              -5.5 ps (passed)
both     SS     endpoint ``rec1`` record inputs, hold                   -0.1 ps (passed)
shift    SS     ``scan_en`` to ``scan_out`` through the slice and the   not judged
                endpoint
======== ====== ======================================================= ==========================

The slice's record outputs (-37.3 ps in r16c), the endpoint's shader inputs (-33.7 ps), the
endpoint's shader outputs' hold (-0.4 ps) and the slice's ``scan_en`` (-3929.1 ps) pass now. Every
group on this list except the ``rec3`` setup and the two small hold misses was short in r16c as
well. Each run's log in ``build/flat`` holds every figure above, by group and place.

Where they stand
----------------

The budgets are set in each partition's constraints, ``constraints/phu_slice.func.sdc``,
``constraints/phu_slice.shift.sdc``, ``constraints/phu_endpoint.func.sdc`` and
``constraints/phu_endpoint.shift.sdc``, each with the run's figure beside it. The crossing check
reads them from there, by sourcing each file with the tool's commands stubbed. The sign-off
configuration of each partition holds the constraints to the same figures under
``[[timing.port]]`` (at most each ``-min``, at least each ``-max``), and must follow every change
here.
