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
it to slice s. At the slice's interval port the commit reads the interval back, and the distance is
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
endpoint   commit decoder          slot decode, arbitration for each slice, configuration packets,
                                   epoch check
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

The window sets the size of a slice. Its flop count is 466 N + N(N-1)/2. The slice flops below add
the estimate for the rest of the slice from section Sizes.

============== ============ ========== ============== ==========================
RESUME_WINDOW  entry data   age bits   window flops   slice flops (estimate)
============== ============ ========== ============== ==========================
24             11,184       276        11,460         15,020
64             29,824       2,016      31,840         35,400
80             37,280       3,160      40,440         44,000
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

Clock
-----

The clock enters at the south pin and runs on M7 up the centre channel to the middle of the die.
There the tree splits into a west and an east arm on M6. Each arm feeds the two slices of its column
on M7, north and south, and its own strip region on a padded branch: the west arm the top's west
region, the east arm the endpoint. This gives six taps, one in each partition and one in the top's
region, and all six arrive within 15 ps of each other. Each partition has its clock pin on M5 at its
centre and builds its own tree from there.

With the planned outline a slice tap lies about 243 um of wire from the centre (about 85 um along
the arm and 158 um north or south) and each strip tap about 180 um. The strip branches are padded by
the difference so that all six taps match.

Splitting into halves first keeps the short crossings (the top's west region to slices 0 and 2, and
slices 1 and 3 to the endpoint) on one common arm. They still have about 400 ps of unshared clock on
each side at SS while their data paths are only a few microns long, so their hold is budgeted
explicitly. The long crossings (slices 0 and 2 to the endpoint, the top to slices 1 and 3) launch
and capture on branches that part at the centre, so OCV falls on nearly their whole insertion
delay. Every crossing has a full cycle and no spare stage, so its setup and hold are budgeted at both
corners from the first placement.

================================================ ========== =============== ===============
clock budget at SS, extracted                    limit      run r11         run r14
================================================ ========== =============== ===============
insertion, pin to tap (H-tree)                   215 ps     188.0 to 212.1  210.2 to 221.8
insertion, tap to a level's mean register        385 ps     381.7 to 387.8  not read
latest register or SRAM after its level's mean   50 ps      47.3 ps         not read
insertion in all                                 650 ps     641.3 ps        667.7 ps
tap arrivals                                     within 15  24.1 ps apart   11.6 ps apart
skew at flops and SRAMs, across every level      120 ps     81.1 ps         104.1 ps
boundary registers, adjacent levels              within 30  means within    means within
                                                            18.2 ps         17.9 ps
================================================ ========== =============== ===============

The plan gave each level's own tree 300 ps and the H-tree 300 ps. The slice's tree of 30,589
registers came out 374 ps deep at its clock stage in run r09 with one gate per window entry, and
347.8 ps with the gates copied next to their registers (r11). On extracted wires a level's mean
lies about 35 ps later than the clock stage's estimate, so the level trees take 385 ps of the 650,
and the H-tree, 188 to 212 ps to the taps, 215. The endpoint and the top pad their trees at the
root to the slice's insertion. In run r14 the insertion at SS is 667.7 ps at a slice's bank select
register, whose leaf lies 457 ps below the slice's pin, and misses its 650 ps.

The clock stage balances the H-tree on estimates, which price its 0.16 um wires on M6 and M7 at a
quarter of the resistance that sign-off's extraction gives them (575 against 2,271 ohm on the west
branch of run r11). So the short branches come out early on extracted wires: in run r11 the slices'
pins came 22 ps after the west tap and the endpoint's pin. A tap ECO on the routed top sets the
padding from extracted arrivals. It extracts the top as sign-off does, measures the six taps at SS
and FF (a slice's tap counts 5.3 ps later at SS and 5.5 ps at FF, its pin-to-root-buffer delay of
run r11), and for each early branch tries every buffer up to x12 in each Vt alone, just ahead of
its tap. It keeps the one that brings the tap nearest the slices' mean at the worse of the two
corners, places it with every other cell held, routes only the touched nets again and measures
once more, until the taps lie within 12 ps at both corners, which leaves 3 ps of the 15 for drift.
It stops with an error after four rounds, or when a round would keep the same pads. In run r14 one
round padded the west branch with a BUFx4f and the endpoint's with a BUFx6f (both SLVT), and flat
the taps lie 11.6 ps apart at SS and 4.5 ps at FF. The ECO then repairs hold at both corners once
more, since the pads clock the west region and the endpoint later.

Inside a slice the tree builder clocks the registers from the slice's pin, and the nine SRAM clock
pins are taken off before it runs. Each is then driven by two buffers of its own, one beside the
register leaf buffer nearest to the pin and one at the pin, fed from the net one to six levels
above that leaf, whichever clocks the pin nearest the slice's mean register arrival. The SRAMs lie
up to 130 um from the nearest register leaf, so a far one is fed from a higher level. Joined to a
register leaf instead, as until run r10, three 25 fF pins and their wires hung on one leaf buffer,
and the SRAMs were clocked about 280 ps after the slice's mean. That set the flat insertion
(814 ps at SS) and skew (234 ps), and gave the SRAM write data its hold buffers.

The endpoint and the top's own registers are padded at their roots to the slice's mean insertion,
which the slice's clock stage measures and writes for them, so the three levels' registers are
clocked at the same time after their taps.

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
document, section Top ports. A chain must hold fewer than 4,500 flops at any ``RESUME_WINDOW`` from
24 to 80, so that one load takes under 4,500 x 5 ns = 22.5 us at 200 MHz.

============ ======== ===================================== ======================
level        chains   flops (estimate)                      longest chain
============ ======== ===================================== ======================
slice        10 each  15,020 to 44,000 (24 to 80 entries)   4,400 at 80 entries
endpoint     4        about 13,000                          about 3,250
top          6        about 22,300                          about 3,720
all          50
============ ======== ===================================== ======================

The endpoint's count is mostly its record queues (4 x 6 x 380 = 9,120, five entries and a landing register each) and its port registers. The
top's is mostly its resume queues (8 x 4 x 465 = 14,880) and its port registers on both sides. At
80 entries the window alone holds 40,440 flops, so the slice chains stay under 4,500 only while the
rest of the slice holds fewer than 4,560 flops.

Clock gates are ``ICGx`` cells behind ``phu_clock_gate``, with their scan enable tied to
``scan_en``. There is one gate for each window entry, each queue entry and each pipeline stage.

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

============= ==================== ============
level         outline (um)         area (um2)
============= ==================== ============
die           386.208 x 614.520    237,333
phu_slice     154.224 x 301.320     46,471
phu_endpoint  14.256 x 614.520       8,761
west region   39.312 x 614.520      24,158
============= ==================== ============
