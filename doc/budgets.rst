Partition budgets
=================

Every port between the top, the slices and the endpoint is registered on both sides, so each
crossing is one register-to-register path in one 714 ps cycle. The budgets below share that cycle
between the level that launches and the level that captures. They count from the mean clock
arrival at each level's own registers, as the sign-off command measures them. An input budget is
the latest time after the clock edge at which an input may reach the partition's pin. An output
budget is the part of the cycle that the outside needs after the pin.

The budgets were set from a placement of every level with ideal clocks, in which each crossing
was measured from both sides. Run r11 (commit 832f8b5) measured them again on the routed and
extracted levels, timed flat with the clock trees as built (section Measured in run r11). The
release run will replace those figures.

Cost of a crossing
------------------

Of the 714 ps, 21 ps go to setup uncertainty, which leaves 693 ps. A crossing spends them on four
parts: the sender's path from its mean clock to its pin, the top's wire between the two pins, 30 ps
for the difference between the mean clock arrivals of two levels, which the clocking section of
the specification allows between boundary registers, and the receiver's path from its pin to its
register with the register's setup time. Then

* input budget = sender's share + top's wire + 30 ps, and
* output budget = 693 ps - sender's share = top's wire + 30 ps + receiver's share.

The floorplan sets the wires. The budgets were measured on a die of 371.1 x 608.0 um, with the west
top region at x = 0 to 30.7 um, the slices at x = 32.8 to 184.0 and 196.1 to 347.3 um in rows at y
= 0 to 297.0 and 311.0 to 608.0 um, and the endpoint at x = 357.7 to 371.1 um. Run r11 was built on
a die of 386.2 x 614.5 um, whose west region is 39.3 um wide for its north-south buses (run r08).
Its slices lie at x = 41.5 to 195.7 and 207.4 to 361.6 um in rows at y = 0 to 301.3 and 313.2 to
614.5 um, and its endpoint at x = 372.0 to 386.2 um. Since the outlines now follow the placed area
(specification, section RTL freeze), each slice is 3.0 um wider and 4.3 um taller than when the
budgets were measured. The channel between the slice rows is 2.1 um narrower, and the others are
within half a micron. No repeater stands on a slice, so a wire from the west region to slice 1 or
3, or from the endpoint to slice 0 or 2, crosses a whole slice of 154 um in one piece on M6 and
M7. The top's repeaters stand outside the partitions. The endpoint's configuration, status and
reset pins sit in the middle of its west edge, level with the slices' configuration pins, which
face the centre channel, and with the top's reset register at the die centre.

A partition's share was measured in its own placement with the load that its constraints then gave, 5 fF. The
top's wire is measured in the placed top, timed with the partitions' views, from that share to the
receiving pin, so it includes the slower edge of a sender's output that drives the long wire. All
figures are at the slow corner with ideal clocks.

The outputs are loaded with the longest top wire of their group as extracted in run r11, plus 1 fF
for the pin at its end, since one slice serves all four places: the slice's record outputs 36 fF,
its resume outputs 23, its status outputs 26, its scan outputs 24 and its credits 11 and 12; the
endpoint's commit outputs 31 fF, its configuration outputs 30, its scan outputs 17 and its record
credits 10. Until run r11 every output was loaded with 5 fF, and the slice drove its record bits
across slice 1 or 3 from an inverter sized for that load.

Mode func
---------

One hardened slice serves all four places and the endpoint's slice ports all look alike, so each
budget covers the worst place and the worst pin of its group.

================================== ======== ======== ======== ======== ======== ==============
crossing                           sender   top wire receiver input    output   measured
                                   share ps ps       share ps budget   budget
================================== ======== ======== ======== ======== ======== ==============
suspend, top to slice              top 435           228      465               546, 228
resume credit, top to slice        top 390           273      420               358, 188
reset, top to slice                top 582           81       612               572, 70
reset, top to endpoint             top 628           35       658               626, 31
records, slice to endpoint         110      397      156      537      583      106, 397, 154
record credit, endpoint to slice   143      397      123      570      550      104, 333, 54
commits, endpoint to slice         140      353      170      523      553      137, 389, 163
commit credit, slice to endpoint   150      350      163      530      543      98, 329, 93
configuration, endpoint to slices  110      430      123      570      583      96, 372, 64
status counts, slices to endpoint  160      340      163      530      533      117, 294, 61
suspend credit, slice to top       160      top 503                    533      115
resume, slice to top               140      top 523                    553      131, 583
slice enable, endpoint to top      110      top 553                    583      96
================================== ======== ======== ======== ======== ======== ==============

The last column gives the placement's worst figures in the order of the parts: the sender's share,
the top's wire and the receiver's share, or for the top the arrival at the receiving pin or its
path from the sending pin. Each row adds up to 693 ps with the 30 ps between the levels. At that
placement three crossings did not fit. The suspend
wires reached the slices up to 546 ps after the clock, behind the fan-out of the steering's grant
registers to 466 multiplexers, where the slice's suspend queue inputs leave the top 435 ps. The
commits spent 389 ps in the top against 353 ps, and the resumes 583 ps against 553 ps, on to the
count of a resume queue. All three met in the top's own timing, since their
latest bits go to registers at the receiver's pins, but a budget holds every bit of a group to its
worst one.

.. list-table:: Budgets of phu_slice
   :header-rows: 1

   * - ports
     - direction
     - partner
     - budget (ps)
   * - ``sus_valid``, ``sus_data``, ``sus_port``
     - in
     - top steering
     - 465
   * - ``sus_credit``
     - out
     - top steering
     - 533
   * - ``rsm_valid``, ``rsm_data``, ``rsm_port``, ``rsm_error``
     - out
     - top resume queues
     - 553
   * - ``rsm_credit``
     - in
     - top resume queues
     - 420
   * - ``rec_valid``, ``rec_data``
     - out
     - endpoint
     - 583
   * - ``rec_credit``
     - in
     - endpoint
     - 570
   * - ``cmt_valid``, ``cmt_data``
     - in
     - endpoint
     - 523
   * - ``cmt_credit``
     - out
     - endpoint
     - 543
   * - ``cfg_inject_*``
     - in
     - endpoint
     - 570
   * - ``cfg_*_count``
     - out
     - endpoint
     - 533
   * - ``rst_n``
     - in
     - top reset register
     - 612
   * - ``scan_en``, ``scan_in``
     - in
     - top
     - 380
   * - ``scan_out``
     - out
     - top
     - 493

.. list-table:: Budgets of phu_endpoint
   :header-rows: 1

   * - ports
     - direction
     - partner
     - budget (ps)
   * - ``rec<s>_slice_valid``, ``rec<s>_slice_data``
     - in
     - slices
     - 537
   * - ``rec<s>_slice_credit``
     - out
     - slices
     - 550
   * - ``cmt<s>_slice_valid``, ``cmt<s>_slice_data``
     - out
     - slices
     - 553
   * - ``cmt<s>_slice_credit``
     - in
     - slices
     - 530
   * - ``cfg_*_count``
     - in
     - slices
     - 530
   * - ``cfg_slice_enable``, ``cfg_inject_*``
     - out
     - top steering, slices
     - 583
   * - ``rst_n``
     - in
     - top reset register
     - 658
   * - ``rec<p>_credit``, ``cmt<p>_valid``, ``cmt<p>_data``
     - in
     - shader
     - 430
   * - ``rec<p>_valid``, ``rec<p>_data``, ``cmt<p>_ready``
     - out
     - shader
     - 430
   * - ``scan_en``, ``scan_in``
     - in
     - top
     - 380
   * - ``scan_out``
     - out
     - top
     - 493

The endpoint's shader ports were planned to reach the top's east ports through one port buffer.
The top's budget there is 357 ps, and the buffer, the wire and the 30 ps between the levels add
70 ps, so the endpoint sees 430 ps both ways. The placement needed 231 ps from the endpoint's clock
to its record pins and 210 ps from its commit pins to its registers, within the 263 ps either way.
Until run r11 the endpoint's record and commit pins lay on the die's east edge, wired straight to
the top's ports, since a buffer there had left the router thousands of violations at the edge (run
r08). From run r13 on the endpoint stands 6.048 um inside the edge, and each port has its buffer in
the east channel on the port's own M4 track, as planned.

The top has no budgets of its own at its partition pins, since it is timed with the partitions'
Liberty views. Its share of each crossing is what the table leaves to the outside.

``scan_en`` is held at 0 by case analysis in mode func at every level, so its budget there only
matters to the scan inputs and outputs, which are not read in that mode.

Landing registers
-----------------

Run r11 showed why the three widest crossings could not meet the table above. A partition's input
counts from the reference register's late clock for setup and its early clock for hold, and the
capturing register takes its clock the other way round, so at SS some 40 to 50 ps of each window go
to on-chip variation inside the partition. Every input then needs about 50 ps of hold delay. Where
a pin fanned straight into every queue entry, that delay came on top of the fan-out inside the
setup share: the endpoint's record inputs carried three hold buffers (113 ps) to six entries and
missed setup by 48.2 ps, the slice's suspend inputs took 282.9 ps against 228 and its commit inputs
216.1 against 170 (sign-off and the crossing check of run r11).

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
The budgets went back to those of the table above (465, 523 and 537 ps for the suspend, commit and
record inputs, 583 ps for the slice's record outputs), within which the suspend and commit inputs
fit and the record inputs miss by about 20 ps. The landing registers still take the fan-out out of
these windows, which left every input of run r11 short.

Hold
----

The hold budgets cover the difference between two levels' mean clock arrivals, split equally
between the sender and the receiver. Each partition holds its outputs until 8 ps after its own mean
clock edge (output delay -min -8 ps), and each partition accepts an input that changes 8 ps before
its own mean edge (input delay -min -8 ps), so two levels' means may lie 16 ps apart. With the
sender's 8 ps of hold uncertainty on top, the earliest change reaches the receiver at its mean edge
at the worst pair of means. The short crossings (the top to slices 0 and 2, slices 1 and 3 to the
endpoint) get their hold buffers from these budgets.

Until run r11 the budgets kept 30 ps between the means, the most that the clocking section of the
specification allows between boundary registers, split as -15 ps on each side. Flat on run r11's
extraction the means lie at most 15.5 ps apart (the endpoint at 542.7 ps and slice 3 at 558.2 ps at
SS, 366.0 and 379.4 ps at FF), and every crossing's flat path holds at FF. At -15 ps the budgets
asked the partitions for hold buffers on thousands of inputs that no flat path needs: the
endpoint's worst record input carried three hold buffers (113 ps at SS) ahead of its queue
entries and then missed setup by 48.2 ps (sign-off of run r11). The 16 ps now kept cover the
measured 15.5 ps. They hold only while the taps stay balanced, so the flat timing check, which
times every crossing with the trees as built, remains the judge of hold across the levels. The
top's own registers lay 17.1 ps before slice 3's at SS in run r11 (541.1 and 558.2 ps), more than
the 16 ps. The top has no budgets of its own and is timed against the partitions' views, so its
crossings to and from the slices are judged by its own timing and by the flat check.

The reset is the exception. It leaves the top's reset register and crosses the die through the
top's buffer tree, so it never changes before the register's clock-to-output and that tree have
passed, and each partition accepts it from 30 ps after its mean edge. At -15 ps its window at the
partition (from -15 to 658 ps at the endpoint) left less than the flop's setup and hold, and hold
repair at the endpoint ran out of buffers on it. The top's own timing against the partitions'
views holds the top's reset tree to the 30 ps.

Mode shift
----------

In mode shift the clock is 5 ns and ``scan_en`` is timed as data. The top's ports take 40% of the
period (2000 ps) both ways. A partition's ports take 45% (2250 ps), which adds 250 ps of top
wiring and skew to the top's 40%, and the same -8 ps for hold, with 30 ps for the reset as in mode
func.

================ ============ ============= ============
level            input ps     output ps     hold ps
================ ============ ============= ============
eyre_phu         2000         2000          0
phu_slice        2250         2250          -8
phu_endpoint     2250         2250          -8
================ ============ ============= ============

Measured in run r11
-------------------

``make crossing-budgets`` times the unit flat, loaded as for the flat timing check from the sign-off
outputs of run r11 (every level of commit 832f8b5): the extracted parasitics of every level, clocks
propagated through the trees as built, 5% OCV and 10% on the SRAMs. For every pin of every
partition copy it takes the net that crosses there and measures the partition's side of the
crossing against the budget of the pin's group, setup at SS in mode func and hold at SS and FF.
The tables below are taken from its log.

Each side counts from its own partition's mean clock arrival, taken as the sign-off command takes
it: the rising-edge registers without SRAMs and clock gates, halfway between their early and late
arrival. Flat, this mean includes the top's part of the tree.

======== ============= ==============
corner   slices (ps)   endpoint (ps)
======== ============= ==============
SS       556.8 - 558.2 542.7
FF       377.9 - 379.4 366.0
======== ============= ==============

The shares are these, in ps after the partition's mean clock edge:

=============== ==================================================== ==============================
share           what is measured                                     limit
=============== ==================================================== ==============================
output, setup   latest arrival at the pin                            at most 693 less the output
                                                                     budget
output, hold    earliest change at the pin                           at least 8 + 15 = 23
input, setup    pin to capture with the setup time, which is 693     at most 693 less the input
                less the latest arrival that the loads accept        budget
input, hold     latest time to which the loads need the pin held     at most the input's least
                                                                     delay (-15, or 30 for
                                                                     ``rst_n``)
=============== ==================================================== ==============================

The timer gives arrivals and required times at cells, not at a hierarchical pin. The wire's delay
from its driver to each load is therefore shared out at the pin in the ratio of the Elmore delays,
with the part inside the partition computed from the partition's own parasitics. This matters
where a net runs far inside the partition. In run r11 the slices' input nets have up to 3.4 kOhm
from the pin to the input cell (``rsm_credit[0]``), and their suspend inputs up to 2.1 kOhm and
17 fF. A group is judged on its worst pin over every copy, and the worst path at that pin is
checked to start (output) or end (input) inside the partition, so that a path through the
partition is never taken for a share. None of the worst paths ran through one.

Setup at SS, with the allowed share and the slack in ps:

================================ ==== ====== ======= ===== ===== ===================================
ports                            side budget allowed share slack worst pin
================================ ==== ====== ======= ===== ===== ===================================
slice ``sus_*``                  in   465    228     282.9 -54.9 ``u_slice2/sus_valid``
slice ``sus_credit``             out  533    160     148.5 11.5  ``u_slice2/sus_credit``
slice ``rsm_credit``             in   420    273     239.7 33.3  ``u_slice0/rsm_credit[1]``
slice ``rsm_*``                  out  553    140     157.7 -17.7 ``u_slice0/rsm_data[424]``
slice ``rec_credit``             in   570    123     157.1 -34.1 ``u_slice1/rec_credit``
slice ``rec_*``                  out  583    110     189.1 -79.1 ``u_slice2/rec_valid``
slice ``cmt_*``                  in   523    170     216.1 -46.1 ``u_slice2/cmt_data[20]``
slice ``cmt_credit``             out  543    150     145.0 5.0   ``u_slice1/cmt_credit``
slice ``cfg_inject_*``           in   570    123     177.5 -54.5 ``u_slice3/cfg_inject_double``
slice ``cfg_*_count``            out  533    160     188.0 -28.0 ``u_slice3/cfg_corrected_count[3]``
slice ``rst_n``                  in   612    81      98.3  -17.3 ``u_slice2/rst_n``
endpoint ``rec<s>_slice_*``      in   537    156     211.1 -55.1 ``rec0_slice_data[313]``
endpoint ``rec<s>_slice_credit`` out  550    143     153.5 -10.5 ``rec1_slice_credit``
endpoint ``cmt<s>_slice_credit`` in   530    163     164.3 -1.3  ``cmt3_slice_credit``
endpoint ``cmt<s>_slice_*``      out  553    140     181.8 -41.8 ``cmt2_slice_data[32]``
endpoint ``cfg_*_count``         in   530    163     181.7 -18.7 ``cfg_drop_count[27]``
endpoint ``cfg_*``               out  583    110     147.0 -37.0 ``cfg_inject_valid[2]``
endpoint ``rst_n``               in   658    35      56.7  -21.7 ``rst_n``
endpoint ``rec<p>``, ``cmt<p>``  in   430    263     252.4 10.6  ``cmt2_valid``
endpoint ``rec<p>``, ``cmt<p>``  out  430    263     223.2 39.8  ``cmt0_ready``
================================ ==== ====== ======= ===== ===== ===================================

Hold at SS and FF, with the worst pin at FF (the log also names the worst pin at SS):

================================ ==== ===== ======== ======== ======== ======== =======================================
ports                            side limit share SS slack SS share FF slack FF worst pin at FF
================================ ==== ===== ======== ======== ======== ======== =======================================
slice ``sus_*``                  in   -15   -45.0    30.0     -15.7    0.7      ``u_slice3/sus_data[40]``
slice ``sus_credit``             out  23    43.0     20.0     13.3     -9.7     ``u_slice1/sus_credit``
slice ``rsm_credit``             in   -15   -86.4    71.4     -64.8    49.8     ``u_slice3/rsm_credit[0]``
slice ``rsm_*``                  out  23    10.4     -12.6    2.5      -20.5    ``u_slice2/rsm_data[170]``
slice ``rec_credit``             in   -15   -56.9    41.9     -10.4    -4.6     ``u_slice2/rec_credit``
slice ``rec_*``                  out  23    24.0     1.0      16.0     -7.0     ``u_slice0/rec_data[261]``
slice ``cmt_*``                  in   -15   -46.6    31.6     -7.1     -7.9     ``u_slice0/cmt_data[1]``
slice ``cmt_credit``             out  23    48.3     25.3     31.4     8.4      ``u_slice2/cmt_credit``
slice ``cfg_inject_*``           in   -15   -53.0    38.0     -15.0    0.0      ``u_slice1/cfg_inject_valid``
slice ``cfg_*_count``            out  23    44.6     21.6     21.9     -1.1     ``u_slice0/cfg_drop_count[1]``
slice ``rst_n``                  in   30    -8.1     38.1     8.2      21.8     ``u_slice1/rst_n``
endpoint ``rec<s>_slice_*``      in   -15   -44.0    29.0     -13.8    -1.2     ``rec1_slice_data[378]``
endpoint ``rec<s>_slice_credit`` out  23    33.0     10.0     15.4     -7.6     ``rec0_slice_credit``
endpoint ``cmt<s>_slice_credit`` in   -15   -61.9    46.9     -21.4    6.4      ``cmt1_slice_credit``
endpoint ``cmt<s>_slice_*``      out  23    49.3     26.3     23.2     0.2      ``cmt0_slice_data[38]``
endpoint ``cfg_*_count``         in   -15   -58.5    43.5     -15.5    0.5      ``cfg_corrected_count[9]``
endpoint ``cfg_*``               out  23    50.2     27.2     28.6     5.6      ``cfg_inject_valid[0]``
endpoint ``rst_n``               in   30    16.4     13.6     19.4     10.6     ``rst_n``
endpoint ``rec<p>``, ``cmt<p>``  in   -15   -41.3    26.3     -5.7     -9.3     ``cmt2_data[50]``
endpoint ``rec<p>``, ``cmt<p>``  out  23    71.5     48.5     31.0     8.0      ``rec2_data[272]``
================================ ==== ===== ======== ======== ======== ======== =======================================

Fifteen of the twenty sides miss setup, by 1.3 to 79.1 ps, and nine miss hold at FF, by 1.1 to
20.5 ps. One misses hold at SS, the slices' resume outputs by 12.6 ps. In run r10 thirteen sides
missed setup and twelve missed hold at FF, and the slices' record outputs missed setup by 38.3 ps
rather than 79.1 ps.

Most of each miss is the clock. The budgets were set with ideal clocks, but flat a launch comes at
its register's late arrival and a capture at its early one, each 5% of the insertion away from the
midpoint that the mean is made of. At a mean insertion of about 557 ps at SS that is about 28 ps
on either side of a setup crossing, and at about 378 ps at FF some 19 ps on either side of a hold
crossing. The partitions' own sign-off sees only the partition's tree behind a reference register.
In run r11 it has the slice's outputs miss setup by 7.6 ps at SS (``rec_data[276]``) and meet hold
at FF by 8.3 ps (``rsm_data[169]``), where flat they miss by 79.1 and 20.5 ps.

The record paths miss flat as well, and by more than in run r10 (17.5 ps). The flat timing check
of run r11 finds 451 failing ends from slice 0 to the endpoint, worst -95.0 ps, and 15 from slice
2, worst -25.5 ps. On the worst, slice 0's ``rec_data[32]``, the top's four buffers and their wires take
443 ps from the slice's output inverter to the last of them, against the 397 ps that the budget
gives the top's wire. The endpoint's register is clocked at 502.1 ps (early) and the launching
register at 600.1 ps (late), of which 14.8 ps are given back as common path. The other flat setup
misses across the levels are 8 ends from the top into slice 3 (worst -14.0 ps) and one into the
endpoint (-8.9 ps). The hold misses at FF are still shares of crossings whose flat paths hold.
The flat timing check's 5,995 hold misses at FF lie inside the slices (5,352), among the top's own
registers (627) and at the top's ports (16), and none runs from one level's registers to
another's.

The budgets are not changed here. They are still the placement's, with nothing kept for the
clock's OCV, and the check fails on every side above that misses.

Some pins are not judged. The scan ports (``scan_en``, ``scan_in``, ``scan_out``) have no timed
path in mode func, because ``scan_en`` is held at 0 and each partition gates its chain outputs with
it, so the check names their group and judges nothing there. Mode shift is not run by this check.
The endpoint's reserved commit bits 63:54 (40 pins) have no load. At the top, 224 nets on the
endpoint's shader pins have no parasitics, so their shares count no wire at the top, and the flat
design's own parasitics item fails as it does in the flat timing check.

Where they stand
----------------

The budgets are set in each partition's constraints, ``constraints/phu_slice.func.sdc``,
``constraints/phu_slice.shift.sdc``, ``constraints/phu_endpoint.func.sdc`` and
``constraints/phu_endpoint.shift.sdc``, and the sign-off configuration of each partition holds
its constraints to them under ``[[timing.port]]``. The crossing check reads its budgets from those
entries.
