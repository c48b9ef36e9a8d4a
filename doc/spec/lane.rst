Lane
~~~~

A lane (``paff_lane``) analyzes the pictures of one channel. It contains the
lane controller, the picture reader, the decimating filter with its staging
buffer, the decimated writer, the search unit, the intra estimator and the cost
unit with the result buffer. The channel registers (``paff_channel_registers``)
sit beside the lane and hold its settings. Every lane port is in the core
domain.

Lane ports
^^^^^^^^^^

``paff_lane`` has the parameters ``CHANNEL`` (0 to 2), ``RANGE_X``,
``RANGE_FRAME_Y`` and ``RANGE_FIELD_Y``. The three memory requesters use the
signals of the memory requester interface with the prefixes ``full_``
(full-resolution reader, read signals only), ``decimated_`` (decimated writer,
write signals only) and ``reference_`` (reference reader, read signals only).
The picture interface and the result stream use the names of their sections
unchanged.

==================================  ====  =====  ===================================================
Port                                Dir   Width  Meaning
==================================  ====  =====  ===================================================
``clk``                             in    1      core clock
``rst_n``                           in    1      core reset
``lane_enable``                     in    1      ``LANE_CONTROL`` bit 0, pictures are taken while 1
``memory_in_reset``                 in    1      memory domain in reset, synchronized to the core
``pending_h_taps``                  in    32     pending horizontal taps, tap 0 in bits 7:0
``pending_v_taps``                  in    32     pending vertical taps
``pending_lambda``                  in    8      pending ``lambda``
``pending_weights``                 in    32     pending ``w_frame`` (15:0) and ``w_field`` (31:16)
``pending_set_number``              in    16     pending set number
``picture_*``, ``release_*``        \-    \-     picture interface
``full_read_*``                     \-    \-     full-resolution reader
``decimated_write_*``               \-    \-     decimated writer, with ``decimated_write_done``
``reference_read_*``                \-    \-     reference reader, driven by the search unit
``record_*``                        \-    \-     result stream to the result mover
``trace_vector``                    out   72     trace vector
``reference_valid``                 out   1      reference-valid flag
``busy``                            out   1      a picture is being analyzed
``stalled``                         out   1      a result buffer write or record close is held
``last_cycles``                     out   32     lane cycles of the last recorded picture
``record_count``                    out   32     records completed since the core reset
``active_set_number``               out   16     set number of the active settings
==================================  ====  =====  ===================================================

Channel register ports
^^^^^^^^^^^^^^^^^^^^^^

``paff_channel_registers`` has the parameter ``CHANNEL`` and decodes the block
at ``0x0100 + 0x40 CHANNEL``. Besides ``clk``, ``rst_n`` and the register bus
slave signals (``bus_*``) it has these ports.

==========================  ====  =====  ===========================================================
Port                        Dir   Width  Meaning
==========================  ====  =====  ===========================================================
``port_enable``             out   1      ``PORT_CONTROL`` bit 0
``port_width``              out   11     ``PORT_FORMAT`` bits 10:0 (``W``)
``port_field_lines``        out   11     ``PORT_FORMAT`` bits 26:16 (``H / 2``)
``ring_resume``             out   5      ``RING_RESUME``
``port_status``             in    4      ``PORT_STATUS`` bits 3:0
``port_picture_count``      in    32     ``PICTURE_COUNT``
``missed_total``            in    32     ``MISSED_TOTAL``
``ring_committed``          in    5      ``RING_STATUS`` bits 4:0
``ring_free``               in    5      ``RING_STATUS`` bits 12:8
``memory_in_reset``         in    1      memory domain in reset, synchronized to the core
``lane_enable``             out   1      to the lane
``pending_h_taps``          out   32     pending set, to the lane
``pending_v_taps``          out   32
``pending_lambda``          out   8
``pending_weights``         out   32
``pending_set_number``      out   16
``active_set_number``       in    16     from the lane
``lane_reference_valid``    in    1      from the lane (``reference_valid``)
``lane_busy``               in    1      from the lane (``busy``)
``lane_stalled``            in    1      from the lane (``stalled``)
``lane_cycles``             in    32     from the lane (``last_cycles``)
``lane_record_count``       in    32     from the lane (``record_count``)
==========================  ====  =====  ===========================================================

The port format and the ring resume level are plain register outputs. The port
takes them into its own domain through its held transfer.

Channel register access
^^^^^^^^^^^^^^^^^^^^^^^

The block claims only the offsets listed in the channel register table, so an
access to a reserved offset of the block (0x07, 0x12 to 0x3F) gets the unmapped
error from the bus master. Every claimed access is claimed and answered in the
cycle after ``bus_request``. A write to a read-only register is answered
normally and changes nothing. ``SETTINGS_COMMIT`` reads as 0. A write of 0 to
``RING_RESUME`` is stored as 1, and a value above 21 is stored as 21. An access
to ``RING_STATUS`` while ``memory_in_reset`` is high is answered with
``bus_error`` set.

Lane controller
^^^^^^^^^^^^^^^

The controller keeps three progress flags for the picture in analysis:
reading (until the data of the last full-resolution burst has arrived), front
end busy (until the last decimated write burst is done) and cost busy (until
the last region cost is written). ``picture_ready`` is high while the lane is
enabled, the memory domain is out of reset, the search unit is idle and out of
reset, all three flags are clear and no release is pending.

When a picture is taken the controller latches the slot, count, missed count
and size, the pending settings set and its number, and samples
reference-valid. A picture whose size differs from the previous picture's size
is analyzed without reference and clears the flag. One cycle later it pulses
``start`` to every unit.

=============================  ==============================================================
Event                          Action
=============================  ==============================================================
last read data of the picture  ``release_valid`` with the slot, held until ``release_ready``
last decimated write done      reference-valid set, write buffer ``d`` inverted
last region cost written       cost busy cleared, cycle count frozen
``memory_in_reset``            every flag and the pending release cleared, reference-valid
                               cleared, ``d`` set to 0, all units cancel the picture
=============================  ==============================================================

The lane cycle count of a record is the number of core cycles from the cycle
after the take to the cycle in which the last region cost is written.
``last_cycles`` takes the same count when the cost unit's done reaches the
core, ``COST_RATIO`` cycles after the trailer sampled it.

The search unit has no cancel input. It is reset through a ``cell_reset_sync``
whose asynchronous input is the core reset combined with ``memory_in_reset``,
and the controller takes no picture until that reset has ended and the unit
reports idle.

Picture reader
^^^^^^^^^^^^^^

The reader issues one 32-word burst per row of a 128-column chunk in the
order given by the specification. Slot ``s`` of channel ``c`` starts at word
``(21 c + s) * 518,400``. At most four bursts are open (requested and not yet
received whole). The reader reports the picture read when the last word of
its last burst has been taken by the filter.

Decimating filter
^^^^^^^^^^^^^^^^^

The filter takes one word (four pixels) every two cycles and produces one
horizontally filtered pixel per cycle, so a chunk of 32 rows takes 2,048
cycles, less than the 4,992 cycles that the search needs for its eight regions
in R2 (3,456 in R1). The horizontal pass uses four multipliers and the
vertical pass four.

=========  ===============================================================
Stage      Work
=========  ===============================================================
word       word register, pixels ``2x - 2`` and ``2x - 1`` from the previous
           word or from the carry memory at the start of a row
H1 to H3   window, four products, sum, rounding and ``clip8``
V0         even field rows are written to the even-row memory, odd field
           rows read the history and the even-row memory
V1         four field rows of the kernel, history written back
V2 to V4   four products, sum, rounding and ``clip8``, four pixels packed
           into one staging word
=========  ===============================================================

An output of field row ``j`` is complete when field row ``2j + 1`` arrives.
The rows ``2j - 2`` and ``2j - 1`` come from the history and row ``2j`` from the
even-row memory. In band 0 the first output of each field uses field row 0 for
the rows above the picture. No clamp is needed at the bottom or the right
edge, because ``2j + 1`` and ``2x + 1`` never pass the last input row or column.

=======================  ===========  =========================================
Memory                   Size         Contents
=======================  ===========  =========================================
carry                    32 x 16      last two pixels of each row of the
                                      previous chunk
history                  2,048 x 16   two filtered rows per field, address
                                      field and decimated column
even row                 128 x 8      last even field row of each field, per
                                      chunk column
staging                  512 x 32     two chunks of 16 rows by 64 columns
=======================  ===========  =========================================

The staging buffer holds chunk ``n`` in half ``n mod 2``. The filter starts a
chunk only when its half has been released, and a half is released when the
region stream and the decimated writer have both finished with it. So the
filter works on chunk ``n + 1`` while the search unit takes the regions of
chunk ``n``. The region stream and the writer share the read port, and the
region stream has priority. Rows of a half at or past its content rows are
read from the last content row of the same field (row ``content - 2 + (y mod
2)``), which produces the padding rows.

Region stream
^^^^^^^^^^^^^

A beat leaves when ``region_valid`` is high and both consumers are ready. The
search unit sees ``region_valid`` qualified with the intra estimator's ready and
the estimator sees it qualified with the search unit's ready. Neither ready
depends on ``region_valid``, so both qualified valids hold until the beat is
taken. The stream sends one beat every four cycles at most.

Decimated writer
^^^^^^^^^^^^^^^^

The writer writes each staged chunk as four 64-word bursts, one per strip of
four rows, at word ``base(l, d) / 4 + (4 by + s) Wd + 64 c``. It requests a burst,
then sends its 64 words. It counts open bursts and reports the picture written
when the last burst of the last chunk is done.

Intra estimator
^^^^^^^^^^^^^^^

The estimator takes the 16 beats of a region into a shift register and then
works on them while its ``region_ready`` is low. It reads rows ``16 by - 2`` and
``16 by - 1`` at the region's columns from the line buffer (512 x 32, address
row parity, ``rx`` and half), writes rows 14 and 15 of the region in their place
and computes the DC values. It then forms one row SAD per cycle, five per row:
horizontal, frame vertical, field vertical, frame DC and field DC. The
horizontal prediction of a row is the same for its frame and its field block,
so its SAD is added to both. The left column is kept in a shift register that
takes column 7 of each row, so after a region it holds the next region's left
column. A region takes about 100 cycles after its last beat.

The result is held in an output register, so the estimator takes the next
region while the cost unit waits for the search result. Without it the stream
of region ``r + 1`` would start only after the search result of region ``r``,
and the search unit would wait for its shadow buffer at every region.

Cost unit and result buffer
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The cost unit takes the search and intra results of a region together, forms
the block costs and the region pair and writes the pair to the result buffer.
At the last region it latches the trailer fields, computes the decision in four
cycles (four 16 x 16 products, two 48-bit sums and the comparison) and writes
the seven trailer words. The record is then closed with its length.

The result buffer (4,096 x 32) is a ring with a write pointer and a read
pointer, each 13 bits. A write is held while the buffer holds 4,096 unsent
words. At most one closed record waits for ``record_start``. A record that
completes while another waits is held until the waiting one is started, which
stalls the lane. A memory reset moves the write pointer back to the start of
the open record, so a cancelled picture leaves no words behind.

Clock gates and the divided clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In silicon the lane stops the clock of each unit that is idle for long
stretches and runs the cost unit on a divided core clock. Every gate is a
``cell_clock_gate`` and the divider is a ``cell_clock_divider``, so the board
variant of the same source has no gated or derived clock.

At 1920 x 1080 the search needs 2.55 M core cycles per picture in R2 (1.76 M
in R1), 51 % (35 %) of the 5.0 M cycles that ten pictures per second leave at
50 MHz. A lane is not held to that rate. It takes the next committed picture
as soon as it is done, so with its port capturing at 30 pictures a second it
searches back to back, and the matcher gate is closed for only about 2,200
cycles of each picture (Full-length figures, in Sizes and margins). The
gates save power between pictures, while a port sends fewer pictures than its
lane can analyze, and while a unit waits. The other units are idle for part
of each picture, and the activity of each unit at full size follows from its
own rate.

========================  ======================================  ===================  =============
Unit                      Work per picture                        Cycles at core rate  Share of 5.0 M
========================  ======================================  ===================  =============
Search unit (matchers)    one window column per cycle, 4,080      2,545,920 (R2)       51 % (R2)
                          regions of 624 (R2) or 432 (R1) cycles  1,762,560 (R1)       35 % (R1)
Intra estimator           about 165 cycles per region (16 beats   about 670,000        13 %
                          at most one per 4 cycles, then about
                          100 cycles to the result)
Decimating filter         one word per two cycles, 518,400 words  1,036,800            21 %
Cost unit                 two cycles per region and 12 for the    8,172                0.2 %
                          decision and trailer
========================  ======================================  ===================  =============

The search, intra and filter pipelines handle one column, row or pixel per
cycle while they work, so they run at the full core rate and are gated instead.
The cost unit does two cycles of work per region, while a region arrives every
624 core cycles in R2 (432 in R1), so its rate would allow a ratio of up to 312
(216 in R1). The ratio is 4 (``COST_RATIO``, 12.5 MHz), which already runs the
unit's clock tree at a quarter of the core rate and keeps its added latency
small: at most 8 core cycles per region (under 2 % of the region interval in
either build) and 48 core cycles for the decision and trailer. The lane
controller, the reader, the staging buffer, the writer, the reference loader
and the result buffer stay on the core clock, because they serve the memory
ports and the result stream at the core rate.

================  ========================  ======================================================
Instance          Cell                      Clock runs while
================  ========================  ======================================================
``matcher_gate``  ``cell_clock_gate``       a column is between issue and the end of the cost
                                            pipeline (operand registers, both matchers' difference
                                            trees, SAD registers, ``paff_search_cost``)
``intra_gate``    ``cell_clock_gate``       a beat is offered, a region is being received, or a
                                            region is in progress up to its result
``filter_gate``   ``cell_clock_gate``       a word is accepted or loaded, or any stage from H1 to
                                            V4 holds a pixel
``cost_divider``  ``cell_clock_divider``    always, ``RATIO`` = ``COST_RATIO`` = 4, clocks
                                            ``paff_cost``
================  ========================  ======================================================

So the matchers are stopped between pictures and whenever the search waits for
the window, for the reference reader or for the region stream. The estimator
is stopped while it waits for the stream, and its output register stays on the
core clock, so it is also stopped while its result waits for the cost unit.
The filter pipeline is stopped while the reader waits for the bus and while the
staging buffer has no free half.

Gate enables
""""""""""""

A gated register is written on a core clock edge only when the gate enable was
high in the cycle before that edge. Every enable is a register of the core
clock, so the enables do not add logic in front of the wide register banks. It
is set a cycle ahead of the work from the state of the stage before: the
matcher enable from ``region_start``, the issue flag and the column flags of
every pipeline stage, the filter enable from the accepted word and the stage
valid flags. An enable falls only when every stage behind its gate is empty,
so no pulse or valid flag is left standing behind a stopped clock.

Every enable resets to 1, and the silicon divider's gate is open while its
reset is asserted, so every gated register sees clock edges during a reset.
A reset that is held from power-up has no falling edge, and a simulator then
applies it to a register only on a clock edge.

The intra estimator cannot see a beat a cycle ahead, so its ``region_ready`` is
high only while its enable is high. A region offered to a stopped estimator is
taken one cycle later, and the enable stays high until the region's last beat
because the stream sends a beat at most every fourth cycle.

In the board variant ``gated_clk`` is the core clock and ``clk_enable`` is the
enable register, which every gated register uses as its clock enable. The
difference trees are built from ``cell_sad_column``, which has no enable, so on
the board they keep running. Their sums are read only for the columns that
the column flags mark valid, and the gate stays open from the first column of
a step until its last SAD, so both variants read the same sums.

Divided unit boundary
"""""""""""""""""""""

The silicon divider gates the core clock with its phase instead of toggling a
register, so every divided edge is a core clock edge. Paths between the core
and the cost unit are then single-cycle paths of the core clock, and no
simulator orders the two domains differently. In the board variant the cost
unit runs on the core clock with ``phase`` as the enable of every register. In
both variants the cost unit samples its inputs at the edge that ends a phase
cycle, and the core treats its outputs as follows.

=============================================  ===========================================
Signal                                         At the boundary
=============================================  ===========================================
``start``, ``cancel``                          held in a core register until the end of the
                                               next phase cycle
``search_ready``, ``intra_ready``              ANDed with ``phase``
``write_valid``, ``close_valid``               ANDed with ``phase``
``done``, ``record_done``                      ANDed with ``phase``, one core cycle per pulse
``stalled``                                    ``write_valid`` and ``close_valid`` taken
                                               without ``phase``, so the flag is a level
result buffer cancel                           the held ``cancel``, so the buffer and the
                                               cost unit drop the same words
=============================================  ===========================================

The cost unit's picture inputs (size, count, settings, reference flag) are
latched by the lane controller at the take and do not change before the cost
unit is done. The cycle counter changes every cycle and is sampled on a divided
edge, which is the edge that writes the last region pair.

Clock tests
"""""""""""

The lane unit testbench runs on both cell variants, with the latch-based gates
and the gated divider in silicon, and compares the records of the two runs byte
for byte, lane cycle counts included. It also checks that ``last_cycles`` shows
each record's cycle count. The search unit testbench runs on both variants. The
synthesized board netlist is checked by ``tools/clock_plan.py`` against the
clock plan of the pin plan document: every clock pin of a flip-flop, block RAM,
multiplier, I/O register or PLL must be driven from a planned clock, and every
planned clock must drive at least one.

Trace vector sources
^^^^^^^^^^^^^^^^^^^^

The region index is the cost unit's index of the next region to be written.
The search step and the matcher state come from the search unit. The reader
state is the reader's open burst count and phase. The filter state holds
running, word loaded, output phase, carry read and pipeline busy. The cost
state is the cost unit's phase and step. The block cost is the frame cost of
the region being written. The read data valid bit marks a full-resolution word
taken by the filter.
