eyre-phu specification
======================

eyre-phu is the procedural-intersection handoff unit of a shader core, and every shader core has
one. When ray traversal reaches a procedural AABB candidate, the lane is suspended into eyre-phu.
The unit keeps the lane's 448-bit state and its 16-bit warp and lane tag in a slot and sends a
384-bit candidate record to the shader. The shader runs the intersection and answers with a commit
that carries the distance it found. The unit checks that distance against the lane's ray interval,
updates ``t_max`` and the hit kind when the distance is accepted, and resumes the lane to traversal.

The unit is built in ASAP7 for one clock of 1.4 GHz. The ports, the data formats, the configuration
registers and the outcome wherever requests meet are given in the interface document, and they are
not repeated here. Here we describe how the unit is built and derive its main sizes, rates and
budgets. Figures that synthesis and placement will settle are estimates, and they are
collected in the table of section Sizes.

Levels
------

The unit is split into three levels. The slice and the endpoint are hardened partitions, and the
top places them, holds its own logic and routes the buses between them.

============ ================ ========================== ===========================================
level        module           instances                  contents
============ ================ ========================== ===========================================
top          ``eyre_phu``     one                        port registers, lane steering, resume queues,
                                                         reset and scan distribution
slice        ``phu_slice``    ``u_slice0`` to            slots, interval check, slot banks, resume
                              ``u_slice3``               window, 8 ``fakeram7_64x256`` and
                                                         1 ``fakeram_256x64``
endpoint     ``phu_endpoint`` ``u_endpoint``             record packing, commit decoding,
                                                         configuration registers
============ ================ ========================== ===========================================

Slice s is placed in quadrant s, with slice 0 in the north-west, 1 in the north-east, 2 in the
south-west and 3 in the south-east. All four are the same hardened block, placed unmirrored (R0) in
the north and mirrored about the x axis (MX) in the south. The unit contains 36 macros in all, and
the top has none of its own.

Lane flow
---------

A handoff is one suspend, one record, one commit and one resume. A suspend accepted on port p is
steered by the top to its home slice p, or to the partner slice p xor 1 when the home slice has no
room (the rule is in the interface document, section Suspend). The slice picks a free slot, writes
the interval (``t_min``, ``t_max``) to its interval bank and writes the state and tag, protected by
ECC, to one of its four slot banks. The record goes to the endpoint, which packs it and sends it to
the shader on record port s.

The commit for a record may arrive on any commit port. The endpoint decodes its slot ID and passes
it to slice s. Each commit port keeps its lane commits in one queue, so a commit that its slice
cannot take yet would hold back that port's commits for the other slices. The commit decoder
therefore grants a port's head whenever its slice holds a commit credit or has room in its commit
buffer of 32 places, and the slice takes its commits from that buffer first. At the slice's
interval port the commit reads the interval back, and the distance is
compared with it while the slot bank is read. The state is corrected, the new ``t_max`` and hit kind
are merged in when the commit is accepted, and the lane enters the resume window. The window
resumes the oldest ready lane for each port, and the top returns it on the port where it arrived.

Rate
~~~~

The rate is set by the interval banks. Each slice has one single-ported interval bank, and every
handoff uses it twice, once for the suspend's write and once for the commit's read. Four banks give
four accesses a cycle, so the unit sustains two handoffs a cycle, and a 32-lane warp passes in 16
cycles. Each slice carries half a handoff a cycle. When a suspend and a commit both wait at an
interval port, they take turns, so neither can starve the other.

Every other resource is sized so that the interval banks remain the only limit. A slot bank is
accessed exactly one cycle after its interval bank, so two slot bank accesses never meet. The
interval port grants a suspend only while the slice holds a credit for its record queue in the
endpoint, and it grants a commit only after reserving a window entry. Nothing that has passed the
interval port can be stopped on its way to the endpoint or the window, and the pipeline behind the
port has no stall.

At two handoffs a cycle every interval bank is busy in every cycle, so a slice's commit must be
waiting whenever its turn comes, wherever the shader sent it. Commits on random ports and with
random latency reach a slice unevenly, and the commit buffers in the endpoint take up the surplus
without holding back the commit ports.

A backlog of commits does not drain at full load. While every suspend port is kept busy, the
interval port grants a waiting commit every other cycle, which is exactly the rate at which new
commits arrive. When the shader holds its answers back for a while and then sends them, the lanes
out rise by that backlog and stay there, and the answers wait in the commit buffers and at the
commit ports. A commit whose slice's buffer is full holds back its port's later commits for the
other slices, so a buffer that fills costs the other slices their commits' turns, and each turn
that a suspend takes instead adds a lane out. The buffers therefore have 32 places: with commits on
random ports, after two holds of 100 cycles or with answers 0 to 50 cycles late, a slice is never
left without a commit while commits for it wait at the ports.

A slice has 256 slots (four banks of 64). A slot is held from the suspend's interval grant until
the commit's slot bank read data is registered. At half a suspend a cycle, a slice runs out of
slots only when lanes stay more than 512 cycles (about 366 ns) between suspend and commit.

Suspend pipeline
~~~~~~~~~~~~~~~~

Cycles are counted as in the interface document, section Latency and rate. Without contention a
suspend takes eight cycles from the west edge to a record at the east edge.

===== ==================== ==================================================================
cycle level                work
===== ==================== ==================================================================
1     top                  suspend port register
2     top to slice         steering to a slice, wire into the suspend queue's landing register
3     slice                landing register into a suspend queue entry
4     slice                interval port grant, free slot pick, interval write, ECC encoding
5     slice                slot bank write, record fields into the record output register
6     slice to endpoint    wire through the top into the record queue's landing register
7     endpoint             landing register into a record queue entry
8     endpoint             record packing, shader credit check, record port register
===== ==================== ==================================================================

Commit pipeline
~~~~~~~~~~~~~~~

Without contention a commit takes thirteen cycles from the east edge to a resume at the west edge.

===== ==================== ==================================================================
cycle level                work
===== ==================== ==================================================================
1     endpoint             commit port register
2     endpoint             slot or configuration decode, arbitration for each slice
3     endpoint to slice    wire through the top into the commit queue's landing register
4     slice                landing register into a commit queue entry
5     slice                interval port grant with a window entry reserved, interval read
6     slice                FP32 compare of the distance with the interval, slot bank read
7     slice                read data register, slot freed
8     slice                SEC-DED syndrome of each codeword
9     slice                correction, ``t_max`` and hit kind merge, window fill
10    slice                oldest ready pick, its clear, one-hot grant register
11    slice                466-bit window data mux, resume output register
12    slice to top         wire into the top's resume queue
13    top                  resume port register
===== ==================== ==================================================================

Latency budgets
~~~~~~~~~~~~~~~

The limits are 9 cycles from suspend to record and 14 from commit to resume. The suspend path uses
8 of its 9 and keeps 1 spare. The commit path uses 13 of its 14 and keeps 1 spare.

Both paths begin and end in port registers, because the external delays leave too little of the
cycle for logic at the pins (section Timing), and each crossing between levels takes a cycle of its
own. The slot bank read data is registered before the ECC logic, since it arrives 218 ps into the
cycle. The window pick and its data mux take separate cycles. The pick, its clear, the grant fan-out and a 64-to-1 mux of 466 bits add up to about 635 ps, and with
uncertainty and OCV of 70 to 85 ps that exceeds 714 ps, more so at 80 entries. The pick and its clear
still complete in one cycle, as required.

The stages that cross between levels (suspend cycles 2 and 6, commit cycles 3 and 12) carry a full
cycle of wire each. Until run r12 the wide crossings ran from the sender's register straight into
every entry of the receiver's queue, and the partition budget document shows why they could not meet
their shares that way. Two of the suspend path's three spare cycles and one of the commit path's two
now go to landing registers: each pin of the slice's suspend and commit inputs and of the endpoint's
record inputs drives one flop beside it, and the queue entries take their data from that flop in
the next cycle. The resume crossing into the top's resume queues keeps its single stage.

The slot is freed when its slot bank read data is registered (commit cycle 7), so a later suspend
cannot overwrite the slot before it has been read. A slot also carries an awaiting-commit bit, set
when it is allocated and cleared when its first commit is granted. The interval port checks that bit
at the commit grant, so a second commit for the same record is dropped even while the first one is
still in the pipeline.

Link queues
~~~~~~~~~~~

Every link between levels is credit-based and counts its credits at the sender. A credit loop runs
from the sender's spending a credit to its counter taking the credit back: the sender's output
register, the wire to the receiver's queue, the receiver taking the entry and registering the
credit pulse, the return wire, and the update of the sender's counter. A landing register adds a
cycle, and where the sender spends its credit ahead of its output register the loop is longer by
those stages. A queue of n places over a loop of L cycles passes at most n / L transfers a cycle.
Every link must carry half a transfer a cycle, so each queue is sized with margin above that.

================================= =========================== ====== ========== ===========
link                              queue                       loop   peak rate  sustained
================================= =========================== ====== ========== ===========
top to slice, suspends            landing register and 3      5      0.8        0.5
                                  entries in the slice
slice to endpoint, records        landing register and 5      7      0.86       0.5
                                  entries per slice in the
                                  endpoint
endpoint to slice, commits        landing register and 3      6      0.67       0.5
                                  entries in the slice
slice to top, resumes             4 entries for each of the   5      0.8        0.5
                                  8 (slice, port) pairs
================================= =========================== ====== ========== ===========

The top's steering counts its suspend credits from the next state of its port registers, which
takes back the landing register's cycle. The slice spends a record credit at the interval port's
grant, two registers before its record output, so the record loop is seven cycles. Rates are in
transfers a cycle, as counted in a simulation of the RTL with credit-counting senders (design
review, DR-32). A landing register holds its transfer while the entries behind it are full, and
the sender's credits count it as a place of the queue, so no transfer arrives then and the credit
counts stay 4, 6 and 4. The margin lets a link make up a stall of its partner. After a stall of k
cycles a suspend link drains its backlog of k / 2 at 0.3 a cycle, in about 5k / 3 cycles, a
commit link at 0.17 a cycle, in about 3k cycles, and the record link at 0.36 a cycle. A burst of
suspends on one port faster than 0.8 a cycle runs out of its home slice's credits, and the
steering sends the rest to the partner slice. A (slice, port) resume pair needs the full half a
cycle when every lane of a slice arrived on the same port. There are 8 pairs because slice s can return lanes
only to ports s and s xor 1. The record queue is larger than the others because the shader's
credits, which the unit does not control, decide when it drains.

Units
-----

========== ======================= ==================================================================
level      unit                    function
========== ======================= ==================================================================
top        suspend steering        suspend port registers, choice of home or partner slice, suspend
                                   credits for each slice
top        resume return           a 4-entry queue for each (slice, port) pair, alternation between
                                   the two slices of a port, resume port registers
top        reset and scan          reset register for every partition, scan chains routed to the pins
slice      slot allocator          256-bit free vector, pick that rotates over the banks,
                                   awaiting-commit bits
slice      interval port           grant, interval write and read, FP32 interval check
slice      slot store              ECC encoding, the four slot banks, ECC decoding and correction,
                                   error injection
slice      resume window           ``RESUME_WINDOW`` entries of 466 bits, age matrix, oldest ready pick
endpoint   record packer           a 6-entry queue for each slice, record format, shader credits
endpoint   commit decoder          slot decode, arbitration for each slice, a 32-place commit buffer
                                   for each slice, configuration packets, epoch check
endpoint   configuration           registers written and read by in-band packets, sent to the slices
                                   and the top as ordinary timed signals
========== ======================= ==================================================================

Memories
--------

======================= =============== ===== ==================================================
macro                   size (um)       count use
======================= =============== ===== ==================================================
``fakeram7_64x256``     33.25 x 46.80   32    slot banks, two macros per bank, four banks per slice
``fakeram_256x64``      16.72 x 42.00   4     interval banks, one per slice
======================= =============== ===== ==================================================

Each macro stands behind a wrapper (``phu_sram_64x256`` or ``phu_sram_256x64``) with our own
behavioural model. Both macros are single-ported with pins ``clk``, ``ce_in``, ``we_in``,
``addr_in``, ``wd_in`` and ``rd_out`` on the west edge on M4, and they block M1 to M4. A
``fakeram7_64x256`` has 264 input pins besides its clock (256 write data, 6 address, chip enable and
write enable), and a ``fakeram_256x64`` has 74 (64, 8, 1 and 1). Read data appears 218 ps after the
clock. The macros' Liberty views are typical only, so their paths are timed with a 10% derate and
every figure that rests on them is an estimate.

The interval bank is addressed by {bank, entry} from the slot ID and holds ``t_min`` and ``t_max``
(two FP32 values, 64 bits) for each of the slice's 256 slots. A slot bank holds 64 words of 512 bits
across its two macros. The word contains four 120-bit codewords for the state and one 24-bit
codeword for the tag and the arrival port, 504 of the 512 bits. The bit layout is given in the
interface document, section Slot word.

The code sizes follow from the Hamming bound. Single error correction over k data bits needs r check
bits with 2^r >= k + r + 1, and double error detection adds one more. The 448-bit state splits into
four 112-bit groups, which need 7 + 1 = 8 check bits each (2^7 = 128 >= 120). The tag (16 bits) and
the arrival port (2 bits) make 18 data bits, which need 5 + 1 = 6 (2^5 = 32 >= 24). This gives
4 x 120 + 24 = 504 bits. The arrival port is protected as well as the tag, because a flipped port bit
would send the lane to a queue that cannot return it.

Resume window
-------------

A window entry holds the corrected 448-bit state, the 16-bit tag, the arrival port (home or partner,
one bit) and an uncorrectable-error flag, 466 bits. The window also keeps an age matrix of
N(N-1)/2 bits for N entries, one clock gate for each entry, and the mux that reads the granted entry.

The window sets the size of a slice. Its flop count is 466 N + N(N-1)/2. The slice flops below are
synthesized counts of the whole slice at each ``RESUME_WINDOW``.

============== ============ ========== ============== ==========================
RESUME_WINDOW  entry data   age bits   window flops   slice flops (synthesis)
============== ============ ========== ============== ==========================
24             11,184       276        11,460         17,237
50             23,300       1,225      24,525         30,589
64             29,824       2,016      31,840         38,059
76             35,416       2,850      38,266         44,617
77             35,882       2,926      38,808         45,170
80             37,280       3,160      40,440         46,835
============== ============ ========== ============== ==========================

At 64 entries the window, with its mux and clock gates, is about two thirds of a slice's cells. Its
cells grow in proportion to N, apart from the small age matrix. Going from 64 to 24 entries removes
40/64 of the window, which is 5/8 x 2/3 = 5/12 (about 42%) of the slice, so a slice shrinks by
more than a third. At 24 entries the sustained rate holds only while no more than one warp's commits
per quadrant are in flight.

``RESUME_WINDOW`` may be set from 24 to 80. It is chosen after synthesis so that the unit's total
comes nearest the target of 295,000 cells.

Timing
------

==================================== ==================================================
item                                 value
==================================== ==================================================
clock ``clk``, mode ``func``         714 ps (22.4 Gb/s memory data rate / 16 = 1.4 GHz)
clock ``clk``, mode ``shift``        5 ns (200 MHz), ``scan_en`` = 1
setup corner                         SS, 0.63 V, 100 C, 5% OCV
hold corners                         SS and FF, 5% OCV
uncertainty                          21 ps setup, 8 ps hold, in both modes
input and output delay, west         286 ps (traversal unit, abutted)
input and output delay, east, south  357 ps (shader, across the core)
input and output delay, ``shift``    40% of 5 ns
port driver                          ``BUFx4_ASAP7_75t_L``
port load                            2 fF west and south, 5 fF east
SLVT cells                           at most 28% of cells, LVT unrestricted
==================================== ==================================================

There is one clock and no asynchronous domain. Setup and hold are met flat across all levels with
extracted parasitics. After the external delay and the setup uncertainty a west port path has
714 - 286 - 21 = 407 ps, and an east or south port path 714 - 357 - 21 = 336 ps. These are too
short for logic and a long wire, so every top port is registered next to its pin. The port
registers are clocked within 5% of the period (36 ps) of their mean arrival.

``scan_en`` is held at 0 by case analysis in ``func``, and in ``shift`` it is timed as data at
5 ns. It reaches every scan flop and clock gate, up to 781 um from its pin, and that tree needs over
500 ps, which does not fit a functional cycle after the 357 ps input delay.

Every port between levels is registered on both sides. A crossing is therefore a path from a
register in one level through the top's wires to a register in the other, and it is timed flat.

Clocking
--------

The clock enters at the ``clk`` pin on M5 at the middle of the south edge and runs through a
scripted H-tree to six taps: the clock pins of the four slices and of the endpoint, and the input
of the top's own tree in the west region. Each partition has its clock pin on M5 at its centre and
builds its own tree from there, and the top builds its register tree below the west region's tap.
All six taps arrive within 15 ps of each other.

The H-tree is built by ``flow/eyre_phu/clock.tcl`` on the placed top. A root buffer sits at the
pin, and the trunk runs on M7 up the channel between the slice columns to the centre, where the
channels between the four slices cross, with one buffer halfway. From the centre the arms run on M6
east and west to the x of each column's slice pins. At each arm's end one buffer a row above the
arms' line and one a row below drive M7 drops to the north and the south slice. The two strip
branches also leave the centre on M6, five rows north of the arms' line for the west region and
five rows south for the endpoint, so that the three parallel wires keep tracks of their own. The
west branch ends at a tap buffer placed at the mean x of the top's registers, and the east branch at
the endpoint's clock pin. Because the script finds every point from the partitions' boxes and
pins, the ``clk`` pin and the top's registers, a new outline moves the tree with it.

Wires and cells
~~~~~~~~~~~~~~~

The H-tree's nets have a rule of their own on M6 and M7. They are 0.16 um wide, the next width after
the default 0.032 um in the layers' width table, and keep 0.128 um, two 0.064 um tracks, from their
neighbours. With its spacing a tree wire takes seven tracks. Pins below M6 are reached at the
default width. Sign-off's extraction prices these wires at about 13 ohm/um, the resistance of a
default-width wire, and the clock stage's estimate at a quarter of that (575 against 2,271 ohm on
the west branch in run r11). The taps are therefore checked on extracted wires. The routed top of
run r14, with sign-off's extraction:

=================== ============================== ====== =========== ========== =========
segment             driver                         layer  length      R (ohm)    C (fF)
=================== ============================== ====== =========== ========== =========
trunk, south half   ``htree_root``                 M7     153.5 um    2,108      14.7
trunk, north half   ``htree_trunk``                M7     153.7 um    2,111      18.8
arms, both          ``htree_centre``               M6     165.1 um    2,806      24.3
drops to slices     ``htree_west_north`` and three M7     155.5 to    2,069 to   15.5 to
                    more                                  156.6 um    2,122      16.7
west branch         ``htree_west_branch``          M6     176.5 um    2,257      20.4
east branch         ``htree_east_branch``          M6     164.6 um    2,209      25.3
endpoint pad        ``htree_east_pad0``            M6     8.8 um      234        1.0
=================== ============================== ====== =========== ========== =========

Every buffer of the H-tree is a ``BUFx12_ASAP7_75t_SL``, except the pads and the top's delay
buffers. Each is placed on the nearest site in the row under its point and fixed there, and the
cells that it covers are moved aside. Positions are lower-left corners in um on the 391.4 x 614.5 um
die.

=============================== ======================== =========================================
instance                        cell                     placement
=============================== ======================== =========================================
``htree_root``                  ``BUFx12_ASAP7_75t_SL``  at the ``clk`` pin (200.66, 0.00)
``htree_trunk``                 ``BUFx12_ASAP7_75t_SL``  halfway up the trunk (200.66, 153.63)
``htree_centre``                ``BUFx12_ASAP7_75t_SL``  at the centre (200.66, 307.26)
``htree_west_north`` and three  ``BUFx12_ASAP7_75t_SL``  at x 117.94 (west) or 283.39 (east), a row
more                                                     above (307.53) or below (306.99) the arms
``htree_west_branch``,          ``BUFx12_ASAP7_75t_SL``  on the arm by bisection (below), at
``htree_east_branch``                                    198.23 and 202.28
``htree_tap_west``              ``BUFx12_ASAP7_75t_SL``  at the top's registers' mean x (22.30,
                                                         308.61)
``htree_tap_west_delay0`` to    ``BUFx4_ASAP7_75t_SL``   above the tap buffer, one row each, to
``htree_tap_west_delay2``                                pad the top's tree
``htree_west_pad0``             ``BUFx4f_ASAP7_75t_SL``  at the west tap (22.52, 308.88), tap ECO
``htree_east_pad0``             ``BUFx6f_ASAP7_75t_SL``  2 um west of the endpoint at its pin's
                                                         height (368.82, 306.99), tap ECO
=============================== ======================== =========================================

Arrivals along the tree
~~~~~~~~~~~~~~~~~~~~~~~

A slice tap lies 546 um of wire from the pin, behind four buffers, and a strip tap about 480 um,
behind the same four and its pad. The strip branches are made as long as the arm allows. The clock
stage moves each branch buffer along the arm by bisection until its tap arrives with the slices' on
the estimate, and in run r14 both ended at the end of their travel, about 2 um from the centre
buffer, with the strip taps still up to 4.8 ps early (142.1 and 143.1 against 146.1 to 146.9 ps).
On extracted wires they came out 13 to 19 ps early, and the tap ECO pads them (below). The
arrivals of run r14, late with the 5% derate, on sign-off's extraction:

=============================================== ============= ============= ============
pin                                             arrival, SS   arrival, FF   slew, SS
=============================================== ============= ============= ============
``htree_root/A``                                2.2 ps        1.3 ps        13.9 ps
``htree_trunk/A``                               42.3          31.0          49.8
``htree_centre/A``                              94.9          70.1          61.7
arm buffers' ``A``                              146.5, 147.2  105.1, 105.7  51.0, 52.2
branch buffers' ``A``                           137.8         96.9          40.9
slices' clock pins                              206.8 to      151.3 to      83.0 to 88.4
                                                207.8         152.3
slices' root buffers' ``A`` (taps)              210.2 to      154.8 to      92.1 to 97.3
                                                211.1         155.8
pads' ``A``, west and east                      193.4, 198.1  137.7, 142.1  74.8, 88.8
``htree_tap_west/A`` (tap)                      217.1         152.2         13.2
``u_endpoint/clk`` (tap)                        221.8         156.8         13.8
=============================================== ============= ============= ============

The flat clock check reads a slice's tap at the input of its root buffer (``clkbuf_0_clk``), 3.3
ps at SS and 3.5 ps at FF after the slice's pin, across the slice's own wire from the pin to that
buffer.

Tap ECO
~~~~~~~

Because the clock stage balances the taps on estimated wires, a tap ECO on the routed top
(``flow/eyre_phu/eco.tcl``) sets the strip branches' padding from extracted arrivals. It extracts
the routed top as sign-off does and measures the six taps at SS and FF, adding to each slice's pin
its lead to the root buffer. It then tries each buffer from x2 to x12 in each Vt (21 cells) as the
pad of each strip branch, just ahead of its tap, and keeps the one that brings the tap nearest the
slices' mean tap at the worse of the two corners. The pad is placed with every other cell held, only
the touched nets are routed again, and the taps are measured once more. The rounds stop when the
taps lie within 12 ps at both corners, which leaves 3 ps of the 15 for drift. Where four rounds of
pads do not get there, as when a branch lacks less than the quickest pad's delay (run r22: 11 ps at
SS and 12 at FF, against 22 and 14 for a ``BUFx6f``), the branches try their drivers, each a
``BUFx12`` of SLVT, in LVT and then in RVT with no pad, one round each, and each branch keeps the
pad or driver that brought its tap nearest the slices' in a last round. The cells of one size share
their footprint, so a driver's wires stand. The ECO stops with an error when none of that brings
the taps within 12 ps. In run r22 both drivers in LVT brought them to 4.7 ps at SS and 10.7 ps at
FF. Because the pads and slower drivers clock the west region and the endpoint later, hold is then
repaired once more at both corners.

============================================== ====================== ======================
tap ECO, run r14                               SS                     FF
============================================== ====================== ======================
west tap and endpoint before the ECO           193.9, 199.0 ps        138.3, 142.7 ps
slices' taps with their lead                   212.2 to 213.2 ps      156.8 to 157.8 ps
taps apart before                              19.3 ps                19.6 ps
west pad ``BUFx4f_ASAP7_75t_SL``, trial delay  23.6 ps                14.4 ps
east pad ``BUFx6f_ASAP7_75t_SL``, trial delay  22.6 ps                13.9 ps
taps apart after one round, the ECO's measure  9.6 ps                 5.6 ps
taps apart after, flat clock check             11.6 ps                4.5 ps
============================================== ====================== ======================

Note that a pad cannot match both corners. The endpoint's branch lacked 13.5 ps at SS and 14.5 ps
at FF, nearly all of it wire delay, while a buffer is about 1.6 times slower at SS than at FF. The
ECO takes the cell whose worse corner is nearest, so the padded taps lie late at SS and early at FF.
Up to run r31 the ECO's lead for a slice was run r11's, 5.3 ps at SS and 5.5 ps at FF, 2 ps more
than run r14 shows, which is why its 9.6 ps at SS read as 11.6 ps in the flat check. By run r31
the slice's root buffer lay 0.6 ps behind its pin: the ECO found 13.3 ps where flat timing found
8.0, padded both early branches, and left the taps 16.1 ps apart. Each partition's views now write
the lead for each corner (the slice 1.4 ps at SS and 1.6 at FF behind an ideal edge), and with it
run r32 needed no pad (8.6 ps at SS, 9.0 at FF in the flat check).

Insertion and skew
~~~~~~~~~~~~~~~~~~

The plan gave each level's own tree 300 ps and the H-tree 300 ps. The slice's tree of 30,589
registers came out 374 ps deep at its clock stage in run r09 with one gate per window entry, and
347.8 ps with the gates copied next to their registers (r11), and on extracted wires a level's mean
lies about 35 ps later than the clock stage's estimate. The budget is therefore 215 ps from the pin
to the taps, 385 ps from a tap to its level's mean register, and 50 ps for the latest register or
SRAM after that mean, 650 ps in all. The endpoint pads its tree at the root to the slice's mean
insertion, which the slice's clock stage measures and writes for it (353.2 ps on the estimate in
run r14). The top pads its register tree below the west tap to the routed slice's mean insertion
behind an ideal edge at its pin, which the slice's slow view writes (340.2 ps in run r31). Padded to
the clock stage's figure (357.3 ps in run r23, taken with the port's driving cell and before
routing), the top's registers came 14.6 ps (SS) and 21.6 ps (FF) after the mean over every level's
registers in flat timing, and flat hold missed at 457 of the die's inputs; in run r31 the top took
one delay buffer below its tap (338.9 ps).

The die's ports count from that mean over every level's registers, as flat timing counts them, but
the top's constraints, which its sign-off reads alone, count them from its own registers. Once its
tree stands, the top's flow therefore measures both means (each partition's registers at its pin's
arrival plus their mean from its views) and reads its constraints again with the die inputs' hold
and the die outputs' setup counted from the earlier of the two. The clock stage writes the figure
down for the later stages (run r31: 3.6 ps at the clock stage, 14.0 ps on the routed top).

The figures below are flat on sign-off's extraction, late arrivals with the 5% derate, from the flat
clock check of run r14. Insertion is the latest arrival at any register or SRAM clock pin, and skew
the spread of those arrivals across every level.

============================================== =========== =================== ===================
term                                           budget      SS                  FF
============================================== =========== =================== ===================
H-tree, pin to taps                            215 ps      210.2 to 221.8 ps   152.2 to 156.8 ps
tap arrivals                                   within 15   11.6 ps apart       4.5 ps apart
slice's tree, tap to mean register             385 ps      389.0 to 389.6 ps   250.7 to 251.1 ps
endpoint's tree, tap to mean register          385 ps      361.0 ps            236.1 ps
top's tree, tap to mean register               385 ps      373.6 ps            248.0 ps
latest register or SRAM after its level's mean 50 ps       67.0 ps (slices)    44.2 ps (slices)
OCV, 5% late derate on every delay             included    31.8 ps of the      21.5 ps of the
                                                           latest arrival      latest arrival
uncertainty, 21 ps setup and 8 ps hold         not a clock taken from each     taken from each
                                               arrival     path's slack        path's slack
insertion in all                               650 ps      667.7 ps (open)     451.0 ps
skew at flops and SRAMs, every level           120 ps      104.1 ps            68.7 ps
levels' mean arrivals                          within 30   17.9 ps apart       14.0 ps apart
============================================== =========== =================== ===================

Without the derate the insertion at SS would be 635.9 ps. It misses by 17.7 ps at a slice's bank
select register (``u_slice2/u_slot_store.g_select[6].bank_select[0]``), whose leaf lies 456.6 ps
below its tap. The H-tree (211.1 ps to that slice) and the slice's mean (389.6 ps) are within 5 ps
of their shares, and the tail of 67.0 ps inside the slice's tree takes the rest. The skew comes from
the slice's tree as well. Its earliest pin is an SRAM clock pin of ``u_slice3`` at 563.6 ps, and the
two slices' taps differ by 0.9 ps.

Inside a slice the tree builder clocks the registers from the slice's pin, and the nine SRAM clock
pins are taken off before it runs. Each is then driven by two buffers of its own, one beside the
register leaf buffer nearest to the pin and one at the pin, fed from the net one to six levels
above that leaf, whichever clocks the pin nearest the slice's mean register arrival. The SRAMs lie
up to 130 um from the nearest register leaf, so a far one is fed from a higher level, and the wire
between its two buffers is split by BUFx12 repeaters into pieces of at most 60 um: with one
buffer driving bank 0's 125 um, the buffer at its pin saw 111.5 ps at SS (run r23), and with two
repeaters the slices' worst clock pin sees 73.4 ps (run r31). Joined to a
register leaf instead, as until run r10, three 25 fF pins and their wires hung on one leaf buffer,
and the SRAMs were clocked about 280 ps after the slice's mean. That set the flat insertion
(814 ps at SS) and skew (234 ps), and gave the SRAM write data its hold buffers.

Splitting into halves first keeps the short crossings (the top's west region to slices 0 and 2,
and slices 1 and 3 to the endpoint) on one common arm. They still have about 400 ps of unshared
clock on each side at SS while their data paths are only a few microns long, so their hold is
budgeted explicitly. The long crossings (slices 0 and 2 to the endpoint, the top to slices 1 and 3)
launch and capture on branches that part at the centre, so OCV falls on nearly their whole
insertion delay. Every crossing has a full cycle and no spare stage, so its setup and hold are
budgeted at both corners from the first placement.

Slew
~~~~

The constraints hold every pin on the clock's paths to 100 ps at every level, mode and corner
(``set_max_transition -clock_path``). ``make clock-slew`` reads the slew flat at every pin of the
tree, from the ``clk`` pin through buffers and clock gates to the register and SRAM clock pins, in
both modes at SS, TT and FF, and fails on any pin over the limit. Edges are slowest at SS, and the
tree is built to meet the limit there.

Two kinds of pin meet this limit. At a register or SRAM clock pin the edge comes from a leaf buffer
over a short wire and scales with the cells' speed. Sign-off's clocks check holds these pins to
60 ps at TT. In run r14 the slices' worst register pin has 71.5 ps at SS and 57.1 ps at TT, so
sign-off's figure is about 75 ps at SS, and the level trees aim their leaves at 33 to 38 ps on the
estimate. At the H-tree's buffer inputs the edge comes from some 150 um of wire and hardly changes
with the corner (97.3 ps at SS and 93.6 ps at TT at ``u_slice2/clkbuf_0_clk/A``), and the next
buffer sharpens it again (28.2 ps at that buffer's output at SS).

For the H-tree the limit sets how long a segment may be. Each segment is one
``BUFx12_ASAP7_75t_SL`` driving one wire, and at SS its far end sees 50 and 62 ps after the trunk's
153.5 um halves, 75 to 89 ps after the 165 to 177 um strip branches, and 92.1 to 97.3 ps at the
slices' root buffers after the 156 um drops and the slice's own wire from its pin. That is why the
trunk has a buffer halfway and each arm ends in one buffer for each slice. A limit of 75 ps, as at
the register pins, would need one more buffer in every drop and branch, roughly 20 ps more
insertion at SS (a 34 ps buffer stage less the wire delay that it saves), which the 650 ps budget
does not have. A looser limit would allow longer segments, whose wire delay grows with the slew at
their end (about 0.3 times it on the trunk, the drops and the branches, 27.8 ps for the 88.4 ps at
``u_slice2/clk``). That wire delay is the part of each tap that the estimates price at a quarter and
that the tap ECO has to pad with a cell that cannot match both corners. So 100 ps is the edge that
one buffer for each 160 um of tree wire gives at SS, and the tree is built to keep every segment
within it.

Run r14 meets the limit at every corner in both modes, on 183,775 pins of the tree, by
``make clock-slew`` on its sign-off extractions. The worst pins are the same in both modes:

========== ========================================== ======== ======== ========
level      worst pin                                  SS       TT       FF
========== ========================================== ======== ======== ========
slice      ``u_slice2/clkbuf_0_clk/A``, end of a drop 97.3 ps  93.6 ps  92.5 ps
top        ``htree_east_pad0/A``, end of the east     88.8     84.1     82.2
           branch
endpoint   a leaf buffer's input at SS, a clock       47.5     38.7     38.0
           gate's clock pin at TT and FF
========== ========================================== ======== ======== ========

The margin in the slice is 2.7 ps. In run r17 the four slices' root buffers saw 100.1 to 104.6 ps
at SS (and one 100.6 ps at TT), over the limit, at the ends of the same drops. Since run r19 the four
drops are 0.288 um wide on M7 (rule ``htree_drop``), but sign-off's extraction prices M7 at the
same 12.5 ohm/um for both widths (2,137.7 ohm for slice 0's drop, against 2,090.8 ohm at 0.16 um
in r17), and the edge stayed over the limit (106.4 ps in r19). The drops have not changed since
r14; the slice's own net from its ``clk`` pin to ``clkbuf_0_clk`` has, from about 55 um of M4 and
M5 (1,150.7 ohm) in r14 to about 68 um (1,406.8 ohm) since r17, and the limit's derivation above
leaves that net out (design review, DR-37 and DR-38).

Hold budget
~~~~~~~~~~~

Hold buffers must stay under 7% of the cell area. With about 78,000 um2 of cells that is about
5,460 um2. The SRAM input pins count 32 x 264 + 4 x 74 = 8,744. Each slice writes the same encoded
word to whichever bank is selected, so the write data is shared by the banks and is fixed for hold
once before it fans out, which leaves about 2,600 nets to fix.

=========================================== ============== =============
hold source                                 nets           area (um2)
=========================================== ============== =============
short crossings, at 30 ps of boundary skew  about 2,800    2,000
SRAM inputs, about 50 ps each               about 2,600    950
inside the levels and on scan paths         the rest       2,500
total                                                      5,450
=========================================== ============== =============

The estimate leaves almost no margin, and its largest term is the least certain. The macros are
clocked from the register tree, and hold buffers are counted from the first clock tree.

Reset
-----

``rst_n`` is synchronous and active low, and the unit has no asynchronous reset. The top registers
it once and drives every partition from that register, and each partition registers it again
before its own fan-out. Both stages and the fan-out are timed as ordinary data. The minimum length
of the reset is long enough to pass these two registers and to clear every transfer in flight on the
crossings between levels.

A reset empties every slot, queue and window, returns the internal credit counters to full, sets the
record credit counts to zero and toggles the epoch. The slot banks are not cleared, since a slot is
read only after it has been written. The minimum length, the ports' behaviour during and after a
reset, the loading of the record credits and the handling of old commits are given in the interface
document, section Reset and section Configuration.

Scan and clock gating
---------------------

Every flop is a scan flop of the ``SDFH`` family (no asynchronous reset, ``QN`` output only). The
chains stay inside one level, and their numbering at the top pins is given in the interface
document, section Top ports. A chain must hold fewer than 4,500 flops, so that one load takes under
4,500 x 5 ns = 22.5 us at 200 MHz. The slice's chains meet this up to a ``RESUME_WINDOW`` of 76,
and from 77 entries the longest is over the limit.

============ ======== ================================================ =================================
level        chains   flops                                            longest chain
============ ======== ================================================ =================================
slice        10 each  17,237 to 46,835 (synthesis, 24 to 80 entries)   3,059 at 50 entries, 4,462 at 76,
                                                                       4,517 at 77, 4,684 at 80
endpoint     5        18,267 (synthesis)                               3,654
top          5        20,649 (synthesis)                               4,130
all          50
============ ======== ================================================ =================================

The endpoint's count is mostly its record queues (4 x 6 x 380 = 9,120, five entries and a landing
register each), its commit buffers (4 x 32 x 49 = 6,272) and its port registers. The plan gave the
endpoint four chains and the top six; with the commit buffers four chains would hold 4,567 flops
each, so the endpoint and the top have five each, on the same 50 pins. The top's count is mostly its
resume queues (8 x 4 x 465 = 14,880) and its port registers on both sides. The slice's counts are
synthesized (section Resume window), and the stitching splits a level's flops evenly over its
chains, so the longest slice chain holds a tenth of the slice's flops, rounded up.

Clock gates are ``ICGx`` cells behind ``phu_clock_gate``, with their scan enable tied to
``scan_en``. There is one gate for each window entry, each queue entry and each pipeline stage.

In mode func ``scan_en`` is a constant, so no timing repair buffers it, and the repair of slew
strung it into a serial chain of 34 stages in the slice (3.5 ns in mode shift, run r14). The clock
stage of each level therefore builds a balanced buffer tree for it once the clock tree and its
gate copies stand: leaves of at most 32 loads within 30 um, groups of 8 above them, BUFx12f
repeaters on long links, every net of it held against later repair. The tree reaches the slice's
last enable 565 ps after its port at SS, and the partition pins 320 to 340 ps after the top's.

After the clock tree the chains are stitched again by clock subtree. Flops whose clock nets meet
four tree levels above their leaf follow each other, so that a hop crosses little unshared clock
and needs little hold delay, and each group is ordered by wire. The endpoint, whose leaves overlap
along a narrow column, keeps placement's order in stretches of 96 flops.

Floorplan
---------

The outline is a rectangle about 1.6 times taller than wide. Its sizes are in section Sizes.

================== ======================================= ======================================
region             position                                contents
================== ======================================= ======================================
west top region    full-height strip on the west edge      port registers, steering, resume queues
slices 0 and 1     north half, west and east column        each a hardened slice, placed R0
slices 2 and 3     south half, west and east column        each a hardened slice, placed MX
endpoint           full-height strip on the east edge      the hardened endpoint
================== ======================================= ======================================

No plain channel between regions is wider than 12 um. Utilization, counted as cells and macros over
the core area, is 62% in the slices and 66% in the endpoint.

The top's pins are arranged by the data flow. The suspend and resume ports are on the west edge in
the traversal unit's lane order, port 0 at the north, with each resume port beside its suspend port.
That is 933 signal pins a port and 3,732 on the edge. The record ports are on the east
edge in slice order from north to south, 386 pins a port. The four commit ports (66 pins a port)
lie together in port order at the middle of that edge, between record ports 1 and 2, because any
commit port can address any slice. With each commit port beside its record port, the ports sat
about 450 um apart on the endpoint's strip, and the path from a port's queue count to a slice's
arbiter and back missed the cycle (run r03). East pins are 1,808 in all. The clock, reset and
scan pins (103) are at mid-south. Ports 0 and 1 are in the north half and are served only by slices 0 and 1, and ports 2 and 3 likewise in the south half, so
no suspend or resume crosses between the halves.

A slice has its suspend and resume ports on its west edge, its record and commit ports on its east
edge, the configuration, reset and scan ports on the edge that faces the centre channel, and its
clock pin at its centre. The endpoint has its ports toward the slices on its west edge and the top's
record and commit ports on its east edge.

Inside a slice
~~~~~~~~~~~~~~

The two macros of a bank face each other across a data path channel of about 20 um, with the west
macro mirrored so that both pin edges face the channel. The four bank rows are stacked in the east
part of the slice with escape gaps of about 18 um between rows. The stack is 33.25 + 20 + 33.25 =
86.5 um wide and 4 x 46.8 + 3 x 18 = 241.2 um tall. The interval bank sits at the east edge by the
commit input. The window fills the west part beside the resume pins.

Because the macros block M1 to M4, read and write data leave a bank only through its channel and the
gaps between rows, on M2 and M4. The first placement of a slice is judged by a global route of this
band.

The layout runs changed these figures (runs r03 and r06, review row DR-20). Every read and write
wire of a bank, 1,016 of them, must leave through the channel, so the channel is 34 um wide and the
stack sits flush with the east edge. The read multiplexer is split into two halves placed at the
upper and lower gaps, which are 26 and 32 um, while the middle gap, which carries almost nothing,
is 12 um. The record and commit pins sit on the east edge below the stack, and the interval bank
sits by bank 0 on the north edge. The slice's global route still overflows on 335 tracks.

Routing layers
~~~~~~~~~~~~~~

The partitions route on M1 to M5, the top's signals on M6 and M7, and power on M8 and M9. The
top's east-west buses run on M6, outside a keep-out band along each H-tree segment, and its
north-south traffic on M7.

The west buses of slices 1 and 3 cross slices 0 and 2, and the records and commits of slices 0 and
2 cross slices 1 and 3 on their way to the endpoint. Over one slice row that is 936 wires of the
east slice's west bus and 433 of the west slice's record and commit bus, 1,369 wires against the
4,734 M6 tracks (64 nm pitch) across the 303 um of the planned row, or about 29% of them.

Power
-----

The top grid is on M8 and M9, with stacked vias down to each partition's M5 straps. Inside a
partition the grid is M5 straps over M1 and M2 rails. The voltage drop at a cell is the top grid's
drop at its partition plus the partition's own, so the static IR limit of 3% per rail is shared out
between the two levels. The top grid takes the larger part because it carries the current of every
partition.

=============================== ============ ==============
grid                            IR drop      at 0.63 V
=============================== ============ ==============
top, M8 and M9 to the M5 straps 2%           12.6 mV
inside a partition              1%           6.3 mV
in all, on each rail            3%           18.9 mV
=============================== ============ ==============

Each ``fakeram7_64x256`` is counted at 3 mW and each ``fakeram_256x64`` at 2 mW. A slice's macros
then draw 8 x 3 + 2 = 26 mW, about 41 mA at 0.63 V, and the unit's 104 mW. The power of the cells
is taken from the activity of the testbench's sustained workload.

Sizes
-----

Planned figures are estimates made before synthesis. The measured column is filled in from
synthesis and placement.

=================================== ==================== ====================
figure                              planned              measured (synthesis)
=================================== ==================== ====================
``RESUME_WINDOW``                   64                   50
cells in each slice                 60,000               59,178
cells in the endpoint               30,000               20,777
cells in the top's own logic        25,000               36,162
cells in all                        295,000              293,651
flops in each slice                 35,400               30,557
flops in a slice outside the window 3,560                about 5,630
=================================== ==================== ====================

The measured figures come from synthesis at 714 ps at the slow corner (run r01 and the flow's
synthesis at commit 0d19985). ``RESUME_WINDOW`` is 50 because the unit's total then comes nearest
295,000 (51 entries would give about 297,200). The planned counts of the endpoint and the top were
estimates. The top's own logic holds 20,562 registers, 14,880 of them in the eight resume queues,
so its planned 25,000 cells are corrected to the measured 36,162, and the endpoint's 30,000 to
20,777. The die and region sizes follow from these counts at 62% utilization in the slices, 66%
in the endpoint and 50% in the west top region, and are computed by the flow from the synthesized
cell areas with every register counted at its scan-flop size (section Floorplan gives the plan's
estimates). At commit 492f02b the flow gives these outlines:

=================================== ====================
region                              size (um)
=================================== ====================
die                                 371.09 x 605.88
slice                               151.20 x 297.00
endpoint                            13.824 x 605.88
west top region                     30.672 x 605.88
=================================== ====================

The channels are 2.16 um between the west region and the west slices, 11.66 um between the slice
columns, 11.88 um between the slice rows and 10.37 um before the endpoint.

RTL freeze
----------

The RTL is frozen at commit 8692f86, whose last change gives the endpoint's record queues
clock-gate enables from registers alone (design review, DR-22). From here on an RTL change needs a
reason from a report, a review or a failing test, and is recorded with it.

One such change followed run r11. Its crossing report and sign-off showed the slice's suspend and
commit inputs and the endpoint's record inputs over their shares by 46 to 55 ps, and the record
crossing 95 ps short flat, because each pin fed every entry of its queue (partition budget document,
section Landing registers). A landing register now stands in front of each of these queues, which
keep their places and their senders' credits (section Link queues), so the latencies become 8 and
13 cycles and the area stays within a few cells of the frozen RTL's.

The outline of each level follows from the frozen RTL's placed area. Synthesis gives a slice
14,685 um2 of cells with every register counted at its scan-flop size, and placement adds port
buffers and repair to that. In run r09 a slice placed 15,679 um2 of cells (1.068 times the
synthesized area) and the endpoint 5,871 um2 (1.095 times), so the flow scales the synthesized area
by these factors before it applies the utilization. A slice then holds 15,680 um2 of cells and
13,151 um2 of SRAM, which at 62% needs 46,501 um2. The endpoint holds 5,872 um2 of cells, which at
66% needs 8,897 um2. The top's own 9,284 um2 of cells at 50% need 18,568 um2. The die is solved to
be 1.62 times taller than wide (section Floorplan) with the west region at its width below, and a
slice takes half its height less the centre channel, 301.32 um, an odd number of row pairs. The
partitions' widths are rounded down to 0.432 um, a whole number of placement sites and of M5
tracks, so that each outline stays within the area above rather than one step over it: a slice is
154.224 um wide (46,471 um2, 62.04% with the placed cells) and the endpoint 14.256 um (8,761 um2,
67.0%). Until run r10 the outlines came from the synthesized area alone, and the slices and the
endpoint placed at 64.2% and 70.1%.

The west region is wider than its cells need, since it also carries the buses that run north and
south between the port bands and the slices' pins. In run r07 its cells took 30.672 um, about
1,240 wires crossed most heights of it, 63% of its vertical tracks on M3, M5 and M7 were in use,
and the router stopped with shorts all along it. The placement now keeps each half's resume
queues beside the slices' resume pins and its suspend registers and steering beside their
suspend pins (the top's placement script says how), so that at most one
port's suspend data and one port's resume data cross any height: 2 x 466 wires, and about 70 more
for control, clock, reset and scan, 1,000 in all. At 40% of the 64.2 vertical tracks a micron on
M3, M5 and M7 these need 38.9 um, so the west region is 39.312 um wide (commit of run r08). This
changes no RTL and neither partition's outline; the die is 8.6 um wider, 1.60 times taller than
wide. With the outlines from the placed area (run r11) the die is 386.208 by 614.520 um, 1.59 times
taller than wide.

The repairs at the commit ports after the freeze (section Lane flow) added the commit buffers,
32 places for each slice and 6,272 flops, and the endpoint's synthesized area grew from 4,459 to
6,853 um2. At its 66% the endpoint's outline is now 22.032 um wide, 13,539 um2, over its area goal
of 10,100 um2. The slices keep the outline on which they were signed off, so the endpoint's growth
widens the die: 245,298 um2 against the top's goal of 242,500 um2, and 1.54 times taller than wide.
The outlines of run r34 are:

============= ==================== ============
level         outline (um)         area (um2)
============= ==================== ============
die           399.168 x 614.520    245,298
phu_slice     153.792 x 301.320     46,341
phu_endpoint  22.032 x 614.520      13,539
west region   39.312 x 614.520      24,158
============= ==================== ============
