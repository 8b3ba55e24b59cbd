Protocol models
===============

The slot and commit protocol of eyre-phu is checked with two small Murphi models before its
RTL is written. The first follows the messages between lanes, one slice and the shader, with
resets, record credits and the epoch. The second follows one slice's interval port, slot bank
and resume window clock by clock. Both are checked exhaustively with rumur. They are run by
``make -f model/murphi/model.mk model``, which is not part of CI. It needs the Debian package
``rumur`` and a C compiler, builds in ``/tmp/h_murphi`` (``MODEL_BUILD``), uses two threads and
stops any run after five minutes.

Slot and commit messages
------------------------

``model/murphi/slot_protocol.m`` holds one slice with its slots, record queue, commit queue and
resume queue, the record port with its credit count, the commit port, a set of lanes and a shader.
A lane suspends into any free slot, and the slot is awaiting a commit from then on. Records leave
only while the port's credit count is loaded and above zero. The shader answers each record it
holds with a hit or a miss (``no_hit``), frees the buffer, and returns a credit pulse. It may also
send one duplicate of its last commit. The commit port drops a commit of the old epoch or one that
arrives before the credit load. The interval port grants a commit only to an awaiting slot,
clears the awaiting bit, updates ``t_max`` when the distance is accepted, and frees the slot, which
sends the lane back on the resume queue.

A reset can happen at any point. It toggles the epoch, clears the credit count and the loaded
flag, empties the slots and queues, and loses the lanes held in them. The shader then follows the
rule of the interface specification, section Configuration: it answers every record it still holds,
frees its buffers, and only then writes the full depth to RECORD_CREDITS. A load that is still
waiting at the commit port when a reset begins is accepted after it and serves the new epoch,
because no record can reach the shader between the load's issue and its effect.

=========================== ===== ========================================================
item                        size  note
=========================== ===== ========================================================
slots                       2     symmetric (scalarset)
lanes                       2     symmetric (scalarset)
shader record buffers       1     credit count 0 to 1
resets                      2     enough for the one-bit epoch to wrap
duplicate commits           1
distances and ``t_max``     0, 1  ``t_min`` is 0, so a distance is accepted when <= ``t_max``
record queue                2
commit queue in the slice   1
shader outbox               3     commits and the credit load, in order
=========================== ===== ========================================================

A message that its receiver does not expect stops the check with an error: a record when every
shader buffer is in use, a credit pulse that would raise a loaded count above the depth, a
resume for a lane that is not suspended or is from an earlier suspend of that lane, and a commit
granted to a slot that holds another record. The other checks are these:

* Each suspended lane is in exactly one slot or resume entry, and no two busy slots hold one lane.
* A lane resumes only after the shader answered its record, with ``t_max`` set to the accepted
  distance or unchanged.
* The loaded credit count, the buffers in use and the pulses in flight never exceed the depth.
* From every reachable state, a state in which every lane is running can be reached. A rule that
  gives up the remaining resets makes this hold without a reset.

A duplicate that reaches a slot after it was given to a new lane is taken as the new lane's
commit, as the interface specification says in section Commit. The model marks that lane's
record as robbed, lets its resume pass, and treats the robbed record's own commit as a duplicate
in turn. The data check is skipped for these lanes only.

Interval pipeline
-----------------

``model/murphi/interval_pipeline.m`` has one rule for one clock cycle. Its parameters are the
inputs of that cycle: a suspend offered, a commit sent for a held lane or a duplicate of the last
one, a resume credit returned, and the free slot the allocator picks. The tables are the busy
vector, the awaiting vector, the slot owners, the slot bank (holding the lane as its data), the
window reservation count and the window entries in fill order. The stages follow the plan:

===== =============================================================================
cycle work in the model
===== =============================================================================
3     suspend grant, allocation from the free slots
4     suspend slot bank write, or commit grant with the awaiting check and clear and
      a window reservation
5     commit slot bank read
6     read data registered, slot freed (seen by the allocator from the next cycle)
8     window fill
9     oldest filled entry picked and cleared when the resume port has a credit
10    resume output
===== =============================================================================

A suspend is granted only with a free slot and a commit only with a free reservation. When both
wait they alternate. Two slots, two lanes, two window entries, a commit queue of two, one suspend
input entry, one resume credit and one duplicate are modelled. The checks are:

* no suspend writes a slot whose data has not been read, and the read returns the owner's data,
* a slot is never freed twice nor while it awaits a commit,
* no commit is granted to a later lane of its slot, the duplicate race aside,
* at most one slot bank access a cycle,
* reservations never exceed the window and always cover the entries in use,
* resumes leave in the order of their commit grants,
* every lane can return to running from every reachable state, and no state is stuck.

Results
-------

Both passing runs report no error. Each failing run turns one switch off in a copy of the model
and must stop on the named error, so the checks are seen to fail.

=================== ============================ ============ ========= ==============================
model               switch turned off            states       time (s)  result
=================== ============================ ============ ========= ==============================
slot_protocol       none                         10,686,942   170-200   no error
interval_pipeline   none                         279,353      10-13     no error
slot_protocol       ACCEPT_DUPLICATE_RACE        1,693        below 1   another record's commit
slot_protocol       SHADER_ANSWERS_BEFORE_LOAD   13,136       below 1   another record's commit
slot_protocol       PULSES_LAND_BEFORE_LOAD      3,223        below 1   credit count above the depth
interval_pipeline   CHECK_AWAITING               2,518        below 1   lane resumed twice
=================== ============================ ============ ========= ==============================

Times are with two threads on a 15-core machine that runs other jobs. A failing run's state count depends on
how the two threads share the search, so it changes from run to run. The message model uses two
thirds of its time limit, so it must not grow.

Findings and decisions
----------------------

The one-bit epoch protects against a late commit across one reset only. After two resets the
epoch is back at its old value, and a commit for a record from before the first reset is accepted
if it arrives after the credit load. The failing run with SHADER_ANSWERS_BEFORE_LOAD off shows it:
the shader's load waits at the commit port across the second reset with an old commit queued
behind it, and that commit frees a slot that a new lane took. The drop of every commit before the
load, together with the shader's rule to answer its old records first, is therefore what keeps
old commits off new lanes. The epoch is a second guard for one reset.

A duplicate can resume a lane before that lane's record has left the unit, because the slot is
freed at the duplicate's grant. The record is still sent, and its commit lands on whichever lane
holds the slot next. This follows from the race the interface specification accepts, and it is
why the record queue must be bounded by the slice's record credits and not by the slot count.

Credit pulses the shader sent before its load must be counted, and ignored, before the load takes
effect. The pulse path is a few registers long and the load takes five edges, so this holds. If a
pulse landed after the load, the count would exceed the shader's depth (the failing run with
PULSES_LAND_BEFORE_LOAD off).

The commit grant must check the awaiting bit, not the busy bit. A slot stays busy for two cycles
after its first commit is granted. A duplicate granted in that time passes a busy check, reads the
slot again and resumes the lane a second time (the failing run with CHECK_AWAITING off). The plan
speaks of the busy bit, and the interface specification's awaiting bit is the one to build.

No suspend overwrites an unread slot. The interval port grants one access a cycle and each slot
bank access follows its grant by one cycle, so a suspend granted after a commit writes after that
commit's read. Freeing the slot one cycle earlier, at the read (``FREE_DELAY`` of 1), also passes
with 294,329 states, so freeing at cycle 6 keeps a cycle of margin.

These were decided in writing the models and are not stated by the interface specification:

* A configuration write accepted before a reset has no effect after it. The model treats the load
  as cancelled by the reset.
* A shader whose credit load is still waiting at the commit port when a reset begins does not send
  a second one. A second load while records are out would raise the count to the full depth again.
  This case is not checked by a failing run.
* The shader frees a record buffer only after answering its record. A shader that copies records
  out first holds more records than the model allows.

Testbench cases
---------------

Each counterexample is a directed test for the top testbench.

=== ============================================================================================== ================
id  case and expected outcome                                                                      run
=== ============================================================================================== ================
M1  A duplicate commit for slot S is held back until S is given to a new lane. The duplicate       ``+test=errors``
    resumes the new lane, and the new lane's own commit is dropped and counted in DROP_COUNT.
M2  A record from before the first of two resets is answered after both, with the shader's         ``+test=reset``
    commit sent before its credit load. The commit's epoch matches again, and it must still be
    dropped and counted in STALE_COMMITS.
M3  After a reset the shader sends its last credit pulse in the cycle before, and in the cycle of, ``+test=reset``
    its credit load. Exactly the loaded depth of records is sent before the next pulse.
M4  A duplicate commit follows its original on the same commit port with no suspend waiting, so    ``+test=errors``
    it reaches the interval port one cycle after the first grant. It is dropped and counted, and
    the lane resumes once.
M5  With every slot busy, a suspend waits at the interval port while the commit for one slot is    ``+test=fill``
    granted. The suspend takes that slot only after it is freed, and both lanes resume with
    their own data.
M6  A duplicate resumes a lane whose record is still in the record queue. The record is sent,      ``+test=errors``
    and its commit, taken for the slot's next lane, is accepted or dropped as in M1.
=== ============================================================================================== ================

What the models leave out
-------------------------

The message model has one slice, one record port and one commit port, so the steering between
home and partner slices, the order between commit ports and the resume port arbitration are not
in it. A suspend takes a slot at once, without the suspend queue. Resets are single steps, so
their minimum length and the two-edge reset pipeline are not modelled. Configuration reads, slice
enables and ECC are left out. The lane generation is counted modulo two, so a commit that lands on
the same lane exactly two suspends later is not told apart from its own. An earlier version with
two record buffers, distances 0 to 2 and four generations was stopped at five minutes after more
than 36 million states, which is why the sizes above are used.

The pipeline model assumes a record credit for every suspend, so the record credit stall is not
in it. The suspend input holds one entry and the window two, against 4 and ``RESUME_WINDOW`` in the
design, and there is one resume port with one credit. The slot pick is free among the free slots,
which covers the rotating pick. FP32 compare, the merge, ECC and the endpoint's epoch and load
checks are left out. The last are in the message model.
