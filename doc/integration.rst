Integration notes
=================

eyre-phu sits in every shader core between the traversal unit, which abuts its west edge, and the
shader, which lies across the core to the east. It is one hard block built from three levels: four
copies of the slice partition (``phu_slice``), one endpoint partition (``phu_endpoint``) and the
top (``eyre_phu``), which holds the port registers, the suspend steering and the resume queues.
The chip sees only the top's outline, pins and views.

The figures below come from run r10, the last complete build: the top at commit 09e97ed on the
partitions of commit 7639fea (run r09). The design is not signed off, and the open items at the
end say what is still missing. The release run will replace these figures.

Outline and pins
----------------

In run r10 the die is 379.728 x 605.880 um. The outline from the placed area (commit fc34f56)
grows it to 386.208 x 614.520 um for the next build, which has not been run to the end, so the
positions below will move. Signal pins are 24 x 84 nm shapes at the die's edge, read here from the routed DEF of the
top. Port p of the traversal unit and of the shader is numbered from the north (port 0) to the
south.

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
ports                                position in run r10 (um)
==================================== ==================================
``sus0_*``, ``rsm0_*``               west, y = 455.5 to 604.8
``sus1_*``, ``rsm1_*``               west, y = 304.0 to 453.3
``sus2_*``, ``rsm2_*``               west, y = 152.6 to 301.9
``sus3_*``, ``rsm3_*``               west, y = 1.1 to 150.4
``rec0_*``                           east, y = 467.6 to 604.7
``rec1_*``                           east, y = 328.1 to 465.2
``cmt0_*`` to ``cmt3_*``             east, y = 280.0 to 325.8
``rec2_*``                           east, y = 140.7 to 277.7
``rec3_*``                           east, y = 6.2 to 138.3
``scan_in``                          south, x = 193.2 to 198.2
``clk``, ``rst_n``, ``scan_en``      south, x = 198.5, 198.9 and 199.0
``scan_out``                         south, x = 199.1 to 203.8
==================================== ==================================

Each west port keeps the traversal unit's lane order, so a bus of the neighbour can run straight
in. The record and commit pins on the east edge are the endpoint's own pins, which lie on the
die's edge and are wired straight to the top's ports with no buffer between. The block routes its
signals on M1 to M7 and its grid on M8 and M9, so it leaves no layer free for chip wires over it.

Clock
-----

``clk`` enters at mid-south on M5 and is the only clock. It runs at 714 ps in mode func and at
5 ns in mode shift. The constraints drive it like ``BUFx4_ASAP7_75t_L``, about 13 ps of slew at
SS, and assume no latency outside the pin. Their 21 ps of setup and 8 ps of hold uncertainty must
cover the chip clock's jitter at the pin.

Inside, an H-tree on M6 and M7 feeds one tap in each partition and one in the top's west region,
and each level builds its own tree from its tap. These are the arrivals after the ``clk`` pin,
measured flat on the extracted levels of run r10:

========================================= ================ ================ ==============
figure                                    SS               FF               target
========================================= ================ ================ ==============
taps, six of them                         189.7 to 209.8   135.4 to 155.7   within 15
mean register arrival, top's registers    559.9            382.9
mean register arrival, every level        583.1            399.1
latest arrival at a flop or SRAM          813.9            570.0            at most 650
skew at the flops over every level        234.3            188.3            at most 120
========================================= ================ ================ ==============

The top's port timing counts from the mean arrival at its own registers, so the neighbours should
expect the unit's ports to switch and sample about 560 ps (SS) after the edge at the ``clk`` pin.
The chip's clock must reach this pin that much earlier than the neighbours' own registers, or their
budgets must take the difference. The two mean rows take each register halfway between its early
and late arrival, as the sign-off command does.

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
top            2%     21.5% (151 mV)   19.1% (134 mV)   r10
slice          1%     0.60% (4.2 mV)   0.59% (4.1 mV)   r09
endpoint       1%     0.17% (1.2 mV)   0.19% (1.4 mV)   r09
============== ====== ================ ================ =====

The figures are the sign-off command's static analysis at its 0.70 V supply. The top's worst drop
lies in the endpoint's middle, at the far end of the strip's narrow grid, and is far outside its
share (see the open items). The top's sign-off gives the unit 468.2 mW, of which 417.9 mW is the
SRAMs' by their Liberty views. Since those views are typical-only, the figure is an estimate. The
specification's grid sizing counted 3 mW for each 64x256 SRAM and 2 mW for each 256x64 one.

Reset
-----

``rst_n`` is synchronous and active low, and must be held low for at least 4 rising edges of
``clk``. The top registers it once and each partition once more. The ports close from the fourth
edge at which ``rst_n`` is sampled low, and they accept transfers again from the third edge after
the first edge at which it is sampled high. Until then every ``ready`` and ``valid`` output is 0
and ``rec<p>_credit`` pulses are ignored. A lane held in the unit when the reset begins is lost.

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
the fifth edge after the packet is accepted.

For example, a depth of 8 for record port 0 is written with ``cmt0_data`` = 0x0004_0000_0000_2004:
``config`` at bit 50, the data 8 in bits 41:10, and address 0x004. The register map and the rules
for packets that meet lane commits are in the interface document, section Configuration.

Scan
----

Every flop is a mux-scan flop, stitched into 50 chains that stay inside one level. Chains 10s to
10s + 9 run through slice s, 40 to 43 through the endpoint and 44 to 49 through the top.

============ ======== ============================ ==========
level        chains   flops a chain (run r10)      flops
============ ======== ============================ ==========
each slice   10       3,058 to 3,059               30,589
endpoint     4        2,980 to 2,981               11,923
top          6        3,441 to 3,442               20,649
============ ======== ============================ ==========

Shift runs at 200 MHz (5 ns) with ``scan_en`` at 1. ``scan_en`` is timed as data in mode shift,
with the same 2000 ps input delay as the other ports, but in run r10 the paths from it miss that by
up to 1,178.9 ps flat. Until this is closed, ``scan_en`` should settle for one whole shift cycle
before the first edge that must see it, which covers the miss with 3.8 ns to spare. That has not
been timed as a multicycle path. One
load of the longest chain takes 3,442 edges, 17.2 us. Each flop passes the chain on from its
inverting output, so a bit leaves a chain of L flops inverted L times. While ``scan_en`` is 0 the
unit gates ``scan_in`` off and holds every ``scan_out`` at 0. The shift simulation of every chain
passes on each level's netlist (run r10's build).

Open items
----------

The sign-off's own pending list holds each miss with its figure. Those that matter to the chip:

========================================== ================================ ========== ======
item                                       figure                           target     run
========================================== ================================ ========== ======
setup, flat across the levels, SS          -157.4 ps, inside the slices     0          r10
hold, flat, SS and FF                      -56.4 and -70.0 ps               0          r10
setup, flat, mode shift                    -1,178.9 ps on ``scan_en``       0          r10
top's own sign-off, setup and hold         -19.2 and -19.5 ps               0          r10
partition budgets, flat                    13 of 20 sides miss setup, 12    0          r10
                                           miss hold at FF
tap arrivals, skew, insertion              20.1, 234.3 and 813.9 ps at SS   15, 120,   r10
                                                                            650
IR drop in the top's grid                  21.5% on VDD                     2%         r10
scan outputs in the top's timing views     44 unconstrained                 none       r09
ports without a buffer of the top          1,813 (east ports and ``rst_n``) none       r10
========================================== ================================ ========== ======

The partitions' timing views are written in mode func, where ``scan_en`` is 0, so they give the
chain outputs no arc, and views for mode shift are not written yet.
