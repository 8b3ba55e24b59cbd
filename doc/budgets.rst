Partition budgets
=================

Every port between the top, the slices and the endpoint is registered on both sides, so each
crossing is one register-to-register path in one 714 ps cycle. The budgets below share that cycle
between the level that launches and the level that captures. They count from the mean clock
arrival at each level's own registers, as the sign-off command measures them. An input budget is
the latest time after the clock edge at which an input may reach the partition's pin. An output
budget is the part of the cycle that the outside needs after the pin.

The figures are estimates from the floorplan in the specification and a wire rule. The first
placement of each level and the flat timing across the levels check them.

Cost of a crossing
------------------

Of the 714 ps, 21 ps go to setup uncertainty, which leaves 693 ps. A crossing then costs the wire
between the two pins and 30 ps for the difference between the mean clock arrivals of two levels,
which the clocking section of the specification allows between boundary registers. The top routes
these wires on M6 and M7 with a repeater about every 100 um. At 11.9 ohm and 0.18 fF per um on M6
and about 25 ps for each repeater at SS, we take 45 ps for each 100 um.

The longest route of each crossing follows from the floorplan: the west top region at x = 0 to
25 um, the slices at x = 27 to 185 and 197 to 355 um, the endpoint at x = 365 to 381 um, and
slice pins spread along 303 um edges.

============================ ================================= ========= ======= =======
crossing                     longest route                     length um wire ps cost ps
============================ ================================= ========= ======= =======
suspend, top to slice        west region to slice 1            335       150     180
resume, slice to top         slice 1 to west region            335       150     180
records, slice to endpoint   slice 0 east edge to endpoint     330       150     180
commits, endpoint to slice   endpoint to slice 0 east edge     330       150     180
configuration and status     endpoint to slice 0 centre edge   280       125     155
reset and scan               die centre to endpoint            175       80      110
shader ports                 top port buffer to endpoint       10        40      70
============================ ================================= ========= ======= =======

The credit pulses of each link run beside its data the other way and cost the same.

We budget every partition crossing at the worst cost, 180 ps, because one hardened slice serves
all four places and the endpoint's slice ports all look alike.

Sender and receiver
-------------------

The sender's share runs from its mean clock to its pin. For a partition's port register it is
200 ps: about 60 ps from clock to output at SS, up to 36 ps for the port register's distance from
the level's mean clock (5% of the period), and the output buffer and the few microns to the pin.
The top's suspend steering launches from its suspend port register and passes the home or partner
choice and a 2:1 mux over 466 bits, which takes about 130 ps more, so its share is 250 ps.

The receiver keeps the rest of the 693 ps for its pin to register path and setup. Then

* input budget = sender's share + cost of the crossing, and
* output budget = 693 ps - sender's share.

Mode func
---------

.. list-table:: Budgets of phu_slice
   :header-rows: 1

   * - ports
     - direction
     - partner
     - budget (ps)
     - left inside (ps)
   * - ``sus_valid``, ``sus_data``, ``sus_port``
     - in
     - top steering
     - 430
     - 263
   * - ``rsm_credit``, ``rec_credit``, ``cmt_valid``, ``cmt_data``, ``cfg_inject_*``, ``rst_n``,
       ``scan_en``, ``scan_in``
     - in
     - top, endpoint
     - 380
     - 313
   * - every output
     - out
     - top, endpoint
     - 493
     - 200

.. list-table:: Budgets of phu_endpoint
   :header-rows: 1

   * - ports
     - direction
     - partner
     - budget (ps)
     - left inside (ps)
   * - ``rec<s>_slice_valid``, ``rec<s>_slice_data``, ``cmt<s>_slice_credit``, ``cfg_*_count``,
       ``rst_n``, ``scan_en``, ``scan_in``
     - in
     - slices, top
     - 380
     - 313
   * - ``rec<p>_credit``, ``cmt<p>_valid``, ``cmt<p>_data``
     - in
     - shader
     - 430
     - 263
   * - ``rec<p>_valid``, ``rec<p>_data``, ``cmt<p>_ready``
     - out
     - shader
     - 430
     - 263
   * - ``cmt<s>_slice_valid``, ``cmt<s>_slice_data``, ``rec<s>_slice_credit``, ``cfg_*``,
       ``scan_out``
     - out
     - slices, top
     - 493
     - 200

The endpoint's shader ports reach the top's east ports through one port buffer. The top's budget
there is 357 ps, and the buffer, the wire and the 30 ps between the levels add 70 ps, so the
endpoint sees 430 ps both ways.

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
