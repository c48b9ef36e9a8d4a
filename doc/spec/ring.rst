The ring of each channel is kept by the bridge arbiter in the memory domain.
Three parties act on it: the channel's capture writer (memory domain), the
arbiter's slot pipeline, and the lane (core domain), which reaches the ring
through the picture interface and its full-resolution reader. The slot
pipeline is the only logic that changes the slot table and the channel table.
Every ring message and every burst request of the 13 requesters passes through
it, one per cycle at most.

Slot and channel tables
~~~~~~~~~~~~~~~~~~~~~~~

A slot is free, written, committed or read. Slots are taken, committed, offered
and freed in ring order, so from the read pointer onwards a channel holds at
most one read slot, then its committed slots, then at most one written slot at
the write pointer, then its free slots. An abort frees the slot at the write
pointer without moving it.

Slot table, one entry per slot (63 entries):

==================  =====  ==================  ================================================
Field               Bits   Storage             Written by
==================  =====  ==================  ================================================
``state``           2      flip-flops          take, commit, abort, offer, release, reclaim
``count``           32     descriptor RAM      commit (port picture count)
``missed``          16     descriptor RAM      commit (channel missed counter, saturating)
``width``           11     descriptor RAM      commit (``W``)
``height``          11     descriptor RAM      commit (``H``)
==================  =====  ==================  ================================================

The descriptor RAM is one ``cell_ram_dp`` of 70 bits by 128 words at address
``32 c + s``. It is written only by a commit and read only by an offer.

Channel table, one entry per channel:

=======================  =====  ============================================================
Field                    Bits   Meaning
=======================  =====  ============================================================
``write_pointer``        5      slot taken by the next picture start, 0 to 20
``read_pointer``         5      slot offered next or being read
``free``                 5      free slots, 0 to 21
``committed``            5      committed slots, 0 to 21
``paused``               1      capture paused by a full ring
``missed``               16     pictures missed since the last commit, saturating
``lost``                 16     pictures lost to core resets since the last release
``missed_total``         32     pictures missed since the last memory reset (``MISSED_TOTAL``)
``hold``                 1      lane side held after a core reset, see below
``writes_open``          4      capture write bursts issued and not completed
``reads_open``           4      full-resolution read bursts issued and not completed
=======================  =====  ============================================================

``free`` and ``committed`` always equal the number of slots in those states.
They feed ``RING_STATUS`` and the resume test, so no state count is formed at
run time. The two burst counters must hold the depth of the SDRAM controller's
command queue (at most 15).

Burst counters are kept per channel, not per slot. Only the slot at the write
pointer can have capture writes open, because an abort and a commit both wait
for ``writes_open`` to reach zero. Only the slot at the read pointer can have
reads open, because a lane reads one picture at a time.

Capture writer messages
~~~~~~~~~~~~~~~~~~~~~~~

The capture writer sends its messages in order through one queue to the
arbiter. A message waits at the head of the queue until the slot pipeline takes
it.

===========  ==================================  =======================================================
Message      Fields                              Sent when
===========  ==================================  =======================================================
``take``     resume level                        a start word is read from the capture FIFO
``write``    address, 32 words                   a row of the picture has 32 words ready for one burst
``end``      picture count, ``W``, ``H``         the end word of the picture is read
``abort``    none                                an abort word is read, or the FIFO flushes on a pixel
                                                 reset, while the writer holds a slot
===========  ==================================  =======================================================

The arbiter answers every ``take`` with ``granted`` and the slot index, or with
``skipped``. The writer sends nothing after a ``take`` until the answer
arrives. After ``skipped``, or without a slot, it drops every word up to the
next start word. It never sends ``write``, ``end`` or ``abort`` without a
granted slot, and never sends a partial burst. The SDRAM controller returns one
write completion per capture burst, in issue order, when its last word has been
written in the SDRAM.

Lane messages
~~~~~~~~~~~~~

===========  =============  ==================================================  =========================
Message      Direction      Fields                                              Crossing
===========  =============  ==================================================  =========================
``offer``    to the lane    slot, count, missed, ``W``, ``H``                   ``cell_handshake #(75)``
``read``     to the ring    address, words (full-resolution reader)             read request FIFO
``release``  to the ring    slot                                                ``cell_handshake #(5)``
===========  =============  ==================================================  =========================

An offer appears at the core side as ``picture_valid`` with its fields, and
``picture_ready`` takes it. A release is ``release_valid`` with
``release_slot``. The lane issues read bursts only inside the slot it has taken
and sends one release for it, after the last word of its last read burst has
been received. The offer's missed field is the slot's ``missed`` plus the
channel's ``lost``, saturating at 16 bits.

Normal operation
~~~~~~~~~~~~~~~~

1. ``take``: the slot at the write pointer is free, so it becomes written,
   ``free`` drops by one and the writer receives ``granted``.
2. ``write``: the burst goes to the SDRAM controller and ``writes_open`` rises
   by one. Each write completion lowers it by one.
3. ``end``: the slot pipeline accepts it only when ``writes_open`` is zero. The
   slot becomes committed, its descriptor is written with the picture count,
   size and the channel's ``missed``, ``missed`` returns to 0, ``committed``
   rises and the write pointer advances.
4. ``offer``: when the slot at the read pointer is committed and the lane side
   is not held, the pipeline marks it read, lowers ``committed`` and places the
   offer in the handshake cell. The slot counts as read from this point,
   whether or not the lane has taken the offer yet.
5. ``read``: each burst goes to the SDRAM controller and ``reads_open`` rises
   by one. It falls by one when the burst's last word leaves the controller.
6. ``release``: the slot at the read pointer becomes free, ``free`` rises,
   ``lost`` returns to 0 and the read pointer advances. The ring counts the
   picture as delivered.

A picture is thus committed only after every one of its write bursts has
completed, and a slot is offered only once, to one lane.

Skip, pause and resume
~~~~~~~~~~~~~~~~~~~~~~

A ``take`` is skipped when the slot at the write pointer is not free. The
picture is counted in ``missed`` and ``missed_total``, ``paused`` is set and
the pause event (code 3) is raised. While ``paused`` is set every ``take`` is
skipped and counted, unless ``free`` has reached the resume level carried by
the ``take``. That ``take`` clears ``paused``, raises the resume event (code 4)
and is granted as in normal operation. The pause is therefore only ever left
at a picture start.

Abort
~~~~~

The slot pipeline accepts an ``abort`` only when ``writes_open`` is zero. The
written slot then returns to free, ``free`` rises, and the picture is counted
in ``missed`` and ``missed_total``. The write pointer stays, so the next
``take`` receives the same slot. Waiting for the open writes keeps every write
in a slot owned by one picture. It delays the next ``take`` behind it in the
queue but never skips it, so a source that returns at a picture start still
loses nothing whole.

Slot pipeline
~~~~~~~~~~~~~

The pipeline has four stages in the memory clock, S, R, D and W, behind a
choice register, and never stalls after S. Each operation names the channel it
acts on. Bursts of the decimated writers, reference readers and debug port name
no channel and only pass through.

=======  ===========================================================================
Stage    Work
=======  ===========================================================================
Choice   Forms the candidates of every group from the tables, the sources and the
         interlock, and registers the winner of each group.
S        Takes the winner of the highest group that the controller queue lets go and
         registers it. The source sees its take in the next cycle.
R        Reads the channel table entry, both slot flags and the take grant. The
         descriptor RAM is addressed at the read pointer while the operation is in S.
D        Decides the outcome and forms every new field. Descriptor data arrives here.
W        Writes the slot and channel tables and the descriptor RAM, answers the
         capture writer, loads the offer into its cell and pushes bursts to the
         SDRAM controller.
=======  ===========================================================================

Operations:

===========  =========================  =============================================================
Operation    Source                     Candidate when
===========  =========================  =============================================================
take         capture writer ``c``       at the head of the writer's queue
write        capture writer ``c``       at the head (a controller queue entry is checked at S)
end          capture writer ``c``       at the head, and ``writes_open`` of ``c`` is zero
abort        capture writer ``c``       at the head, and ``writes_open`` of ``c`` is zero
reclaim      channel ``c``              ``hold`` is set, the synchronized core reset is low in this
                                        cycle and the one before, ``reads_open`` is zero
offer        channel ``c``              ``hold`` is clear in the next cycle, the slot at the read
                                        pointer is committed, the offer cell is ready
release      lane ``c``                 ``hold`` is clear in the next cycle and a release is waiting
read         lane ``c``                 its turn, ``hold`` is clear in the next cycle, a request
                                        waits (a controller queue entry is checked at S)
burst        other requesters           its turn and a request waits (queue entry checked at S)
===========  =========================  =============================================================

A channel has no candidate while one of its operations is in S, R, D or W, or
while a winner that S chooses from in the same cycle names it. The operation
that S takes is therefore never named by a winner of the next cycle, and S
checks its winner only against the controller queue. A winner that S does not
take stands down for one cycle. This channel interlock is the only stall of
the pipeline, and there is no bypass. Every value that the choice, R and D read has therefore been
written back by the previous operation of the channel, and the descriptor RAM
is never read and written at one address in one cycle. ``writes_open`` and
``reads_open`` are the exception. They are counters that W raises and the
controller's completions lower in any cycle, and both changes in one cycle
cancel. Because an ``end`` or ``abort`` cannot become a candidate while the
channel's last ``write`` is still in S, R, D or W, a zero seen by the choice is
final.

An operation in S at cycle ``t`` was a winner at ``t - 1`` and is in W at
``t + 3``, and its table writes are seen from ``t + 4``. The next operation of
the channel becomes a candidate at ``t + 4`` at the earliest, is the winner at
``t + 5`` and enters S at ``t + 6``, so the interlock limits a channel to one
operation in 6 cycles.

A controller queue entry counts as used from the cycle its burst is selected,
so the W stage always finds room.

Candidates are served in this order:

1. capture writers (take, write, end, abort), round-robin,
2. reclaim and offer, round-robin,
3. releases, round-robin,
4. read and write bursts of the lanes and the debug port, offered in turn, one
   of the ten requesters per cycle.

A ring operation of a capture writer therefore waits at most 2 cycles for the
other capture writers and 5 cycles for the interlock, against about one
capture burst in 257 cycles and one read burst in 32. A lane requester is
looked at every 10 cycles. The circuit of the choice, with its terms formed a
cycle earlier still, is given under "Bridge arbiter" in the memory section.

Core reset
~~~~~~~~~~

The memory side sees the core reset through a ``cell_sync_bit`` with reset
value 1. ``hold`` of every channel follows that bit two cycles later and stays
set while the bit is high, which takes precedence over a reclaim clearing it.
One cycle after ``hold``, the memory side of every lane-facing crossing cell
(picture offer, release, and the request and data FIFOs of the three lane
requesters and the debug port) is reset, and the choice already ignores their
candidates while ``hold`` is set in the next cycle. Each of these cells also
holds its memory side in reset while its core side is in reset, so the cells
are emptied as soon as the core reset starts, before ``hold`` is set. The offer
held in the cell is dropped and nothing from the lanes is taken, so no message
crosses the reset in either direction. A lane requester keeps offering the
request it has already loaded until ``hold`` resets it, so one more read burst
can be chosen after the core reset starts. Its words are dropped like those of
the bursts before it, and the reclaim waits for it. An operation chosen before ``hold`` was
set still runs through the pipeline. An offer that reaches W while its cell is
in reset is dropped, and its slot stays read until the reclaim. A release that
was chosen before its cell was emptied counts as delivered, and it frees the
slot at the read pointer, which is the slot that the lane released.

Read bursts issued before the reset still complete, and their words are
dropped at the memory side. When the synchronized bit has been low for two
cycles and ``reads_open`` is zero, the channel's reclaim operation runs. It
returns a read slot to free, advances the read pointer, raises ``free``, adds
one to ``missed_total`` and adds the slot's ``missed`` plus one to ``lost``,
then clears ``hold``. The descriptor at the read pointer is read for this in R.
A channel that holds no read slot runs the reclaim as well, which then only
clears ``hold``.
Offers start again after the reclaim. The reclaimed picture and the pictures
missed before it are thus reported in the next offer, and the record relation
between picture counts and missed counts still holds across a core reset.
``lost`` is cleared by a release and not by an offer, because an offered
picture can itself be reclaimed.

A picture whose release reached the ring before the reset counts as delivered.
If the lane had not written its record yet, that record is lost without a
missed count. Capture goes on through the core reset.

Memory reset
~~~~~~~~~~~~

A memory reset clears both tables: all slots free, both pointers 0, ``free``
21, every counter 0 and ``paused`` clear. It sets ``hold``, and the
synchronized core reset leaves its reset high, so every channel runs a reclaim
without a read slot before its first offer. The SDRAM controller's queue is
emptied, the capture writer drops everything up to the next start word, and
every crossing cell of the arbiter is flushed. The lanes see the reset through
their own ``cell_sync_bit`` (reset value 1), which resets the core side of the
picture interface cells. A lane drops the picture it holds when that bit goes
high and sends no release for it. The pulse lasts 320 memory cycles and 128
core cycles, so each side sees the other's reset before it ends.

Properties checked
~~~~~~~~~~~~~~~~~~

Two Murphi models in ``models/`` check this protocol (``make model``). The
message model has one channel with every message in a queue or a one-place
cell, and a message that its receiver does not expect in its present state is
an error. The pipeline model puts the slot pipeline of ``paff_arbiter`` in
place of the message model's arbiter, cycle by cycle: the choice register with
its interlock terms and the winners kept apart, S, R, D and W, the slot flags
at both pointers, the take grant formed before R and the registered core reset
and ``hold``. Both models check the following.

* Ownership. A slot is written by one picture at a time and is never read while
  it is written. A slot is never freed while a read burst of it is open.
* Data. Every burst of a picture has completed before its commit, and every
  word the lane receives belongs to the picture it was offered.
* Order. For two pictures delivered one after the other without a memory reset
  between them, the second count minus the first minus one equals the missed
  field offered with the second.
* Tables. ``free`` and ``committed`` equal the counts of slots in those
  states, there is at most one written and one read slot and they sit at the
  pointers, the slot flags agree with the slot states, the burst counters
  equal the bursts queued in the controller, and no offer is outstanding while
  ``hold`` is set.
* Progress. From every reachable state, once no further reset starts, the ring
  can return to all slots free with nothing in flight, the lane can finish a
  picture and capture can commit one.

==================  =====  ======  ======  ============  ======  ==============  ==================
Model               Slots  Bursts  Resume  Writer queue  Counts  Resets          Properties
==================  =====  ======  ======  ============  ======  ==============  ==================
message             2      2       1, 2    2             mod 4   core, memory    all
message             3      2       2       2             mod 4   core, memory    all but progress
pipeline            2      2       2       1             mod 4   core            all but progress
pipeline            2      2       2       1             mod 2   core            all
==================  =====  ======  ======  ============  ======  ==============  ==================

Picture counts and missed counts are kept modulo 4, so an error of four
pictures would not be seen, and modulo 2 in the progress run of the pipeline
model, whose order check is weaker for it. The pipeline model with progress at
modulo 4 runs past the limit of five minutes, so progress is judged at modulo
2 and the other properties at modulo 4 without the states that only progress
needs. The message model with 3 slots is run without progress for the same
reason, and its progress is judged with 2 slots.

The models leave out the other two channels and their interlock, the debug
port and the decimated and reference traffic, the size fields of the
descriptor, the saturation of the 16-bit counts, overlapping core and memory
resets, and pixel resets other than as aborts. The message model lets the
arbiter serve its messages in any order. The pipeline model has no memory
reset, which clears the pipeline with the tables. It also differs from the RTL
in these points, each of which only adds behaviours or leaves the checked ones
unchanged:

* In any cycle the round-robin may leave the channel without winners, and S
  may take the winner of any group or none. This stands for the other channels
  and requesters, for the cycles in which the lane's read requester does not
  have its turn and for the cycle after a capture write was held back by the
  queue, so the lane's reads compete in any cycle and neither the priority
  order nor the order of turns is checked. Fairness within group 4 is
  therefore not covered by any model.
* The sources may act at any point between two clock edges, which covers the
  message that takes part from its second cycle at the head and the lane
  eligibility sampled in the cycle before the turn.
* The controller queue is kept per requester, completions are counted at once
  instead of one cycle later, and the offer cell is ready as soon as the lane
  takes the offer.
* Every queued read request of the lane stays until ``hold`` resets the
  requester, where the RTL keeps only the request already loaded.
* The lane-facing cells follow ``hold`` at once instead of one cycle later. No
  offer or burst can reach W within a cycle of ``hold`` changing, so no
  operation sees the difference.
* The core reset may end as soon as ``hold`` is set, far sooner than the real
  pulse of 128 core cycles.
