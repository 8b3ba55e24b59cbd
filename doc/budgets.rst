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

Since run r14 (commit e5bb27f) every budget is what the flat unit measured at the pin. Before, the
setup budgets came from placements with ideal clocks and every hold budget was -8 ps, and the
crossing check of run r14 found 18 of 20 groups over their setup share and 3 over their hold
share with them.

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
tree varies as well, by 24 ps at SS and 17 ps at FF between the early and late arrival at a
partition's clock pin. We therefore count an input's latest arrival from the reference's late
arrival less that spread, since the capturing register sees the top's part early, and an input's
earliest arrival from the reference's early arrival plus the spread. An output counts from the
reference's late (setup) or early (hold) arrival, which share the top's part with the launching
register. The flat timer gives back the common part of the two clock paths once, 15.2 ps at SS and
10.4 ps at FF between the levels. The outside's required times at an output already hold it, and
an input's arrival does not, so we give back that of the worst path through an input pin. An
input's share counts without it, as in the partition's own timing. The check picks each copy's
reference again flat, by the same rule as the constraints, so it may take another register than
the partition's own run, at the same arrival within a few ps.

======== ============ ============== ============== ============== ============== ==============
corner   partition    reference      early ps       late ps        mean ps        spread above
======== ============ ============== ============== ============== ============== ==============
SS       slices       window entry   528.1 - 528.9  598.5 - 601.6  563.5 - 564.8  23.8 - 24.0
SS       endpoint     record packer  512.5          583.0          547.8          24.5
FF       slices       window entry   358.5 - 359.7  405.4 - 406.6  382.0 - 383.1  17.4 - 17.6
FF       endpoint     record packer  347.2          392.9          370.0          17.0
======== ============ ============== ============== ============== ============== ==============

Each ``-max`` is the measured latest figure at SS, and each ``-min`` the earliest at SS or FF, both
moved outward to the next whole ps. The slice is one design for four places, so each of its
budgets covers the worst place. The endpoint's slice links (``rec<s>_slice_*`` and
``cmt<s>_slice_*``) each serve one slice, so they carry one budget for each slice. No budget is
kinder to its partition than the measurement, and none keeps a margin of its own. A later layout
of the top or of a sender that moves these arrivals shows in the check (section Check on run r14).

Here is slice 0's record bit 188 at SS, the flat timing check's worst crossing of run r14. It leaves
slice 0's register at its late clock of 598.7 ps, reaches the slice's pin 90.4 ps later (689.1 ps),
and crosses slice 1 on the top's six buffers, which take 488.6 ps to the endpoint's pin (1177.7 ps).
That is 618.0 ps after the endpoint's reference late less the spread, with the common path given
back, and the endpoint's ``rec0_slice_*`` inputs get 619 ps. At FF the earliest bit of the same
group reaches the endpoint 171.8 ps after its reference, so the old hold budget of -8 ps asked for
some 180 ps of hold delay that no flat path needs. Run r14's endpoint carries three hold buffers and
its input buffer (137.0 ps) on this bit.

Mode func
---------

.. list-table:: Budgets of phu_slice in mode func (ps, run r14, worst place)
   :header-rows: 1

   * - ports
     - direction
     - partner
     - ``-max``
     - ``-min``
     - before r14
   * - ``sus_valid``, ``sus_data``, ``sus_port``
     - in
     - top steering
     - 490 (slice 3)
     - 29 (slice 2)
     - 465, -8
   * - ``sus_credit``
     - out
     - top steering
     - 332 (slice 3)
     - 1 (slice 0)
     - 533, -8
   * - ``rsm_valid``, ``rsm_data``, ``rsm_port``, ``rsm_error``
     - out
     - top resume queues
     - 572 (slice 0)
     - -12 (slice 2)
     - 553, -8
   * - ``rsm_credit``
     - in
     - top resume queues
     - 435 (slice 3)
     - 66 (slice 2)
     - 420, -8
   * - ``rec_valid``, ``rec_data``
     - out
     - endpoint
     - 724 (slice 0)
     - 23 (slice 1)
     - 583, -8
   * - ``rec_credit``
     - in
     - endpoint
     - 349 (slice 2)
     - 103 (slice 1)
     - 570, -8
   * - ``cmt_valid``, ``cmt_data``
     - in
     - endpoint
     - 410 (slice 2)
     - 33 (slice 3)
     - 523, -8
   * - ``cmt_credit``
     - out
     - endpoint
     - 456 (slice 2)
     - 29 (slice 1)
     - 543, -8
   * - ``cfg_inject_*``
     - in
     - endpoint
     - 463 (slice 0)
     - 66 (slice 1)
     - 570, -8
   * - ``cfg_*_count``
     - out
     - endpoint
     - 618 (slice 2)
     - 73 (slice 3)
     - 533, -8
   * - ``rst_n``
     - in
     - top reset register
     - 484 (slice 3)
     - 185 (slice 0)
     - 612, 30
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

.. list-table:: Budgets of phu_endpoint in mode func (ps, run r14; slices 0, 1, 2, 3 where four)
   :header-rows: 1

   * - ports
     - direction
     - partner
     - ``-max``
     - ``-min``
     - before r14
   * - ``rec<s>_slice_valid``, ``rec<s>_slice_data``
     - in
     - slice s
     - 619, 276, 564, 524
     - 171, 52, 80, 96
     - 537, -8
   * - ``rec<s>_slice_credit``
     - out
     - slice s
     - 416, 360, 453, 366
     - 124, 80, 118, 77
     - 550, -8
   * - ``cmt<s>_slice_valid``, ``cmt<s>_slice_data``
     - out
     - slice s
     - 496, 246, 527, 246
     - 102, 4, 86, 1
     - 553, -8
   * - ``cmt<s>_slice_credit``
     - in
     - slice s
     - 276, 139, 346, 142
     - 128, 60, 153, 62
     - 530, -8
   * - ``cfg_*_count``
     - in
     - slices
     - 520
     - 85
     - 530, -8
   * - ``cfg_slice_enable``, ``cfg_inject_*``
     - out
     - top steering, slices
     - 561
     - 44
     - 583, -8
   * - ``rst_n``
     - in
     - top reset register
     - 561
     - 300
     - 658, 30
   * - ``rec<p>_credit``, ``cmt<p>_valid``, ``cmt<p>_data``
     - in
     - shader, through the top's port buffers
     - 468
     - 1
     - 430, -8
   * - ``rec<p>_valid``, ``rec<p>_data``, ``cmt<p>_ready``
     - out
     - shader, through the top's port buffers
     - 589
     - -31
     - 430, -8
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
figure for the same crossing. The shares below are run r14's at SS, of the worst bit of each group
at each place, in ps.

============================= ======== ========= ======== ========= ======== ===============
crossing                      sender   output    input    receiver  sum      flat slack of
                              share    budget    budget   share              the worst bit
============================= ======== ========= ======== ========= ======== ===============
records, slice 0 to endpoint  129.7    723.6     618.0    234.9     853      -120.9
records, slice 2 to endpoint  127.0    654.0     563.5    236.1     800      -82.3
records, slice 3 to endpoint  130.5    616.1     523.4    241.8     765      -37.5
status counts, slice 0 to     125.2    614.9     519.6    250.2     770      -38.3
endpoint
status counts, slice 2 to     121.0    617.2     519.6    250.2     770      -29.8
endpoint
suspend, top to slice 3       top      top       489.3    313.4     803      -29.3
suspend, top to slice 1       top      top       454.4    301.9     756      -0.7
shader inputs of the endpoint top      top       467.0    289.8     757      -11.4
shader outputs of the         171.6    588.9     top      top       761      -3.7
endpoint
resumes, slice 0 and 2 to top 146.2    571.5     top      top       718      32.4
============================= ======== ========= ======== ========= ======== ===============

The sum takes the larger of the two sides. Where the flat slack is better than the sum shows, the
latest bit of a group and the bit with the longest path inside the partition are different bits,
and a budget holds every bit of its group to both. The resumes meet flat but not as budgets: the
need of 571.5 ps comes from slice 0 and the share of 146.2 ps from slice 2, and the slice is one
design. Every other crossing meets flat and as budgets: the configuration with 29.4 ps, the
commits with 47.1 ps, the credits and the reset with 45.4 ps or more.

The records from slices 0, 2 and 3 and the status counts from slices 0 and 2 do not fit in the
layout. On slice 0's record bit 188 the slice's part is 90.4 ps, the top's six buffers and their
wires 488.6 ps, the endpoint's hold and input buffers 137.0 ps and its setup time 22.7 ps, with
75.1 ps of clock between the two registers after the common path. The top's first three buffers
are BUFx2 and BUFx3 cells driving 19 to 22 fF, and the first four switch with slews of 95 to 128
ps. What would close these crossings, largest first:

* the endpoint's hold buffers on the records, 111.1 ps of the 137.0 ps on bit 188, which the
  measured hold budgets (171, 52, 80 and 96 ps) no longer ask for. This alone leaves slice 0's
  records some 10 ps short on run r14's wires.
* repeaters on the top's record and status buses sized and spaced for the 154 um across slice 1
  or 3, in place of what the repair at the global routes left. The plan keeps no repeater on a
  slice, so they stand in the channels at either end.
* a stronger driver at the slice's record and status pins (a BUFx12f drives bit 188 now), which
  the slice's budgets of 724 and 618 ps ask for in any case.

The suspend crossings into slices 1 and 3 fail by 0.7 and 29.3 ps flat, behind the top's grant
fan-out to its steering multiplexers, which is the top's own share. As budgets they fail by more,
since the slice's worst share is ``sus_valid`` (313.4 ps at slice 3) and its latest bit
``sus_data[341]``. The endpoint's shader ports fail by 11.4 and 3.7 ps flat, with the top's port
budgets of 357 ps and the port buffers outside, and as budgets the endpoint's shader inputs take
289.8 ps inside (``cmt0_valid``) against 225 ps left by the latest bit. The status counts also
fail at the endpoint as budgets, whose ``cfg_*_count`` inputs take 250.2 ps inside
(``cfg_corrected_count[21]``) against 173 ps. Each partition's own sign-off will show these as
misses at its pins until the worst bits inside get shorter or the groups are split by bit.

Hold
----

Every ``-min`` is now the measured earliest arrival or hold of its group, at SS or FF, counted as
above. Where the earliest arrival lies after the reference, the partition needs no hold delay at
that pin: slice 0's records reach the endpoint no earlier than 171.8 ps after the reference (FF),
slice 1's 53.0 ps, and the reset no earlier than 185.8 ps at the slices. The short crossings keep
small figures, such as the shader inputs (1.2 ps) and the slices' resume outputs (-11.8 ps at
slice 2, whose path to the top's resume queue is short), and the partitions' hold repair still
covers those. Flat, every crossing holds at FF by 11.1 ps or more (the shader inputs).

The old budgets kept 16 ps between two levels' mean arrivals and asked every input for the
partition's whole hold window, the capturing register's late clock against the reference's early
one (about 46 ps at SS). Measured, the top's part of that window comes out of the arrival itself.
Since the budgets hold only while the taps and the top's wires stay as in run r14, the flat timing
check remains the judge of hold across the levels.

Mode shift
----------

In mode shift the clock is 5 ns and ``scan_en`` is timed as data. The tester drives the top's
ports, which take 40% of the period (2000 ps) both ways. A partition's ports keep 45% (2250 ps) as
their ``-max`` wherever the outside asked for less, which every functional port did (the latest,
the shader outputs, asked 2231.9 ps). The ``-min`` of the functional ports are those of mode func,
since the same paths hold in both modes. The scan ports are measured in this mode.

============ ======== ============================= ============================= ==============
level        port     ``-max`` ps                   ``-min`` ps                   before r14
============ ======== ============================= ============================= ==============
phu_slice    scan_en  3002 (slice 1)                376 (slice 2)                 2250, -8
phu_slice    scan_in  2738 (slice 3)                146 (slice 3)                 2250, -8
phu_slice    scan_out 2746 (slice 2)                95 (slice 3)                  2250, -8
phu_endpoint scan_en  3210                          524                           2250, -8
phu_endpoint scan_in  2250 (asked 2162.7)           45                            2250, -8
phu_endpoint scan_out 2250 (asked 2248.6)           17                            2250, -8
============ ======== ============================= ============================= ==============

The shift crossing of ``scan_en`` does not fit. The top's buffer chain delivers it to slice 1
3001.9 ps after the slice's reference, and the slice's own distribution to its scan flops and
clock gates takes 3865.3 ps of the 4979 ps, so the crossing is 1888.3 ps short, the flat shift
check's worst miss. A buffer tree for ``scan_en`` in each partition (the flow leaves the net alone
in mode func, where it is a constant) and a shorter chain at the top would close it. A multicycle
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

Check on run r14
----------------

``make crossing-budgets`` on the sign-off outputs of run r14 with these budgets judges each group
twice. The outside's side passes at every group, mode and corner, since the budgets are its
measurements. The partition's side fails where a crossing does not fit, flat or as a budget:

======== ====== ======================================================= ==========================
mode     corner partition side over its budget                          worst slack
======== ====== ======================================================= ==========================
func     SS     endpoint ``rec0``, ``rec2``, ``rec3`` record inputs     -160.9, -107.1, -72.8 ps
func     SS     slice record outputs                                    -161.5 ps
func     SS     slice suspend inputs                                    -110.4 ps
func     SS     endpoint ``cfg_*_count`` inputs                         -77.2 ps
func     SS     slice ``cfg_*_count`` outputs                           -50.2 ps
func     SS     endpoint shader inputs and outputs                      -64.8, -67.6 ps
func     SS     slice resume outputs                                    -25.2 ps
both     FF     endpoint shader outputs, hold                           -1.3 ps
shift    SS     slice ``scan_en``                                       -1888.3 ps
shift    SS     ``scan_en`` to ``scan_out`` through the slice and the   not judged
                endpoint
======== ====== ======================================================= ==========================

Every other group passes on the partition's side, hold at SS and FF in both modes included. The
shader outputs' hold misses as a budget only: the outside allows -30.0 ps at ``rec3_valid``, while
``rec0_data[285]`` changes 37.7 ps after the reference, and flat that crossing holds by 30.0 ps.
Each run's log in ``build/flat`` holds every figure above, by group and place.

Where they stand
----------------

The budgets are set in each partition's constraints, ``constraints/phu_slice.func.sdc``,
``constraints/phu_slice.shift.sdc``, ``constraints/phu_endpoint.func.sdc`` and
``constraints/phu_endpoint.shift.sdc``, each with the run's figure beside it. The crossing check
reads them from there, by sourcing each file with the tool's commands stubbed. The sign-off
configuration of each partition holds the constraints to the same figures under
``[[timing.port]]`` (at most each ``-min``, at least each ``-max``), and must follow every change
here.
