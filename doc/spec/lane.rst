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
``stalled``                         out   1      a result buffer write is held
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
``last_cycles`` takes it at that point.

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
cycles, less than the 3,456 cycles that the search needs for its eight regions
in R1. The horizontal pass uses four multipliers and the vertical pass four.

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

Trace vector sources
^^^^^^^^^^^^^^^^^^^^

The region index is the cost unit's index of the next region to be written.
The search step and the matcher state come from the search unit. The reader
state is the reader's open burst count and phase. The filter state holds
running, word loaded, output phase, carry read and pipeline busy. The cost
state is the cost unit's phase and step. The block cost is the frame cost of
the region being written. The read data valid bit marks a full-resolution word
taken by the filter.
