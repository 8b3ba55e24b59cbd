Integration notes
=================

eyre-phu sits in every shader core between the traversal unit, which abuts its west edge, and the
shader, which lies across the core to the east. It is one hard block built from three levels: four
copies of the slice partition (``phu_slice``), one endpoint partition (``phu_endpoint``) and the
top (``eyre_phu``), which holds the port registers, the suspend steering and the resume queues.
The chip sees only the top's outline, pins and views.

The figures below come from run r11, the last complete build: every level built at commit 832f8b5,
signed off whole and timed flat across the levels on the sign-off extractions. The design is not
signed off, and the open items at the end say what is still missing. The release run will replace
these figures.

Outline and pins
----------------

In run r11 the die is 386.208 x 614.520 um (237,333 um2). Signal pins are 24 x 84 nm shapes at the
die's edge, read here from the routed DEF of the top. Port p of the traversal unit and of the
shader is numbered from the north (port 0) to the south.

=========== ====== ==================================================== ====== ==================
edge        layer  ports, north to south or west to east                pins   pitch, least (um)
=========== ====== ==================================================== ====== ==================
west        M4     for each p from 0 to 3, ``sus<p>_*`` above            3,732  0.144
                   ``rsm<p>_*``
east        M4     ``rec0_*``, ``rec1_*``, ``cmt0_*`` to ``cmt3_*``,     1,808  0.144
                   ``rec2_*``, ``rec3_*``
south       M5     ``scan_in``, ``clk``, ``rst_n``, ``scan_en``,         103    0.096
                   ``scan_out``
=========== ====== ==================================================== ====== ==================

==================================== ==================================
ports                                position in run r11 (um)
==================================== ==================================
``sus0_*``, ``rsm0_*``               west, y = 462.0 to 613.5
``sus1_*``, ``rsm1_*``               west, y = 308.4 to 459.8
``sus2_*``, ``rsm2_*``               west, y = 154.7 to 306.2
``sus3_*``, ``rsm3_*``               west, y = 1.1 to 152.6
``rec0_*``                           east, y = 474.1 to 613.4
``rec1_*``                           east, y = 332.5 to 471.7
``cmt0_*`` to ``cmt3_*``             east, y = 284.4 to 330.2
``rec2_*``                           east, y = 142.8 to 282.1
``rec3_*``                           east, y = 6.2 to 140.5
``scan_in``                          south, x = 196.2 to 201.2
``clk``, ``rst_n``, ``scan_en``      south, x = 201.5, 201.9 and 202.0
``scan_out``                         south, x = 202.1 to 206.8
==================================== ==================================

Each west port keeps the traversal unit's lane order, so a bus of the neighbour can run straight
in. Since run r14 the endpoint stands 6.048 um inside the die's east edge, and each record and
commit port on that edge is an M4 pin at the height of the endpoint's pin of the same net, driven
by or driving a buffer within about 1 um inside the edge; until run r11 the endpoint's own pins lay
on the edge, wired straight to the top's ports. Since run r34 the die is 399.168 x 614.520 um
(245,298 um2), the endpoint 22.032 um wide, and the east ports lie 7.776 um further east than in
run r14's die of 391.392 um. The block routes its
signals on M1 to M7 and its grid on M8 and M9, so it leaves no layer free for chip wires over it.

Clock
-----

``clk`` enters at mid-south on M5 and is the only clock. It runs at 714 ps in mode func and at
5 ns in mode shift. The constraints drive it like ``BUFx4_ASAP7_75t_L``, about 13 ps of slew at
SS, and assume no latency outside the pin. Their 21 ps of setup and 8 ps of hold uncertainty must
cover the chip clock's jitter at the pin.

Inside, an H-tree on M6 and M7 feeds one tap in each partition and one in the top's west region,
and each level builds its own tree from its tap. These are the arrivals after the ``clk`` pin,
measured flat on the extracted levels of run r11:

========================================= ================ ================ ==============
figure                                    SS               FF               target
========================================= ================ ================ ==============
taps, six of them                         188.0 to 212.1   134.0 to 158.1   within 15
mean register arrival, top's registers    541.1            366.9
mean register arrival, every level        554.0            376.0
latest arrival at a flop or SRAM          641.3            432.5            at most 650
skew at the flops over every level        81.1             57.6             at most 120
========================================= ================ ================ ==============

The taps, the latest arrival and the skew are the flat clock check's figures. The two mean rows
were read from the same flat design with a query of their own, which takes each register halfway
between its early and late arrival, as the sign-off command does. Skew and insertion meet their
targets at both corners, but the taps lie 24.1 ps apart. The slices' pins come 21 to 24 ps after
the endpoint's pin and the west region's tap, because the short branches are padded on the clock
stage's estimate rather than on extracted wires.

The top's port timing counts from the mean arrival at its own registers, so the neighbours should
expect the unit's ports to switch and sample about 541 ps (SS) after the edge at the ``clk`` pin.
The chip's clock must reach this pin that much earlier than the neighbours' own registers, or their
budgets must take the difference.

Port timing
-----------

The budgets at the top's pins count from the mean clock arrival of the top's registers, and every
top port is registered next to its pin.

================================ ============ ================= ================= ==========
ports                            mode         input delay       output delay      load
                                              max / min (ps)    max / min (ps)
================================ ============ ================= ================= ==========
west, ``sus<p>_*``, ``rsm<p>_*`` func         286 / 0           286 / 0           2 fF
east, ``rec<p>_*``, ``cmt<p>_*`` func         357 / 0           357 / 0           5 fF
south, ``rst_n``, scan ports     func         357 / 0           357 / 0           2 fF
every port                       shift        2000 / 0          2000 / 0          as in func
================================ ============ ================= ================= ==========

Every input is driven like ``BUFx4_ASAP7_75t_L``. In mode func ``scan_en`` is held at 0, so the
scan ports are not timed there. The west figures are the traversal unit's share of the cycle with
the blocks abutted, and the east figures the shader's across the core. The budgets between the
levels inside are in the partition budget document.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains or switches. Their pins
are the top grid's M9 straps, 1.6 um wide and running the full height of the die, with a ``VDD``
and a ``VSS`` strap 1.0 um apart in every 16 um (24 straps a net). M8 carries the horizontal straps
of the same grid at the same width and pitch. Below them the top has M5 straps and M1 and M2 rails
under its own cells, and stacked vias join M8 to each partition's M5 straps, which are the
partitions' supply pins.

The 3% of static IR drop allowed on each rail is shared between the levels, since the drops add:
2% for the top's grid from the M9 pins down to the partitions' M5 straps, and 1% inside each
partition.

============== ====== ================ ================ =====
level          share  drop on VDD      drop on VSS      run
============== ====== ================ ================ =====
top            2%     8.80% (61.6 mV)  9.40% (65.8 mV)  r40
slice          1%     0.74% (5.2 mV)   0.77% (5.4 mV)   r35
endpoint       1%     0.30% (2.1 mV)   0.35% (2.5 mV)   r35
============== ====== ================ ================ =====

The figures are the sign-off command's static analysis at its 0.70 V supply: the partitions' in
their whole runs of run r35 (their layouts of run r34), the top's in its whole run on run r40,
which counts each partition at the power of its own whole run. The partitions meet their shares, the
slice with little to spare at its SRAM clock buffers. Sign-off draws each partition's current at
its centre row on its M5 straps, so the top's drop lies mostly in those straps between the row and
the top's nearest M8 strap of the rail. An M8 strap of each rail runs over the north slices'
centre rows (VSS on the row, VDD 2.6 um below it), joined to the slices' M5 straps by the grid's
via stacks; the south slices' rows lie on a VDD strap and 2.66 um from a VSS strap, and the
endpoint's four M5 straps a rail are 0.312 um wide. The top is still outside its share (see the
open items).

The levels' own runs give 110.6 mW for each slice, of which 61.7 mW is in its SRAMs, 33.0 mW for
the endpoint and 61.1 mW for the top's own cells, about 537 mW for the unit on the workload test
at TT. Since the SRAMs' views are typical-only, these figures are estimates. The specification's
grid sizing counted 3 mW for each 64x256 SRAM and 2 mW for each 256x64 one.

Reset
-----

``rst_n`` is synchronous and active low, and must be held low for at least 4 rising edges of
``clk``. The top registers it once and each partition once more. Counting from the first edge at
which ``rst_n`` is sampled low, the suspend and commit ports close from the third edge and the
record and resume ports' ``valid`` outputs are 0 from the fourth. The ports accept transfers again
from the third edge after the first edge at which ``rst_n`` is sampled high. A transfer accepted
at the reset's first or second edge is lost, as is every lane held in the unit when the reset
begins, and ``rec<p>_credit`` pulses from the first edge on are ignored until the credit load.

After a reset the shader loads each record port's credits before any record can leave. For
record port p it first empties its record buffer, sends the credit pulses and the commits for
every record that it had received, and then writes the buffer's depth to ``RECORD_CREDITS_p``.
Commits that arrive before that write, or that answer a record sent before the reset, are dropped
and counted in ``STALE_COMMITS``. ``SLICE_ENABLE`` comes out of reset with every slice enabled.

Configuration
-------------

The shader configures the unit in band, with a commit whose ``config`` bit (bit 50) is 1. Bits 9:0
give the register address and bits 41:10 the data, and with ``read`` (bit 53) the packet reads the
register instead. The reply comes back on the record port of the same number, as a record with
``status`` (bit 11) at 1 and the value in bits 43:12. A write takes effect in every partition from
the fifth edge after the packet is accepted. The commit port goes on taking commits while a read's
reply waits for a record credit, and the shader keeps at most one read outstanding on each commit
port.

For example, a depth of 8 for record port 0 is written with ``cmt0_data`` = 0x0004_0000_0000_2004:
``config`` at bit 50, the data 8 in bits 41:10, and address 0x004. The register map and the rules
for packets that meet lane commits are in the interface document, section Configuration.

Scan
----

Every flop is a mux-scan flop, stitched into 50 chains that stay inside one level. Chains 10s to
10s + 9 run through slice s, 40 to 44 through the endpoint and 45 to 49 through the top.

============ ======== ============================ ==========
level        chains   flops a chain (run r34)      flops
============ ======== ============================ ==========
each slice   10       3,058 to 3,059               30,589
endpoint     5        3,653 to 3,654               18,267
top          5        4,129 to 4,130               20,649
============ ======== ============================ ==========

Placement stitches each chain by location. Once the clock tree stands, the clock stage orders the
flops again within stretches of 96 flops so that neighbours in a chain share a leaf clock where
they can, and each chain keeps its first flop and the buffers before it. The chains keep their
length and their ends, but the order of flops inside them follows the tree and can change from
one build to the next, so test patterns must be made from the chain report of the same build.

Shift runs at 200 MHz (5 ns) with ``scan_en`` at 1. ``scan_en`` is timed as data in mode shift,
with the same 2000 ps input delay as the other ports, and flat timing in mode shift passes on run
r40 (setup +45.3 ps at SS, hold +21.9 ps at SS and +1.5 ps at FF): the top's routed ECO repairs
that mode's paths from ``scan_en`` and into the scan outputs, which the func-mode repair does not
see. One
load of the longest chain takes 4,130 edges, 20.7 us at 200 MHz. Each flop passes the chain on from its
inverting output, so a bit leaves a chain of L flops inverted L times. While ``scan_en`` is 0 the
unit gates ``scan_in`` off and holds every ``scan_out`` at 0. The shift simulation of every chain
passes on each level's netlist and chain report from the clock stage (CI on commit 08eb5d0).

Open items
----------

The sign-off's own pending list holds each miss with its figure. Those that matter to the chip:

========================================== ================================ ========== ======
item                                       figure                           target     run
========================================== ================================ ========== ======
IR drop in the top's grid                  8.8% on VDD, 9.4% on VSS, at the   2%         r40
                                           partitions' centre rows
partition budgets, flat                    68 of 444 items fail, each of    0          r40
                                           them on run r33 as well
global-route overflow                      740 / 52 / 2,174 tracks          0          r34
slice's routed setup in the flow's timer   -9.2 ps (its sign-off passes,    0          r25
                                           +9.3 ps)
H-tree corridors                           not kept clear of signals        clear      r34
surviving mutants                          five, none reachable by a legal  none       r34
                                           stimulus
========================================== ================================ ========== ======

Flat timing passes at every corner and mode on run r40 (func setup +1.6 ps at SS, hold +21.9 ps at
SS and +1.5 ps at FF), as do the clock targets (taps 9.0 and 10.1 ps apart at SS and FF, skew 64.3
and 54.2 ps, insertion 617.9 and 423.5 ps) and the clock-tree transition (85.7 ps). The top's
routed ECO also holds the top's part of some func crossings to the partitions' budgets, which the
views alone don't ask of it (pads ahead of the receivers, setup checks at the endpoint's commit
credit and record inputs, and BUFx4 drivers at the endpoint's shader inputs, whose share the
endpoint counts with a BUFx4 edge). The
partitions' timing views are written with ``scan_en`` free, so they carry the scan paths (clock to
``scan_out``, ``scan_en`` to ``scan_out``, and the checks on ``scan_en`` and ``scan_in``), and the
top holds the partitions' ``scan_out`` pins at 0 in mode func by case analysis.
