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
6. ``release``: the slot becomes free, ``free`` rises, ``lost`` returns to 0
   and the read pointer advances. The ring counts the picture as delivered.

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

The pipeline has four stages in the memory clock and never stalls after the
select stage. Each operation names the channel it acts on. Bursts of the
decimated writers, reference readers and debug port name no channel and only
pass through.

=======  ===========================================================================
Stage    Work
=======  ===========================================================================
S        Chooses one operation among the eligible candidates and registers it.
R        Reads the channel table entry and the states of the slots at both pointers,
         and addresses the descriptor RAM at the read pointer.
D        Decides the outcome and forms every new field. Descriptor data arrives here.
W        Writes the slot and channel tables and the descriptor RAM, answers the
         capture writer, loads the offer into its cell and pushes bursts to the
         SDRAM controller.
=======  ===========================================================================

Operations:

===========  =========================  =============================================================
Operation    Source                     Eligible at S when
===========  =========================  =============================================================
take         capture writer ``c``       at the head of the writer's queue
write        capture writer ``c``       at the head, and a controller queue entry is free
end          capture writer ``c``       at the head, and ``writes_open`` of ``c`` is zero
abort        capture writer ``c``       at the head, and ``writes_open`` of ``c`` is zero
reclaim      channel ``c``              ``hold`` is set, the core reset has ended, ``reads_open`` is
                                        zero
offer        channel ``c``              ``hold`` is clear, the slot at the read pointer is committed
release      lane ``c``                 ``hold`` is clear and a release is waiting
read         lane ``c``                 ``hold`` is clear, a request waits, a queue entry is free
burst        other requesters           a request waits, a queue entry is free
===========  =========================  =============================================================

The S stage never selects an operation of channel ``c`` while another
operation of channel ``c`` is in R, D or W. This channel interlock is the only
stall of the pipeline, and there is no bypass. Every value that S, R and D read
has therefore been written back by the previous operation of the channel, and
the descriptor RAM is never read and written at one address in one cycle.
``writes_open`` and ``reads_open`` are the exception. They are counters that W
raises and the controller's completions lower in any cycle, and both changes
in one cycle cancel. Because an ``end`` or ``abort`` cannot leave S while the
channel's last ``write`` is still in R, D or W, a zero read at S is final.

A controller queue entry counts as used from the cycle its burst is selected,
so the W stage always finds room.

Candidates are served in this order, round-robin within each group:

1. capture writers (take, write, end, abort),
2. reclaim and offer,
3. releases,
4. read and write bursts of the lanes and the debug port.

A ring operation of a capture writer therefore waits at most 2 cycles for the
other capture writers and 3 cycles for the interlock. The channel interlock
limits a channel to one operation in 4 cycles, against about one capture burst
in 257 cycles and one read burst in 32.

The RTL (``paff_arbiter``) differs from this in two ways that add stalls and
no bypass. It makes the choice within each group one cycle before S, so its
channel interlock also covers the operation chosen for the next S, one cycle
longer than stated above. It offers the ten lane and debug requesters of group 4
one per cycle in turn instead of round-robin among those waiting. The models
check the pipeline as stated above, not these two differences. A longer
interlock only delays operations, so ownership, data and order hold, but the
fairness of group 4 is not checked by any model.

Four further RTL details change no stage and no stall. Each channel keeps two
flags, for a written slot at the write pointer and for a read slot at the read
pointer, and ring order gives the states of both slots from these flags,
``free`` and ``committed``, so no slot state is looked up. The take grant is
formed for every channel one cycle before R, which the longer interlock allows
because a channel's tables are unchanged from the cycle before S until its W.
The descriptor RAM is addressed while the operation is in S and its output is
registered at the end of R. The synchronized core reset is registered once
more, so ``hold`` and the reclaim follow it one cycle later.

Core reset
~~~~~~~~~~

The memory side sees the core reset through a ``cell_sync_bit`` with reset
value 1. While that bit is high, ``hold`` is set in every channel. ``hold``
resets the memory side of every lane-facing crossing cell (picture offer,
release, and the request and data FIFOs of the three lane requesters and the
debug port) and makes the S stage ignore their candidates. The offer held in
the cell is dropped and nothing from the lanes is taken, so no message crosses
the reset in either direction. An offer that reaches W after ``hold`` was set
is dropped in the same way, and its slot stays read until the reclaim. ``hold``
is set in every cycle in which the synchronized bit is high, and this takes
precedence over a reclaim clearing it.

Read bursts issued before the reset still complete, and their words are
dropped at the memory side. When the synchronized bit is low again and
``reads_open`` is zero, the channel's reclaim operation runs. It returns a read
slot to free, advances the read pointer, raises ``free``, adds one to
``missed_total`` and adds the slot's ``missed`` plus one to ``lost``, then
clears ``hold``. The descriptor at the read pointer is read for this in R.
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
21, every counter 0 and ``paused`` clear. The SDRAM controller's queue is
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
an error. The pipeline model puts the four stages, cycle by cycle, in place of
the message model's arbiter, with the channel interlock as the only stall and
no bypass. Both check the following.

* Ownership. A slot is written by one picture at a time and is never read while
  it is written. A slot is never freed while a read burst of it is open.
* Data. Every burst of a picture has completed before its commit, and every
  word the lane receives belongs to the picture it was offered.
* Order. For two pictures delivered one after the other without a memory reset
  between them, the second count minus the first minus one equals the missed
  field offered with the second.
* Tables. ``free`` and ``committed`` equal the counts of slots in those
  states, there is at most one written and one read slot and they sit at the
  pointers, the burst counters equal the bursts queued in the controller, and
  no offer is outstanding while ``hold`` is set.
* Progress. From every reachable state, once no further reset starts, the ring
  can return to all slots free with nothing in flight, the lane can finish a
  picture and capture can commit one.

==================  =====  ======  ======  ============  ============================
Model               Slots  Bursts  Resume  Writer queue  Resets
==================  =====  ======  ======  ============  ============================
message             2      2       1, 2    2             core and memory
message             3      2       2       2             core and memory
pipeline            2      2       2       1             core
==================  =====  ======  ======  ============  ============================

Picture counts and missed counts are kept modulo 4, so an error of four
pictures would not be seen. The models leave out the other two channels and
their interlock, the debug port and the decimated and reference traffic (the
pipeline model inserts a bubble at S in any cycle in their place), the size
fields of the descriptor, the saturation of the 16-bit counts, overlapping core
and memory resets, and pixel resets other than as aborts. The message model
lets the arbiter serve its messages in any order, and the pipeline model keeps
the priority order at S. The pipeline
model has no memory reset, which clears the pipeline with the tables.
