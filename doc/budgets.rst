Partition budgets
=================

Every port between the top, the slices and the endpoint is registered on both sides, so each
crossing is one register-to-register path in one 714 ps cycle. The budgets below share that cycle
between the level that launches and the level that captures. They count from the mean clock
arrival at each level's own registers, as the sign-off command measures them. An input budget is
the latest time after the clock edge at which an input may reach the partition's pin. An output
budget is the part of the cycle that the outside needs after the pin.

The budgets follow a placement of every level, in which each crossing was measured from both
sides.

Cost of a crossing
------------------

Of the 714 ps, 21 ps go to setup uncertainty, which leaves 693 ps. A crossing spends them on four
parts: the sender's path from its mean clock to its pin, the top's wire between the two pins, 30 ps
for the difference between the mean clock arrivals of two levels, which the clocking section of
the specification allows between boundary registers, and the receiver's path from its pin to its
register with the register's setup time. Then

* input budget = sender's share + top's wire + 30 ps, and
* output budget = 693 ps - sender's share = top's wire + 30 ps + receiver's share.

The floorplan sets the wires. The budgets were measured on a die of 371.1 x 608.0 um, with the
west top region at x = 0 to 30.7 um, the slices at x = 32.8 to 184.0 and 196.1 to 347.3 um in
rows at y = 0 to 297.0 and 311.0 to 608.0 um, and the endpoint at x = 357.7 to 371.1 um. The
outline has since moved by under 3 um (the specification, section Sizes), which was not measured
again. No repeater stands on a slice, so a wire from
the west region to slice 1 or 3, or from the endpoint to slice 0 or 2, crosses a whole slice of
151 um in one piece on M6 and M7. The endpoint's configuration, status and reset pins sit in the
middle of its west edge, level with the slices' configuration pins, which face the centre
channel, and with the top's reset register at the die centre.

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
path from the sending pin. Each row adds up to 693 ps with the 30 ps between the levels. Three
crossings do not fit yet. The suspend
wires reach the slices up to 546 ps after the clock, behind the fan-out of the steering's grant
registers to 466 multiplexers, where the slice's suspend queue inputs leave the top 435 ps. The
commits spend 389 ps in the top against 353 ps, and the resumes 583 ps against 553 ps, on to the
count of a resume queue. All three meet in the top's own timing, since their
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

The endpoint's shader ports reach the top's east ports through one port buffer. The top's budget
there is 357 ps, and the buffer, the wire and the 30 ps between the levels add 70 ps, so the
endpoint sees 430 ps both ways. The placement needs 231 ps from the endpoint's clock to its record
pins and 210 ps from its commit pins to its registers, within the 263 ps either way.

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

Where they stand
----------------

The budgets are set in each partition's constraints, ``constraints/phu_slice.func.sdc``,
``constraints/phu_slice.shift.sdc``, ``constraints/phu_endpoint.func.sdc`` and
``constraints/phu_endpoint.shift.sdc``, and the sign-off configuration of each partition holds
its constraints to them under ``[[timing.port]]``.
