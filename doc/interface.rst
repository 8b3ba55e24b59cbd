eyre-phu interface
==================

eyre-phu holds suspended ray-query lanes while the shader runs their procedural intersection.
A lane arrives on a suspend port, waits in a slot, is described to the shader by a record, and
leaves on a resume port once the shader's commit for it has been checked against the lane's
interval. This document gives what is seen at the ports and in the configuration registers,
exactly enough to build a testbench from. Timing figures count rising clock edges of ``clk``.

Data formats
------------

Lane state
~~~~~~~~~~

The state is 448 bits. eyre-phu reads and writes three fields and carries the rest unchanged.

========== ======== ===================================================
bits       field    use
========== ======== ===================================================
31:0       t_min    FP32, lower end of the ray interval
63:32      t_max    FP32, upper end; replaced by an accepted distance
71:64      hit_kind replaced by an accepted commit's hit kind
447:72     context  traversal context, carried unchanged
========== ======== ===================================================

Suspend and resume data
~~~~~~~~~~~~~~~~~~~~~~~

``sus<p>_data`` and ``rsm<p>_data`` are 464 bits: the state in bits 447:0 and the 16-bit warp and
lane tag in bits 463:448. The tag is opaque to eyre-phu and comes back unchanged.

Record
~~~~~~

A record is 384 bits on ``rec<p>_data``. Record port p carries the lanes held in slice p.

========== ========= ===========================================================
bits       field     value
========== ========= ===========================================================
9:0        slot      slot ID: slice (9:8), bank (7:6), entry (5:0)
10         epoch     the unit's epoch when the record was sent
11         status    0 for a lane record, 1 for a register read reply
27:12      tag       the lane's tag
383:28     state     state bits 355:0 (interval, hit kind and the first 284 context bits)
========== ========= ===========================================================

A register read reply has ``status`` = 1, the register address in bits 9:0, the epoch in bit 10,
the register value in bits 43:12, and zeros above.

Commit
~~~~~~

A commit is 64 bits on ``cmt<p>_data``.

========== ============ ==========================================================
bits       field        value
========== ============ ==========================================================
9:0        slot         slot ID of the record answered, or a register address
41:10      distance     FP32 hit distance, or register write data
49:42      hit_kind     hit kind to merge on an accepted hit
50         config       1: a configuration packet, not a lane commit
51         epoch        the epoch bit of the record answered
52         no_hit       1: the candidate was missed, resume the lane unchanged
53         read         with ``config``: read the register and reply on record port p
63:54      reserved     ignored
========== ============ ==========================================================

The shader sends exactly one commit for every lane record, hit or miss. A miss is sent with
``no_hit`` = 1 and any distance.

Slot word
~~~~~~~~~

Each slot bank word is 512 bits over the bank's two ``fakeram7_64x256`` macros (bits 255:0 in the
low macro, 511:256 in the high one). State group g (0 to 3) holds state bits 112g+111:112g as a
120-bit SEC-DED codeword in word bits 120g+119:120g, data in the low 112 bits and check bits in
the top 8. The tag codeword is 24 bits in word bits 503:480: tag in bits 15:0, arrival port in
bits 17:16 and six check bits above. Word bits 511:504 are written as zero. Each codeword
corrects any single flipped bit and detects any two.

The arrival port is stored as 0 for the slice's home port and 1 for its partner port. A decoded
value of 2 or 3 can only come from a corrupted word, and such a lane resumes on the home port with
``rsm_error`` set.

Top ports
---------

``p`` runs from 0 to 3. Port p's home slice is slice p, and its partner slice is slice p xor 1.

================== ===== ======= ============================================================
port               dir   width   use
================== ===== ======= ============================================================
clk                in    1       the one clock, 714 ps in mode func, 5 ns in mode shift
rst_n              in    1       synchronous reset, active low
scan_en            in    1       scan shift enable; 0 in mode func
scan_in            in    50      scan chain inputs
scan_out           out   50      scan chain outputs
sus<p>_valid       in    1       suspend offered
sus<p>_ready       out   1       suspend accepted when valid and ready are both 1
sus<p>_data        in    464     state and tag
rsm<p>_valid       out   1       resume offered
rsm<p>_ready       in    1       resume taken when valid and ready are both 1
rsm<p>_data        out   464     state and tag
rsm<p>_error       out   1       the lane's slot word had an uncorrectable error
rec<p>_valid       out   1       one record, one cycle
rec<p>_data        out   384     record
rec<p>_credit      in    1       one-cycle pulse: the shader freed one record buffer
cmt<p>_valid       in    1       commit offered
cmt<p>_ready       out   1       commit accepted when valid and ready are both 1
cmt<p>_data        in    64      commit or configuration packet
================== ===== ======= ============================================================

``sus<p>_data`` and ``cmt<p>_data`` are sampled only on an accepted transfer. ``rsm<p>_valid`` and
its data stay unchanged until the transfer is taken. ``rec<p>_valid`` is high for exactly one
cycle for each record.

Scan chains 10s to 10s+9 run through slice s, chains 40 to 44 through the endpoint and 45 to 49
through the top's own logic. In mode func ``scan_en`` is 0 and ``scan_in`` is not read.

Lane flow
---------

Suspend
~~~~~~~

An accepted suspend on port p goes to the home slice if it is enabled and has room, else to the
partner slice if that is enabled and has room and is not taken in that cycle by its own home
port. When port p's home slice is disabled, ports p and p xor 1 take turns at slice p xor 1
instead, so neither can starve the other. A port whose two slices are both disabled stops
accepting, and the lanes that it accepted before it closed go to its home slice. The slice takes a free slot, writes the interval (``t_min``, ``t_max``) to its
interval bank and the protected state to the slot bank, and sends a record on record port s.
Records of one slice leave in the order in which the slice accepted the suspends.

Commit
~~~~~~

An accepted commit is dropped without effect when its ``epoch`` differs from the unit's epoch, or
when record port s (s = slot 9:8) has not had its credit count loaded since the last reset. Both
are counted in STALE_COMMITS. Otherwise it goes to slice s, which checks at its interval port
grant that the slot is awaiting a commit. A slot is awaiting a commit from its suspend until its
first commit is granted, so a second commit for the same record is dropped and counted in
DROP_COUNT_s, as is a commit to a slot that was never given out. A duplicate that arrives after
the slot has been given to a new lane is not told apart from the new lane's commit.

The commit is accepted when ``no_hit`` is 0 and ``t_min`` <= distance <= ``t_max`` in FP32
order, with -0 equal to +0 and a NaN in the distance or either end never accepted. The ends
come from the interval bank, which holds the values written at the suspend. An accepted commit sets ``t_max`` to the
distance and ``hit_kind`` to the commit's hit kind. A commit that is not accepted, a miss
included, resumes the lane with its state unchanged. Either way the slot becomes free, and the
lane resumes on the port where it arrived.

Among lanes whose commits have been checked, a slice resumes the oldest first for each of its two
ports. Resumes of one slice for one port leave in the order in which their commits were granted.
Lanes of slice p and slice p xor 1 that share a resume port alternate when both are waiting, so
their relative order is free.

Latency and rate
~~~~~~~~~~~~~~~~

Latencies count register stages, as the pipeline tables of the specification do. The edge that
completes the input transfer loads the first stage, and the count runs up to and including the
edge that loads the output port register. The figures hold with no other traffic and all credits
available.

========================== ======= ===========
path                       cycles  limit
========================== ======= ===========
suspend to record          8       9
commit to resume           13      14
========================== ======= ===========

A handoff is one suspend, one record, one commit and one resume. With every port offered work
every cycle, commits returned promptly and resumes taken at once, the unit sustains two handoffs a
cycle. Each slice's interval bank serves one access a cycle, a suspend's write or a commit's
read. When both wait they take turns. A request that cannot be granted yet, a commit without a
window entry or a suspend without a free slot or record queue place, takes no turn.

Where requests meet
-------------------

================================================ ===========================================================================================
case                                             outcome
================================================ ===========================================================================================
suspends on ports p and p xor 1 for one slice    the home port wins; with the home slice disabled they alternate
commits from several ports for one slice         one a cycle, round robin over the ports; order between ports is free
commit for a slice that cannot take it yet       waits in the slice's 32-place commit buffer; the port's later commits for other slices go on
commit for a slice whose commit buffer is full   waits at its port's head, and the port's later commits wait behind it
suspend and commit at one interval bank          one a cycle; they alternate while both wait
resumes of two slices for one port               they alternate while both wait; order between slices is free
commit to a slot that is not awaiting a commit   dropped, DROP_COUNT_s counts it
duplicate commit                                 the first is used and the second dropped and counted
old-epoch commit                                 dropped, STALE_COMMITS counts it
commit before record credits are loaded          dropped, STALE_COMMITS counts it
configuration packet in traffic                  takes effect as given under Configuration; lanes are unaffected
record credit pulse in reset or before the load  ignored
================================================ ===========================================================================================

Configuration
-------------

A commit with ``config`` = 1 writes the register at address slot 9:0 with data from bits 41:10,
or, with ``read`` = 1 as well, reads it. A configuration packet ignores the epoch, ``no_hit``,
``hit_kind`` and the credit-load rule, and a lane commit ignores ``read`` and bits 63:54. Each
commit port holds configuration packets apart from lane commits, so a packet can take effect
before a lane commit that the same port accepted earlier. When several ports write one register
in the same cycle, the lowest port wins. A write takes effect in every partition from the fifth
edge after the one that accepted the packet.

A read reply goes out on record port p of the commit port p that carried the read, ahead of that
port's lane records, as soon as the port has a credit, and it takes one of the port's record
credits. The reply carries the register's value of the cycle after the read was accepted, so a read
accepted at least one edge after a write, on any port, returns the written value, and a write
accepted after the read does not show in it. The commit port goes on taking lane commits and writes
while the reply waits for a credit. A second read on that port waits for the first read's reply,
and the port accepts nothing more until then, so the shader keeps at most one read outstanding on
each commit port. A read must not be sent before the port's credits are loaded. Reading a
write-only register returns zero, and an unknown address reads zero and ignores writes.

========= ===================== ====== ======= ==================================================
address   register              access reset   bits
========= ===================== ====== ======= ==================================================
0x000     SLICE_ENABLE          RW     0xF     3:0, bit s enables slice s for new suspends
0x004+p   RECORD_CREDITS_p      W      0       7:0, loads record port p's credit count
0x008     ECC_INJECT            W      0       see below
0x010+s   DROP_COUNT_s          R      0       7:0, saturating count of dropped commits in slice s
0x014+s   ECC_CORRECTED_s       R      0       7:0, saturating count of corrected codewords
0x018+s   ECC_UNCORRECTABLE_s   R      0       7:0, saturating count of uncorrectable codewords
0x01C     STALE_COMMITS         R      0       7:0, saturating count of old-epoch and early commits
========= ===================== ====== ======= ==================================================

The counts may lag the events still in flight in the unit and are exact once it is idle.

A disabled slice takes no new suspends, and lanes already in it finish normally. It can still take
the lanes that its home port accepted before that port closed (section Suspend).

Record credits. Record port p sends a record only while its credit count is above zero, and each
record takes one credit. A ``rec<p>_credit`` pulse adds one. After a reset the count is zero and
pulses are ignored until the shader writes RECORD_CREDITS_p with the depth of its record buffer
for that port. The shader must first have emptied that buffer, sent the credit pulses for it and
sent the commits for every record it received before the reset. It then writes the full depth.

ECC_INJECT arms an error for the next slot word written in each selected slice, and the other
slices keep their arms. The write flips the selected bits of the stored codeword, and the slice's
arm is cleared.

======= ==================================================================================
bits    field
======= ==================================================================================
3:0     slice mask
6:4     codeword: 0 to 3 for state group g, 4 for the tag codeword
13:7    first bit to flip, within the codeword
20:14   second bit to flip
21      1: flip both bits (with equal bit numbers, that bit flips once); 0: flip only the first
======= ==================================================================================

A corrected codeword resumes the lane with correct data and counts in ECC_CORRECTED_s. An
uncorrectable codeword counts in ECC_UNCORRECTABLE_s, and the lane resumes on the port as read,
with the data as read and ``rsm_error`` set. An accepted hit is still merged into such a lane.
The counters count codewords, so one slot word can add up to five. A new ECC_INJECT write replaces an arm that has not
been used, a codeword number of 5 to 7 disarms without flipping anything, and a bit number past
the end of the codeword flips nothing.

Reset
-----

``rst_n`` is synchronous and active low, and must stay low for at least 4 rising edges. The top
registers it once and each partition once more. A reset empties every slot, queue and window,
returns every internal credit counter to its full value, sets SLICE_ENABLE to 0xF, clears the
status counters, the record credit counts and every ECC injection arm, and toggles the epoch.
The slot banks' contents are not cleared, since a slot is read only after it has been written.

The reset takes effect through the registers of its pipeline. Counting from the first edge at
which ``rst_n`` is sampled low, ``sus<p>_ready`` and ``cmt<p>_ready`` are 0 from the third edge,
and ``rec<p>_valid`` and ``rsm<p>_valid`` from the fourth, up to the second edge after the first
edge at which ``rst_n`` is sampled high. The ports accept transfers from the third edge after the
release on. ``rec<p>_credit`` pulses from the reset's first edge on are ignored until the port's
credit count is loaded again.

A lane held in the unit when a reset begins is lost, and so is a transfer accepted at the first or
second edge of the reset. Commits for records sent before the reset carry the old epoch or arrive
before the credit load, and are dropped.

Partition ports
---------------

The slice (``phu_slice``) and the endpoint (``phu_endpoint``) are hardened blocks. Every port
between levels is registered on both sides, and each link's credits are counted at its sender.

phu_slice
~~~~~~~~~

======================= ===== ===== ==================================================================
port                    dir   width use
======================= ===== ===== ==================================================================
clk                     in    1
rst_n                   in    1     reset from the top's reset register
scan_en                 in    1
scan_in                 in    10
scan_out                out   10
sus_valid               in    1     one suspend this cycle
sus_data                in    464   state and tag
sus_port                in    1     0: arrived on the home port s, 1: on the partner port s xor 1
sus_credit              out   1     pulse: one suspend queue place freed (4 places)
rsm_valid               out   1     one resume this cycle
rsm_data                out   464   state and tag
rsm_port                out   1     0: for port s, 1: for port s xor 1
rsm_error               out   1
rsm_credit              in    2     pulses: bit 0 for the (s, s) queue, bit 1 for the (s, s xor 1) queue (4 each)
rec_valid               out   1     one record this cycle
rec_data                out   380   state bits 355:0 (379:24), tag (23:8), slot bits 7:0 (7:0)
rec_credit              in    1     pulse: one place of this slice's record queue freed (6 places)
cmt_valid               in    1     one commit this cycle
cmt_data                in    49    no_hit (48), hit kind (47:40), distance (39:8), slot bits 7:0 (7:0)
cmt_credit              out   1     pulse: one commit queue place freed (4 places)
cfg_inject_valid        in    1     pulse: arm ECC injection in this slice
cfg_inject_word         in    3
cfg_inject_first        in    7
cfg_inject_second       in    7
cfg_inject_double       in    1
cfg_drop_count          out   8
cfg_corrected_count     out   8
cfg_uncorrectable_count out   8
======================= ===== ===== ==================================================================

phu_endpoint
~~~~~~~~~~~~

Toward slice s (s = 0 to 3) on the west edge, and the top's record and commit ports on the east
edge.

========================== ===== ===== =====================================================
port                       dir   width use
========================== ===== ===== =====================================================
clk, rst_n, scan_en        in    1
scan_in                    in    4
scan_out                   out   4
rec<s>_slice_valid         in    1     from slice s
rec<s>_slice_data          in    380   from slice s
rec<s>_slice_credit        out   1     to slice s
cmt<s>_slice_valid         out   1     to slice s
cmt<s>_slice_data          out   49    to slice s
cmt<s>_slice_credit        in    1     from slice s
rec<p>_valid, _data        out   ...   as at the top
rec<p>_credit              in    1     as at the top
cmt<p>_valid, _data        in    ...   as at the top
cmt<p>_ready               out   1     as at the top
cfg_slice_enable           out   4     SLICE_ENABLE, to the top's steering
cfg_inject_valid           out   4     bit s to slice s
cfg_inject_word            out   3     to every slice
cfg_inject_first           out   7
cfg_inject_second          out   7
cfg_inject_double          out   1
cfg_drop_count             in    32    bits 8s+7:8s from slice s
cfg_corrected_count        in    32
cfg_uncorrectable_count    in    32
========================== ===== ===== =====================================================

Reset of the partitions. The top's reset register drives every partition's ``rst_n``, and each
partition registers it again before use. A partition's valid, ready, credit and count outputs are
therefore 0 from the third edge at which its ``rst_n`` is sampled low up to the first edge after
the first at which it is sampled high, and it takes inputs from that edge on. The endpoint's
``cmt<p>_ready`` is 0 from the second edge, since the pin closes it one stage ahead of the
endpoint's own reset register. ``cfg_slice_enable`` is 0xF in that time, and the data outputs are
not cleared.
