The memory subsystem (``paff_memory``) contains the SDRAM PHY and controller,
the bridge arbiter with its 13 requesters, the three channel rings with their
capture writers, the debug port and the bus efficiency counters. The
controller, the arbiter, the capture writers and the slot tables run in the
memory domain. Every lane-side interface, the picture interfaces, the channel
register fields and the register bus slave are in the core domain, and every
signal between the two domains passes through a library crossing cell inside
``paff_memory``.        

Ports
~~~~~

Signals marked ``[c]`` are per channel (lane), packed as ``[2:0]`` arrays with
channel 0 in the lowest element. The requester signals follow the memory
requester table of the internal interfaces and the picture signals the picture
interface table.

================================  =====  ====  ======  ==============================================================
Port                              Width  Dir   Domain  Function
================================  =====  ====  ======  ==============================================================
``memory_clk``                    1      in            125 MHz memory clock
``memory_rst_n``                  1      in    memory  memory domain reset, released synchronously
``core_clk``                      1      in            50 MHz core clock
``core_rst_n``                    1      in    core    core domain reset, released synchronously
``sdram_clk``                     1      out   pad     forwarded memory clock
``sdram_cke``                     1      out   pad
``sdram_cs_n``                    1      out   pad
``sdram_ras_n``                   1      out   pad
``sdram_cas_n``                   1      out   pad
``sdram_we_n``                    1      out   pad
``sdram_ba``                      2      out   pad
``sdram_a``                       13     out   pad
``sdram_dqm``                     4      out   pad
``sdram_dq``                      32     io    pad
``capture_read_enable[c]``        1      out   memory  capture FIFO read request, taken while empty is low
``capture_read_data[c]``          36     in    memory  capture FIFO word, tag in bits 35:32
``capture_read_empty[c]``         1      in    memory  capture FIFO empty
``capture_stop[c]``               1      in    memory  pixel clock of port ``c`` seen stopped by its clock monitor
``capture_pixel_rst_n[c]``        1      in    pixel   reset of port ``c``, synchronized here for the writer
``full_read_*[c]``                             core    full-resolution reader (read signals of the requester table)
``reference_read_*[c]``                        core    reference reader (read signals of the requester table)
``decimated_write_*[c]``                       core    decimated writer (write signals of the requester table)
``picture_*[c]``                               core    picture interface of lane ``c``
``release_*[c]``                               core    picture interface of lane ``c``
``ring_resume[c]``                5      in    core    ``RING_RESUME`` register field
``ring_committed[c]``             5      out   core    committed slots (``RING_STATUS`` 4:0)
``ring_free[c]``                  5      out   core    free slots (``RING_STATUS`` 12:8)
``ring_paused[c]``                1      out   core    capture paused by a full ring (``PORT_STATUS`` bit 3)
``missed_total[c]``               32     out   core    ``MISSED_TOTAL``
``memory_ready``                  1      out   core    memory domain out of reset and SDRAM initialized
``memory_request``                1      in    ref     reset entry request of the reset controller (resets section)
``memory_drained``                1      out   memory  every bank closed after a request, cleared by the memory reset
``bus_request``                   1      in    core    register bus (see the register bus table)
``bus_write``                     1      in    core
``bus_address``                   16     in    core
``bus_write_data``                32     in    core
``bus_claim``                     1      out   core
``bus_answer``                    1      out   core
``bus_read_data``                 32     out   core
``bus_error``                     1      out   core
================================  =====  ====  ======  ==============================================================

The register bus slave claims ``BUS_CYCLES``, ``BUS_DATA_CYCLES`` and
``BUS_WINDOW`` (0x0008 to 0x000A) and the debug port registers (0x0300 to
0x0303). The channel register block answers ``RING_STATUS`` with status 3 while
``memory_ready`` is low, and a lane treats a low ``memory_ready`` as a memory
reset (it aborts its picture and clears reference-valid).

``ring_committed``, ``ring_free``, ``ring_paused`` and ``missed_total`` are
snapshots of the memory-side channel tables, carried through a handshake and
renewed about every 10 core cycles. They hold their last value while the
memory domain is in reset and show the cleared tables (21 free) once it
restarts. A pause shorter than the renewal period is not seen, which cannot
happen because a pause lasts at least until the next picture start.

SDRAM controller
~~~~~~~~~~~~~~~~

The controller (``paff_sdram_controller``) runs the SDRAM with a burst length
of 8, sequential order and CAS latency 3 (mode word 0x033). Every burst of a
requester, 1 to 64 words inside one SDRAM row, is cut into column commands on
8-word boundaries. A column command is issued every 8 cycles, so a 32-word
burst takes 4 commands and a 64-word burst 8, and the command bus is free in
7 of 8 cycles for activates and precharges of other banks. Words of a column
command outside the burst are masked with ``DQM`` on writes and dropped on
reads. Auto-precharge is never used.

The controller holds two bursts. Burst A is moving data, and burst B waits
behind it. A burst from the arbiter's queue first enters an input register,
which is loaded whenever it is empty and hands its burst to B in any cycle
in which B is empty and initialization has ended. The queue's pop therefore
depends on the input register's valid flag alone, and B's enables depend on
controller state only. The flag is kept in three flops with the same next
state, each formed from its own value. The queue's copy drives only the
arbiter's pop, the fields' copy the load of the register's fields, and the
third B's load, so that no path from a flag back to itself crosses the die
twice. A simulation check compares the three in every cycle. The register adds one cycle to a burst that finds B
empty, and none to a burst that waits behind B.

B's fields follow the input register in every cycle in which B is empty and
hold from the cycle in which B takes a burst, so their enable is B's valid
flag, a flop, and not the accept condition. Every use of B is gated by that
flag, and a simulation check compares B's fields with those of the accepted
burst in every cycle in which B is valid. B's valid flag is kept in two
flops with the same next state, each formed from its own value: one drives
the issue logic at the pins and B's bank, select and row compare, the other
only the enables of B's remaining fields, which may sit towards the arbiter,
and a simulation check compares the two in every cycle. B's row is held twice. One copy
feeds the row compare, the open rows and the command stage, which sit at the
pins, and the other feeds A. The first copy is reset and the second is not,
which also keeps synthesis from merging them.

While A transfers, B's bank is precharged and activated in free
command slots when B's bank differs from A's, so a change of bank costs no data
cycle. Rows stay open until a burst needs another row of the same bank or a
refresh closes all banks. A burst that hits the open row of its bank needs no
activate at all.

Every command has a candidate flag that is registered one cycle before it is
used, with each timer taken as it will be in the next cycle. The candidates
contain the row hit, the bank state, the burst's valid flag, the refresh
request, the initialization state and the order of A's own commands, so a
command is issued from its candidate and the ``quiet`` flag, which is low in
the cycle after every change of the banks or the bursts, because the
candidates are only valid while nothing changes. The flag is a register ANDed
with the complement of a second one that marks a new burst in the cycle
before, so the input register's valid flag reaches the issue logic only
through a register. Every command, every promotion of B to A and every new
burst is therefore followed by one cycle without a command. At most every other cycle carries a command, which
still leaves three activates or precharges between two column commands. B
yields to A through a further register that is set when A has a command
ready. The row compares of both bursts against the four open rows are
registered one cycle before the candidates, so every activate, promotion and
new burst is followed by two cycles without a command. This costs no data
cycle after an activate of A's bank, which waits ``tRCD`` anyway, or after a
promotion, which waits for the 8 cycles between column commands. The refresh
tick and the refresh request are each registered once more, which postpones a
refresh by two cycles.

The promotion of B to A is a register as well, loaded with its next state
(A empty or finishing in this cycle, B loaded or held, no refresh request), so
the enables of A's registers start from a flop and not from the issue choice
of the same cycle. It takes the same value as before in every cycle, and a
simulation check compares it with A's and B's valid flags and the refresh
request.

The compare for A's last column command and the word mask of A's next column
command are also registered in every cycle. Their terms change only at a
column command or a promotion, and the next column command comes at least two
cycles later.

On a read, the word mask of a column command is loaded into a shift register
with the command's first word and shifted by one place with every word, so the
flag that keeps or drops a word and the flag of the burst's last word come
from its two lowest bits and not from a selection by the word count. A
simulation check compares both flags with that selection in every cycle.

The timing parameters are cycles of 8 ns. They are assumed datasheet figures
for a 32M x 32 SDR SDRAM of the 143 MHz class at CL 3, and are parameters of
the controller.

==============================  ======  ==========================================
Parameter                       Cycles  Use
==============================  ======  ==========================================
``T_RCD`` (assumed)             3       activate to read or write
``T_RP`` (assumed)              3       precharge to activate or refresh
``T_RAS`` (assumed)             6       activate to precharge
``T_RC`` (assumed)              8       activate to activate, same bank
``T_RRD`` (assumed)             2       activate to activate, any bank
``T_WR`` (assumed)              2       last write word to precharge
``T_RFC`` (assumed)             10      refresh to activate or refresh
``T_MRD`` (assumed)             2       mode register set to activate
``INIT_CYCLES`` (assumed)       25,000  power-up wait of 200 us before the first command
``REFRESH_INTERVAL``            960     one refresh request per 7.68 us
==============================  ======  ==========================================

Derived command spacing:

==================================  ======  ================================================
Rule                                Cycles  Reason
==================================  ======  ================================================
read to read, write to write        8       one command per 8-word burst
write to read                       8       the write burst has ended, read data follows CL
read to write                       13      8 + CL + 2, two idle data cycles for the bus turn
read to precharge, same bank        8       the precharge may not cut the last read words
write to precharge, same bank       9       7 + ``T_WR``
==================================  ======  ================================================

Refresh
^^^^^^^

A timer raises one refresh request every 960 cycles and counts requests that
are not served yet. While a request is pending, no new burst is started. The
controller finishes burst A, precharges all banks, issues one refresh and goes
on. A request waits at most for one burst (9 commands, about 90 cycles), so the
refresh rate of 8,192 per 64 ms (one per 976 cycles) is met on average and no
single refresh is late by more than two intervals.

Initialization
^^^^^^^^^^^^^^

After a memory reset the controller holds ``CKE`` low for 128 cycles, then
issues NOPs until 25,000 cycles (200 us) have passed, then a precharge of all
banks, 8 refreshes and the mode register set, and waits ``T_MRD``. The memory
domain counts as in reset until this sequence ends, so ``memory_ready`` rises
about 200 us after the memory reset is released. The capture writers drop every
capture FIFO word until then, and the debug port and ``RING_STATUS`` answer
with status 3. An SDRAM that was running when the memory domain was reset goes
through the whole sequence again, and its contents are lost. Once its first
initialization has ended, the controller precharges all banks at cycle 130
after every later reset, whatever started it. The first initialization after
configuration issues no command before the wait.

Reset entry
^^^^^^^^^^^

The drain request (``memory_request``) enters the memory domain through a
``cell_sync_bit`` on the controller's own reset. While it is set, the register
that marks a change of the banks (``row_changed``) is held set, so ``quiet``
stays low from the second cycle of the request and no candidate is issued. A
separate candidate for the drain precharge is registered once no command was
issued in the cycle before, every bank's ``precharge_done`` and
``activate_done`` flags are set, ``CKE`` is high and the first initialization
has ended. Its PRECHARGE ALL enters the first command stage directly, and the
controller sets ``memory_drained`` 8 cycles later. Bank state and timers are
not updated, because the memory reset follows. Before the first
initialization has ended ``memory_drained`` is set at once. The timing at the
pins is given in the resets section (Memory reset entry).

Command and data timing
~~~~~~~~~~~~~~~~~~~~~~~

The controller decides a command in cycle ``t``. The command passes four
registers in the controller and reaches the D input of the I/O cell register in
cycle ``t + 4``, and the pad in ``t + 5``. The first register holds the issue
flags with the bank, row and column of the command, and the pin code, bank and
address are formed from them into the second. The four stages line up the write
data: the word for a write command is fetched from its requester in ``t + 1``,
leaves the requester's memory in ``t + 2``, is registered next to that memory,
passes the multiplexer of the arbiter in ``t + 3`` and is registered for the
I/O cell together with its command. Words 1 to 7 follow one per cycle. The
register after each memory keeps the slow memory output (about 5 ns at speed
grade 7) off every path with logic. For the staging buffers of the capture
writers and the descriptor memory it is the output register of the block RAM,
and the capture FIFOs are read through theirs (video port section).
The write data FIFOs of the decimated writers read their block RAM ahead
through its output register into staging registers (library cells of the
internal interfaces). A fetched word is popped in the next cycle, in which the
FIFO shows it from a register, and it reaches the multiplexer of the arbiter
in ``t + 3``.
The multiplexer is an or of its sources. Each decimated writer's word and the
debug word are registered next to their sources and cleared there unless
their tag is fetched, and each capture writer's word is gated by a select
registered one cycle earlier, so no tag is decoded on the data path. The
fetches of the capture and decimated writers come from registers of the
controller, one for each of their six tags, with the same next state as the
write pop ANDed with the tag, so no tag is decoded on the fetch path either. A
tag of no write requester selects the debug word. In simulation the former selection
by the binary tag is kept and compared with the multiplexer's output in every
cycle.

The controller is written for a forwarded clock that rises in the middle of the
memory cycle, so the SDRAM samples the command that left the I/O register at
the start of cycle ``t + 5`` half a cycle later. For a read in cycle ``t``, word
0 leaves the SDRAM 2 cycles plus ``tAC`` after that edge and is captured by
the input register of the I/O cell at the start of cycle ``t + 9``. The
controller takes it from the I/O cell in that cycle (``READ_CAPTURE = 5``
cycles after the command reached the I/O cell) and hands it to the requester
in ``t + 10``. A write burst's completion is signalled in the cycle in which
the SDRAM takes its last word (``t + 12`` for the last write command).

I/O timing budget
^^^^^^^^^^^^^^^^^

Every SDRAM output, output enable and input is registered in its I/O cell, so
the budget has no path through the fabric. Figures marked assumed are not
taken from a datasheet and must be replaced by the vendor's figures for the
I/O standard and drive strength that the pin plan sets.

==============================================  =================  =========
Figure                                          Value (ns)         Source
==============================================  =================  =========
clock period                                    8.0
I/O register clock to pad, data and command     2.5 to 3.5         assumed
output DDR clock to pad, forwarded clock        2.5 to 3.5         assumed
skew between the two above                      0.3                assumed
board flight time, each way                     0.3 to 0.6         assumed
SDRAM input setup ``tIS`` and hold ``tIH``      1.5 and 0.8        assumed
SDRAM access time ``tAC`` (CL 3)                5.4                assumed
SDRAM output hold ``tOH``                       2.7                assumed
I/O input register setup and hold at the pad    0.5 and 0.5        assumed
==============================================  =================  =========

Commands and write data leave the I/O registers at a memory clock edge and
the SDRAM clock rises half a period (4.0 ns) later, after the same kind of
output path. Setup and hold at the SDRAM are both 4.0 ns less the output skew
and the difference of the flight times, 3.4 ns at worst, against 1.5 and
0.8 ns.

Read data is valid at the FPGA pad from ``25.4 + y`` to ``30.7 + y`` ns after
the edge that launched the read command from the I/O register, where ``y`` is
the forwarded clock's delay plus both flight times (``4 + 16 + tAC`` and
``4 + 24 + tOH``). With the figures above ``y`` lies between 3.1 and 4.7 ns, so
the window is at worst 30.1 to 33.8 ns and the input register samples at
32 ns, four cycles after the launch, with 1.4 ns of setup and 1.3 ns of hold
margin. Sampling at 32 ns works for any ``y`` from 1.8 to 6.1 ns. Outside that
range ``READ_CAPTURE`` must change by one cycle.

The bus turn from read to write leaves the SDRAM's ``tHZ`` (assumed 5.4 ns)
after its last read word before the FPGA drives, because two idle data cycles
separate them. From write to read the CAS latency leaves three idle cycles.

The PHY forwards the inverted clock (``cell_io_clock_out`` with ``INVERT``
set, the output DDR cell with its two data inputs swapped). An in-phase clock
would make the SDRAM sample at the edge at which the next command leaves the
I/O registers, with about 0 ns of hold against 0.8 ns, and the read window
would hold no sampling edge for most values of ``y``.

Bus efficiency
~~~~~~~~~~~~~~

The efficiency is the share of memory cycles that carry a data word. Idle data
cycles come from three causes:

========================================  ============================================
Cause                                     Idle data cycles
========================================  ============================================
direction change, read to write           2
direction change, write to read           3
next burst in another row of the same     6 (read to read), 7 (write to write), 3
bank (bank conflict)                      (read to write), 10 (write to read)
refresh                                   about 17 per refresh, one per 960 cycles
========================================  ============================================

A change of bank or a hit in an open row costs nothing, because the next
burst's bank is prepared during the current transfer.

At ten pictures per second per lane the bursts per second are:

===============================  ======  ==============  ==============
Traffic                          Words   Bursts (M/s)    Data cycles (M/s)
===============================  ======  ==============  ==============
capture writes                   32      1.458           46.65
full-resolution reads            32      0.516           16.52
decimated writes                 64      0.061           3.92
reference reads                  64      0.061           3.92
total                                    2.097           71.01
===============================  ======  ==============  ==============

Writes are 72.4 % of the bursts (``p_w``) and reads 27.6 % (``p_r``). Taking
the order of bursts as random, a direction change follows a burst with
probability ``2 p_w p_r = 0.40``, at 2.5 idle cycles on average, which is 1.00
cycle per burst. Taking the bank of the next burst as random and ignoring row
hits, a conflict follows with probability 1/4 at 5.7 idle cycles weighted by
the four direction pairs, 1.43 cycles per burst. A burst then costs
``33.9 + 1.0 + 1.4 = 36.3`` cycles for 33.9 data cycles on average. Refresh
takes 17 of every 960 cycles (1.8 %). The expected efficiency is::

   (1 - 0.018) x 33.9 / 36.3 = 91.6 %

against 56.8 % for ten pictures per second and 61.7 % for 4.0 M cycles per
picture. Row hits of the sequential capture and strip traffic make the real
figure higher. The unit testbench measures it with the registers
``BUS_CYCLES`` and ``BUS_DATA_CYCLES`` while all three ports capture and the
lanes read behind them, so the lanes fill every cycle that capture leaves. With
1920 x 64 pictures it measured 92.9 % over 250,000 cycles, and the controller
testbench measured 91.0 % on the random burst mix of the table above, with
the counter that counts both words of a cycle in which a read and a write word
meet (90.7 % with the counter of release 2.0). The memory testbench's 92.9 %
was measured with that former counter and was not measured again.

Bridge arbiter
~~~~~~~~~~~~~~

The arbiter (``paff_arbiter``) contains the slot pipeline of the ring protocol
section with its four stages, its candidate order and its channel interlock,
and feeds the controller through a queue of two bursts. A queue entry counts
as used from the cycle in which S selects its burst. The queue is a ring. W
writes the entry at the write slot under a one-hot enable that D registers,
and the controller reads the entry at the read slot, so a pop moves only the
read slot and the count and reaches no entry. A simulation check compares the
head with a queue that shifts its entries on every pop. Each burst carries a tag
that names its requester, so that write data is fetched from it and read data
and completions return to it.

=======  ========================================  =============================
Tag      Requester                                 Operation at S
=======  ========================================  =============================
0 to 2   capture writer of channel 0 to 2          take, write, end, abort
3 to 5   full-resolution reader of lane 0 to 2     read
6 to 8   decimated writer of lane 0 to 2           burst
9 to 11  reference reader of lane 0 to 2           burst
12       debug port                                burst (one word)
=======  ========================================  =============================

The descriptor memory is a ``cell_ram_dp`` of 70 bits by 128 words with its
output register, because the address ``32 c + s`` of the ring protocol section
reaches 84 for channel 2. It is read while an offer or reclaim is in S, and the
output register holds the descriptor through D, so that a read by the next
operation cannot replace it before D uses it. An operation never reads the
descriptor that W writes in the same cycle, because the interlock keeps an
offer or reclaim of that channel out of S.

Each lane requester has three ``cell_fifo_async`` crossings: a request FIFO of
4 entries, a data FIFO of 128 words and, for the decimated writer, a
completion FIFO of 16 tokens. A read burst is eligible only when its words fit
into the read data FIFO together with the words of its bursts already issued
(the FIFO's pessimistic write level plus the reserved words). A write burst is
eligible only when all its words are in the write data FIFO beyond the words
of bursts already issued, and when its completion token has room. The write
data FIFO shows its oldest word and stages a word three memory cycles after it
counts it, which is far less than a burst needs from its eligibility to its
first fetch. A simulation check in the requester fails if a fetch finds the
word counted but not yet staged.

A requester's FIFO levels and reserved words are summed into registers, and its
eligibility is registered after them before S sees it. A write requester pops a
fetched word from its FIFO one cycle after the fetch and counts it against its
reserved words in the same cycle. Its completion tokens are summed one cycle
before they are compared, which can miss the take of that cycle, so a write
burst is eligible only while at most 13 tokens are counted, and at most 15 are
ever open in a FIFO of 16. The head of the request FIFO is popped in the cycle
after S takes it, and the requester stays ineligible for three cycles after a
take while its head and the sums are renewed. A lane requester can so be taken
at most every fourth cycle, which is far above the rate of one burst of 32 or
64 words.

To reach the clock, the choice within each candidate group is made one cycle
ahead of S and registered with the winner's channel in one-hot form. The
capture writers, the ring operations and the releases are chosen round-robin
among their three channels. The ten lane and debug requesters are offered in
turn, one per cycle, so each is looked at every 10 cycles, which the
controller queue hides because a burst takes at least 32 cycles. A channel
takes part in the choice only if the interlock and ``hold`` will let it go in
the next cycle and no winner that S chooses from in this cycle names it. The
operation that S chooses is therefore never named by a winner of the next
cycle, and S takes the winner of the highest group that can go after checking
only the queue. Because the winners
see the tables one cycle late, the channel interlock lasts one cycle longer
than in the ring protocol section: a channel stays busy while its operation is
in S, R, D or W and in the cycle after W. This adds a stall and no bypass, so
the properties checked on the protocol model still hold, and a channel can
start one operation in 6 cycles, as the ring protocol section derives.

The terms of the candidates are themselves registered one cycle before the
winners are formed. The channels in R, D and W, ``hold``,
``writes_open`` and ``reads_open`` at their limits, and the slot flags of an
offer are formed from the state the tables will have in the winners' cycle,
so these terms are exact. The following cycle-level changes against the slot
pipeline of the ring protocol section result from the terms sampled one cycle
early and from the winners kept apart:

* A capture writer's message takes part in the choice from the second cycle
  it is at the head of its queue. A message keeps its kind until its take, and
  the interlock covers its channel until the take has cleared it, so the
  sample is never stale for a channel that can be chosen.
* A lane requester's eligibility and burst fields are sampled together in the
  cycle before its turn, so a burst that becomes eligible in the cycle of its
  turn waits for the next turn. A requester stays ineligible for three cycles
  after a take and its next turn comes 10 cycles after the last, so the sample
  is current.
* The debug request is offered only when it was valid in the cycle before its
  turn as well.
* A winner that S does not take stands down for one cycle, because its channel
  is kept out of the next winners of every group. A full-resolution reader
  whose turn comes while a winner names its channel waits for its next turn.
* In the cycle after a capture write was held back by a full queue, no lane
  burst is taken, so that lane bursts never take the queue entry that a
  capture write waits for.

A release, the ``offer_ready`` of a picture interface and the core reset are
used as they are in the winners' cycle, because a crossing in reset drops them
without a take. ``hold`` of the next cycle is a register of its own, formed
from the synchronized core reset and a reclaim in D, so it equals the ``hold``
of the ring protocol section one cycle ahead.

A channel is kept out of the next winners by three registers, so that no gate
follows a pick or the choice of S before its register. ``selected`` holds the
channel of the operation in S, ``winner_ring_hot`` that of the ring winner, and
``excluded`` the channels in R, D and W together with those of the capture and
release winners and of the offered full-resolution reader. ``release_blocked``
holds ``excluded`` and ``hold`` of the next cycle for the releases. The ring
candidates wait for ``offer_ready``, whose path starts at the acknowledge
synchronizer of the offer cell, and the ring pick takes four LUT levels from
there to the winner registers in the out-of-context netlist and five in the
full-device netlist. Whether the ring winner is a reclaim is not registered
behind the pick. Each channel's readiness for a reclaim is registered beside
the one-hot winner instead, and S selects it with the winner. The fields of the
lane requester in turn are an and-or of the one-hot turn. S decides from the
winners alone whether a burst goes to the queue, and ``queue_free`` gates that
decision last. None of these forms changes what is seen at the arbiter's ports
in any cycle. In simulation the former forms are kept beside them and compared
in every cycle: one register for the channels kept out besides S, the reclaim
flag registered behind the pick, the fields selected by the binary turn and the
queue decision taken after the choice of the group.

S copies the fields of every winner without waiting for the choice, and R
selects those of the chosen group. A message stays unchanged at its source
until the take arrives. A release carries no field, because it frees the slot
at the read pointer. The takes are formed from the S registers, so a source
sees its take two cycles after the choice. The interlock keeps a capture
writer, a ring operation or a release of the same channel from being chosen
again before then, and a lane requester is not offered again for 10 cycles.
Write completions of the capture writers and read completions of the
full-resolution readers are registered before ``writes_open`` and
``reads_open`` count them, which keeps a counter high for one cycle more. A
lane burst that is not a channel operation carries its lane as channel number,
so that every read of the channel tables is in range, and an assertion checks
this in every cycle of a simulation.

A simulation check compares the slot that the lane released, sampled from the
release cell in the cycle in which the release wins, with the read pointer when
the release reaches W. The slot is sampled at the winner because a core reset
that starts between the winner and S empties the cell, while the release still
goes through. The check therefore fires on every release of a slot other than
the one at the read pointer, and on none across a core reset. The memory unit
tests contain a case with a core reset timed into that window.

The grant test of a ``take`` and the incremented missed total are formed for
every channel in every cycle, one cycle before R, from the channel table and
the resume level at the head of the writer's queue. R selects the channel's
result and decodes the operation, the grant and the read flag into one select
per table field, and D only selects among the outcomes. These values are current
because the interlock leaves a channel's table unchanged from the cycle before
S until the operation's W. S keeps a take and a reclaim as one-hot channel
flags beside the operation, and an abort and a release as flags of their own,
so R decodes each channel's grant and read flag against these flags without
first selecting them by the channel number. The flags are loaded together
with the operation and hold with it while S is empty, so R forms the same
decode in every cycle as from the operation. D registers three write enables
per channel for W, so W writes the tables from these registers alone. In
simulation the former decode from the operation and the channel number and
the former enables from W's valid flag, channel and selects are compared with
the registers in every cycle.

==========================  =====  ===========================================================
Register                    Stage  Contents
==========================  =====  ===========================================================
``s_take_hot``              S      channel of a take, one-hot
``s_reclaim_hot``           S      channel of a reclaim, one-hot
``s_abort``, ``s_release``  S      the operation is an abort, a release
``w_table_hot``             W      channel whose table entry W writes, one-hot
``w_write_state_hot``       W      channel whose flag at the write pointer W writes, one-hot
``w_read_state_hot``        W      channel whose flag at the read pointer W writes, one-hot
==========================  =====  ===========================================================

The slot states at the two pointers are not looked up in a slot table. Each
channel keeps a flag for a written slot at the write pointer and one for a
read slot at the read pointer. In ring order the slot at
the write pointer is free exactly when no slot is written and ``free`` is not
zero, and the slot at the read pointer is committed exactly when no slot is
read and ``committed`` is not zero. In simulation the full slot table is kept
beside the flags and checked against them in every cycle from the first
reset on.

Capture writer
~~~~~~~~~~~~~~

Each capture writer (``paff_capture_writer``) reads its capture FIFO at most
every fourth cycle, 31.3 M words per second against the port's 18.6 M during a
line, and keeps the word in a register while it decides. A read takes a word
in a cycle in which ``capture_read_enable`` is high and ``capture_read_empty``
is low, and the word is on ``capture_read_data`` in the next cycle. The read
enable is a register that the writer forms a cycle ahead and that may be high
while the FIFO is empty. Both the enable and the port's empty flag therefore
leave a flop, and no path runs from the port to the writer and back within one
cycle. The writer takes a word in exactly the cycles of the former
combinational enable (empty low, no word held, no read in the cycle before),
which a simulation check compares in every cycle. The enable and
``capture_stop`` are registered in the writer before the decision, and the
decision is registered and acts in the next cycle, in which no decision is
taken. The word's tag is decoded into one flag per kind as the word is
loaded, and the decision is an and-or of these flags and the writer's state,
which a simulation check compares with the former selection by the tag in
every cycle. It
collects pixel words in a staging buffer of 128 words (4 bursts), sends a
``write`` message for every 32 words of a row, and gives the controller the
words in burst order when their write commands are issued. The staging
memory reads the word at its read pointer in every cycle, and a fetch only
steps the pointer, so the fetch, the controller's pop register for the
writer's tag, does not enable the block RAM beside the port; the fetched word is in the output
register two cycles after the fetch, as before. On silicon this costs one
read of the 128-word memory a memory cycle. The fill of the
buffer is registered and compared with 126 in the next cycle, so the space
flag trails the pointers by two cycles. Because a store decision is followed
by a cycle without one, at most two words are stored unseen and at most 128
words are held. A simulation check stops on a fill above 128.

The start word carries only the picture count, so the writer learns the
picture size from the words. The first row of a picture is frame row 0 at the
slot base. ``W`` is four times the number of pixel words before the second line
word, and ``H`` is the last line word's frame row plus one. The address of row
``r`` is the slot base plus ``r W / 4`` words, formed by a shift-and-add over
12 cycles while the writer holds the next pixel word. The slot base of global
slot ``g = 21 c + s`` is ``518,400 g`` words.

The pixel reset of the port flushes the FIFO. The writer sees it through a
synchronizer of its own and aborts the picture whose slot it holds or has
asked for, as soon as no message of its own is waiting, even if the reset has
ended by then. A high ``capture_stop`` aborts the picture in the same way, and
the words that remain of it are dropped up to the next start word. A start
word found while the writer holds a slot also means that the FIFO was
flushed, and the writer then sends ``abort`` and ``take`` for the new
picture. Words of a
partial burst of an aborted picture are taken back from the staging buffer.

Worst service interval of a capture writer
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The interval runs from a ``write`` message reaching the head of the writer's
queue to its last word being in the SDRAM. In the worst case the controller
has just started a lane burst of 64 words (A), holds another one in B and a
third in its input register, the queue holds two more, and the two other
capture writers have a ``write`` ahead of this one in the round-robin order.
The burst then waits for 5 x 64 + 2 x 32 = 384 data cycles, seven burst
changes of at most 10 idle cycles each (70 cycles), and one refresh (about 20
cycles). Adding its own 32 words, the pipeline and the completion latency
(about 20 cycles) gives 526 cycles, or 4.2 us. The capture
FIFO holds 55 us of active video, so it never holds more than 78 words (312
pixels at 74.25 MHz) beyond what the staging buffer takes. The testbench records the longest interval and
the fullest capture FIFO, and measured at most 428 cycles and 52 words.

Debug port and bus counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register slave (``paff_memory_registers``) answers 0x0008 to 0x000A and
0x0300 to 0x0303 in the core domain. ``DEBUG_COMMAND`` 1 or 2 sends the
address, the write data and the direction through a ``cell_handshake`` to the
arbiter's debug requester, and the access is answered when the read word has
returned or the write has completed in the SDRAM. Other command values are
answered at once and do nothing. While ``memory_ready`` is low every debug
register answers with status 3, and an access in flight when it falls is
answered with status 3 at once.

The memory side counts every cycle and every cycle with a data word on the
bus. At the end of each window of ``BUS_WINDOW`` cycles it sends both counts
through a handshake, and the core side keeps the last pair for
``BUS_CYCLES`` and ``BUS_DATA_CYCLES``. A window that ends while the previous
pair is still crossing is not reported. A write to ``BUS_WINDOW`` restarts the
window, and the core side sends the value again after every memory reset.

Crossings
~~~~~~~~~

==========================  =============  ==========  ======================================
Crossing                    Cell           Direction   Memory-side reset
==========================  =============  ==========  ======================================
lane request, 9             fifo 32 x 4    to memory   ``hold`` of lane, arbiter reset
read data, 6                fifo 32 x 128  to core     ``hold`` of lane, arbiter reset
write data, 3               fifo 32 x 128  to memory   ``hold`` of lane, arbiter reset
write completion, 3         fifo 1 x 16    to core     ``hold`` of lane, arbiter reset
picture offer, 3            handshake 75   to core     ``hold`` of lane, arbiter reset
release, 3                  handshake 5    to memory   ``hold`` of lane, arbiter reset
debug command               handshake 58   to memory   core reset seen, arbiter reset
debug answer                handshake 32   to core     core reset seen, arbiter reset
ring resume levels          handshake 15   to memory   status reset
ring status                 handshake 129  to core     status reset
bus window                  handshake 32   to memory   counters reset
bus counts                  handshake 64   to core     counters reset
core reset seen             sync bit       to memory   arbiter reset, reset value 1
memory ready                sync bit       to core     core reset, reset value 0
drain request               sync bit       to memory   controller reset, reset value 0
==========================  =============  ==========  ======================================

The arbiter, status, counters and controller resets are the local reset
synchronizers of the resets section (Reset distribution). The drained flag
leaves the subsystem as a flop and is synchronized in the reference domain.
The core side of the offer and release cells is also held in reset while
``memory_ready`` is low.

Unit testbench
~~~~~~~~~~~~~~

``tests/unit/mem/run.sh`` runs the memory unit tests in Verilator and prints
one line per run and a count of passes and failures. It exits non-zero when
any run differs from its expectation.

The SDRAM model (``tests/unit/mem/sdram_model.sv``) samples in the middle of
the memory cycle, as the inverted forwarded clock would. It checks the
power-up wait, the initialization order and the mode word, ``tRCD``, ``tRP``,
``tRAS``, ``tRC``, ``tRRD``, ``tWR``, ``tRFC`` and ``tMRD``, the refresh rate
(8,192 per 64 ms with at most 8 refreshes postponed), bursts cut by a column
command or a precharge, commands to idle banks and contention on ``DQ``. Read
words leave it on the CAS latency edge.

===================================  =================================================================
Run                                  Checks
===================================  =================================================================
controller                           random bursts of 1 to 64 words at any column, then the burst
                                     mix of the efficiency section, every word compared, then 24
                                     drain trials (one in mid-traffic, one with ``CKE`` still low
                                     after a reset, one in the power-up wait, 21 in mid-traffic):
                                     from cycle 7 after the request the pins carry one PRECHARGE
                                     ALL and no other command, every bank of the model is closed
                                     when ``memory_drained`` rises, and each trial ends in a reset
controller with a planted fault      each of ``T_RP``, ``T_WR``, ``T_RFC``, the refresh interval,
                                     the capture cycle (both ways) and the power-up wait set one
                                     step wrong, and a model with a longer ``tRCD``, ``tRAS`` and
                                     ``tRC``, must each fail. A ``T_RCD`` one short is not a fault
                                     of this controller, because every activate is followed by two
                                     cycles without a command. Copies of the controller in which
                                     the drain does not stop other commands, does not wait for the
                                     bank timers or sets ``memory_drained`` one cycle after its
                                     precharge, or whose registered promotion ignores the refresh
                                     request, must each fail.
memory, silicon and board cells      three ports and three lanes, pictures read back in band and
                                     chunk order and compared, decimated writes and reference reads
                                     compared, missed counts against picture counts, debug writes
                                     and reads, the bus counters, an abort word, a stopped pixel
                                     clock and a flushed FIFO, a full ring with pause and resume, a
                                     core reset while a lane reads, a memory reset in mid-traffic
                                     after a drain that leaves every bank closed,
                                     and register accesses in the first cycle after each reset
efficiency                           1920 x 64 pictures on all ports with the lanes behind them,
                                     ``BUS_DATA_CYCLES`` over a window of 250,000 cycles must reach
                                     61.7 %
memory with a planted fault          an abort not counted as missed, a wrong row address, a debug
                                     access served during a memory reset, a picture committed
                                     with writes open and a written-slot flag that is never set
                                     must each fail, and so must an input register whose queue
                                     copy of the valid flag never holds, an input register whose
                                     fields' copy of the valid flag never holds and a write sequence
                                     whose copy of ``go_write`` ignores the direction. A queue whose read slot never moves, a copy of
                                     slot B's valid flag that never clears, a row
                                     compare copy loaded from the other copy, a capture writer
                                     that asks again right after a read and one that swaps the
                                     kinds of an end and an abort must each stop at the simulation
                                     check of their former form
FIFO with a planted fault            the cell testbench (Icarus) on copies of ``cell_fifo_async``:
                                     a decoded write pointer one ahead must be reported as a read
                                     of a word never written, full one write late as a word
                                     accepted with 16 unread, a registered empty flag that
                                     ignores the read by its comparison with the staged words,
                                     and a staging enable set from the landed count of the cycle
                                     before by its comparison with the word in flight
===================================  =================================================================
