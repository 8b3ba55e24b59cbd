Partition budgets
=================

Every port between the top, the slices and the endpoint is registered on both sides, so each
crossing is one register-to-register path in one 714 ps cycle. The budgets below share that cycle
between the level that launches and the level that captures. They count from the mean clock
arrival at each level's own registers, as the sign-off command measures them. An input budget is
the latest time after the clock edge at which an input may reach the partition's pin. An output
budget is the part of the cycle that the outside needs after the pin.

The budgets were set from a placement of every level with ideal clocks, in which each crossing
was measured from both sides. Run r10 measured them again on the routed and extracted levels,
timed flat with the clock trees as built (section Measured in run r10). The release run will
replace those figures.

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
= 0 to 297.0 and 311.0 to 608.0 um, and the endpoint at x = 357.7 to 371.1 um. Run r10 was built on
a die of 379.7 x 605.9 um, whose west region is 39.3 um wide for its north-south buses (run r08).
Its slices lie at x = 41.5 to 192.7 and 204.3 to 355.5 um in rows at y = 0 to 297.0 and 308.9 to
605.9 um, and its endpoint at x = 365.9 to 379.7 um. The channel between the slice rows is 2.1 um
narrower than when measured, and the others are within half a micron. The outline from the placed
area (commit fc34f56) makes each slice 3.0 um wider and 4.3 um taller, which has not been measured.
No repeater stands on a slice, so a wire from the west region to slice 1 or 3, or from the endpoint
to slice 0 or 2, crosses a whole slice of 151 um in one piece on M6 and M7. The top's repeaters
stand outside the partitions. The endpoint's configuration, status and reset pins sit in the middle
of its west edge, level with the slices' configuration pins, which face the centre channel, and
with the top's reset register at the die centre.

A partition's share is measured in its own placement with the load of its constraints, 5 fF. The
top's wire is measured in the placed top, timed with the partitions' views, from that share to the
receiving pin, so it includes the slower edge of a sender's output that drives the long wire. All
figures are at the slow corner with ideal clocks.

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
As built, the endpoint's record and commit pins lie on the die's east edge and are wired straight
to the top's ports, since a buffer there left the router thousands of violations at the edge (run
r08). The 70 ps are then spare, less any difference between the top's and the endpoint's mean
clock arrivals.

The top has no budgets of its own at its partition pins, since it is timed with the partitions'
Liberty views. Its share of each crossing is what the table leaves to the outside.

``scan_en`` is held at 0 by case analysis in mode func at every level, so its budget there only
matters to the scan inputs and outputs, which are not read in that mode.

Hold
----

The 30 ps between two levels' mean clock arrivals is split equally. Each partition holds its
outputs until 15 ps after its own mean clock edge (output delay -min -15 ps), and each partition
accepts an input that changes 15 ps before its own mean edge (input delay -min -15 ps). With the
sender's 8 ps of hold uncertainty on top, the earliest change reaches the receiver 7 ps before its
mean edge, which leaves 8 ps to spare. The short crossings (the top to slices 0 and 2, slices 1 and
3 to the endpoint) get their hold buffers from these budgets.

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
wiring and skew to the top's 40%, and the same -15 ps for hold.

================ ============ ============= ============
level            input ps     output ps     hold ps
================ ============ ============= ============
eyre_phu         2000         2000          0
phu_slice        2250         2250          -15
phu_endpoint     2250         2250          -15
================ ============ ============= ============

Measured in run r10
-------------------

``make crossing-budgets`` times the unit flat, loaded as for the flat timing check from the sign-off
outputs of run r10 (the partitions of commit 7639fea, the top of commit 09e97ed): the extracted
parasitics of every level, clocks propagated through the trees as built, 5% OCV and 10% on the
SRAMs. For every pin of every partition copy it takes the net that crosses there and measures the
partition's side of the crossing against the budget of the pin's group, setup at SS in mode func
and hold at SS and FF. The tables below are taken from its log.

Each side counts from its own partition's mean clock arrival, taken as the sign-off command takes
it: the rising-edge registers without SRAMs and clock gates, halfway between their early and late
arrival. Flat, this mean includes the top's part of the tree.

======== ============= ==============
corner   slices (ps)   endpoint (ps)
======== ============= ==============
SS       588.3 - 590.0 560.3
FF       403.4 - 404.8 375.5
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
with the part inside the partition computed from the partition's own parasitics. This matters on
the slices' suspend inputs, whose nets run up to 4.7 kOhm and 34 fF inside the slice. On slice 1's
``sus_data[292]``, for example, about 96% of the 72 ps from the top's buffer to the slice's input
cell lies inside the slice. A group is judged on its worst pin over every copy, and the worst path
at that pin is checked to start (output) or end (input) inside the partition, so that a path
through the partition is never taken for a share. None of the worst paths ran through one.

Setup at SS, with the allowed share and the slack in ps:

================================ ==== ====== ======= ===== ===== ===================================
ports                            side budget allowed share slack worst pin
================================ ==== ====== ======= ===== ===== ===================================
slice ``sus_*``                  in   465    228     262.0 -34.0 ``u_slice2/sus_data[286]``
slice ``sus_credit``             out  533    160     186.0 -26.0 ``u_slice2/sus_credit``
slice ``rsm_credit``             in   420    273     189.3 83.7  ``u_slice2/rsm_credit[0]``
slice ``rsm_*``                  out  553    140     180.8 -40.8 ``u_slice2/rsm_data[423]``
slice ``rec_credit``             in   570    123     107.7 15.3  ``u_slice1/rec_credit``
slice ``rec_*``                  out  583    110     148.3 -38.3 ``u_slice2/rec_valid``
slice ``cmt_*``                  in   523    170     220.1 -50.1 ``u_slice0/cmt_valid``
slice ``cmt_credit``             out  543    150     137.1 12.9  ``u_slice3/cmt_credit``
slice ``cfg_inject_*``           in   570    123     127.4 -4.4  ``u_slice2/cfg_inject_double``
slice ``cfg_*_count``            out  533    160     186.9 -26.9 ``u_slice2/cfg_corrected_count[0]``
slice ``rst_n``                  in   612    81      67.0  14.0  ``u_slice2/rst_n``
endpoint ``rec<s>_slice_*``      in   537    156     193.1 -37.1 ``rec1_slice_data[59]``
endpoint ``rec<s>_slice_credit`` out  550    143     149.2 -6.2  ``rec2_slice_credit``
endpoint ``cmt<s>_slice_credit`` in   530    163     154.7 8.3   ``cmt3_slice_credit``
endpoint ``cmt<s>_slice_*``      out  553    140     202.1 -62.1 ``cmt0_slice_data[46]``
endpoint ``cfg_*_count``         in   530    163     169.2 -6.2  ``cfg_drop_count[0]``
endpoint ``cfg_*``               out  583    110     152.5 -42.5 ``cfg_inject_second[0]``
endpoint ``rst_n``               in   658    35      49.2  -14.2 ``rst_n``
endpoint ``rec<p>``, ``cmt<p>``  in   430    263     249.7 13.3  ``cmt1_valid``
endpoint ``rec<p>``, ``cmt<p>``  out  430    263     241.7 21.3  ``cmt1_ready``
================================ ==== ====== ======= ===== ===== ===================================

Hold at SS and FF, with the worst pin at FF (the check's log names those at SS):

================================ ==== ===== ======== ======== ======== ======== =======================================
ports                            side limit share SS slack SS share FF slack FF worst pin at FF
================================ ==== ===== ======== ======== ======== ======== =======================================
slice ``sus_*``                  in   -15   -36.6    21.6     -23.2    8.2      ``u_slice2/sus_data[6]``
slice ``sus_credit``             out  23    45.5     22.5     11.1     -11.9    ``u_slice3/sus_credit``
slice ``rsm_credit``             in   -15   -57.0    42.0     -24.0    9.0      ``u_slice3/rsm_credit[0]``
slice ``rsm_*``                  out  23    7.3      -15.7    -8.2     -31.2    ``u_slice3/rsm_data[131]``
slice ``rec_credit``             in   -15   -17.4    2.4      -9.5     -5.5     ``u_slice0/rec_credit``
slice ``rec_*``                  out  23    17.7     -5.3     0.7      -22.3    ``u_slice2/rec_data[252]``
slice ``cmt_*``                  in   -15   -32.9    17.9     -22.3    7.3      ``u_slice3/cmt_data[46]``
slice ``cmt_credit``             out  23    33.8     10.8     5.7      -17.3    ``u_slice0/cmt_credit``
slice ``cfg_inject_*``           in   -15   -3.7     -11.3    -0.1     -14.9    ``u_slice1/cfg_inject_valid``
slice ``cfg_*_count``            out  23    47.2     24.2     12.9     -10.1    ``u_slice0/cfg_uncorrectable_count[7]``
slice ``rst_n``                  in   30    14.5     15.5     7.0      23.0     ``u_slice0/rst_n``
endpoint ``rec<s>_slice_*``      in   -15   -23.3    8.3      -6.8     -8.2     ``rec2_slice_valid``
endpoint ``rec<s>_slice_credit`` out  23    50.2     27.2     12.9     -10.1    ``rec1_slice_credit``
endpoint ``cmt<s>_slice_credit`` in   -15   -55.7    40.7     -24.9    9.9      ``cmt0_slice_credit``
endpoint ``cmt<s>_slice_*``      out  23    49.9     26.9     12.1     -10.9    ``cmt0_slice_data[40]``
endpoint ``cfg_*_count``         in   -15   -46.1    31.1     -20.1    5.1      ``cfg_uncorrectable_count[11]``
endpoint ``cfg_*``               out  23    50.3     27.3     18.6     -4.4     ``cfg_inject_second[6]``
endpoint ``rst_n``               in   30    32.7     -2.7     17.3     12.7     ``rst_n``
endpoint ``rec<p>``, ``cmt<p>``  in   -15   -29.6    14.6     -11.0    -4.0     ``cmt1_data[49]``
endpoint ``rec<p>``, ``cmt<p>``  out  23    77.2     54.2     28.0     5.0      ``rec0_valid``
================================ ==== ===== ======== ======== ======== ======== =======================================

Thirteen of the twenty sides miss setup, by 4.4 to 62.1 ps, and twelve miss hold at FF, by 4.0 to
31.2 ps. Four miss hold at SS, by 2.7 to 15.7 ps.

Most of each miss is the clock. The budgets were set with ideal clocks, but flat a launch comes at
its register's late arrival and a capture at its early one, each 5% of the insertion away from the
midpoint that the mean is made of. At a mean insertion of about 590 ps at SS that is about 30 ps
on either side of a setup crossing, and at about 400 ps at FF some 20 ps on either side of a hold
crossing. The partitions' own sign-off (run r09) sees only the partition's tree behind a reference
register and meets the output budgets: the slice's outputs by 8.0 ps at SS at ``rec_valid`` and
by 2.6 ps in hold at FF at ``rsm_data[135]``, where flat they miss by 38.3 and 31.2 ps.

A side that misses its budget does not make a path that misses. The records miss by 38.3 ps at the
slices' pins and by 37.1 ps at the endpoint's, but the flat record paths miss setup by at most
17.5 ps (flat timing, run r10), because the top's part is shorter than its 397 ps. Slice 0's
``rec_valid``, for example, takes about 290 ps from the slice's pin to the endpoint's, through
three of the top's buffers. In the same way the hold misses at FF are shares of crossings whose
flat paths hold: the flat timing check's hold misses lie inside the levels and at the top's ports,
and none runs from one level's registers to another's.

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
