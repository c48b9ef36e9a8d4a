All internal interfaces are synchronous to one clock and active-high, with
``_n`` marking active-low resets. A valid and ready pair transfers one beat in
every cycle where both are high. Once raised, valid is held with its data
stable until the beat is taken.

Library cells
~~~~~~~~~~~~~

Units instantiate these cells for every memory, clock gate, divider, crossing,
PLL and I/O register. ``rtl/cells/silicon`` and ``rtl/cells/board`` hold two
variants with the same module names and ports, picked by file list.

======================  ==========================================================================================
Cell                    Ports
======================  ==========================================================================================
``cell_ram_sp``         ``#(WIDTH, DEPTH, OUTPUT_REGISTER = 0)`` ``clk, enable, write, address, write_data,``
                        ``read_data``
``cell_ram_dp``         ``#(WIDTH, DEPTH, OUTPUT_REGISTER = 0)`` ``write_clk, write_enable, write_address,``
                        ``write_data, read_clk, read_enable, read_address, read_data``
``cell_clock_gate``     ``clk, enable, test_enable, gated_clk, clk_enable``
``cell_clock_divider``  ``#(RATIO)`` ``clk, rst_n, divided_clk, phase``
``cell_sync_bit``       ``#(STAGES = 2, RESET_VALUE = 0)`` ``clk, rst_n, d, q``
``cell_sync_pulse``     ``source_clk, source_rst_n, source_pulse, dest_clk, dest_rst_n, dest_pulse``
``cell_handshake``      ``#(WIDTH)`` ``source_clk, source_rst_n, source_valid, source_ready, source_data,``
                        ``dest_clk, dest_rst_n, dest_valid, dest_ready, dest_data``
``cell_fifo_async``     ``#(WIDTH, DEPTH_LOG2, OUTPUT_REGISTER = 0)`` ``write_clk, write_rst_n, write_enable,``
                        ``write_data, write_full, write_level, read_clk, read_rst_n, read_enable, read_data,``
                        ``read_empty, read_level``
``cell_reset_sync``     ``clk, async_rst_n, rst_n``
``cell_reset_gate``     ``hold, enable[1:0], rst_n`` (an asynchronous reset from one gate of its own)
``cell_reset_buffer``   ``source_rst_n, rst_n`` (a reset of many loads on a global clock network; a wire on silicon)
``cell_pll``            ``reference_clk, memory_clk, core_clk, locked``
``cell_io_in``          ``#(WIDTH)`` ``clk, pad, q`` (register in the I/O cell)
``cell_io_in_ddr``      ``#(WIDTH)`` ``clk, pad, q_rise, q_fall`` (input DDR cell, both samples at the next rising
                        edge: ``q_rise`` the pad one cycle back, ``q_fall`` half a cycle back)
``cell_io_out``         ``#(WIDTH)`` ``clk, d, pad`` (register in the I/O cell)
``cell_io_bidir``       ``#(WIDTH)`` ``clk, d, output_enable, q, pad`` (all three registered in the I/O cell)
``cell_io_clock_out``   ``clk, pad`` (clock forwarded through an output DDR cell)
``cell_sad_column``     ``#(WIDTH)`` ``clk, current_pixels, reference_pixels, sum_in, sum_out``
                        (sum of eight absolute differences added to a running sum, four cycles)
======================  ==========================================================================================

Memories have one cycle of read latency: ``read_data`` is valid in the cycle
after ``read_enable`` (or ``enable`` without ``write``) and holds until the next
read. With ``OUTPUT_REGISTER`` set, a register that is loaded in every cycle
follows the memory, which adds one cycle to both (table below). The board
variant then uses the output register of the DP16KD (``REGMODE`` ``OUTREG`` on
its read port, at most 18 bits per block and 16,384 words), which Yosys does
not infer. A read of an address written in the same cycle returns undefined
data (``X`` in simulation), and contents are undefined after power-up.

=======================  =====================  ================================
Memory cell              Read latency (cycles)  ``read_data`` holds until
=======================  =====================  ================================
``OUTPUT_REGISTER = 0``  1                      the next read
``OUTPUT_REGISTER = 1``  2                      the cycle after the next read
=======================  =====================  ================================

A gated clock's registers use ``clk_enable`` as their enable, which is always
1 in the silicon variant. A divider's ``phase`` is high for one ``clk`` cycle
ending on each rising edge of ``divided_clk``. In the board variant
``gated_clk`` and ``divided_clk`` are ``clk`` itself, so logic behind them must
qualify every register with ``clk_enable`` or ``phase``.

A crossing cell holds its destination side empty or not valid while either side
is in reset, and both sides are flushed before it carries data again. A side
accepts again two of its own cycles after the later of the two releases. The
FIFO's ``read_data`` is valid in the cycle after ``read_enable`` and holds until
the next read, and its levels count words and are pessimistic on each side.

Each side of the FIFO decodes the other side's Gray pointer, after its two
synchronizer stages, over two registers. The first holds for every bit the
parity of the Gray bits from that bit to the top of its group of four, and the
second adds the parities of the groups above, so no register bit has more than
four inputs. Both registers take one sample of the synchronized code, so the
decoded value is always a pointer that the other side held. It reaches the
levels, the read side's empty flag and the fetches of the output register one
cycle later than a single decoding register would. A pointer that arrives late
only hides words that are already written from the reader, or free space that
is already read from the writer, so no word is read before it is written and
none is overwritten before it is read. Full does not use the decoded pointer
at all. It is registered from the synchronized Gray code of the read pointer,
with both outcomes of a write compared a cycle ahead. A simulation check
compares each decoded pointer with the binary value of the Gray code sampled
two cycles earlier.

With ``OUTPUT_REGISTER`` set, the FIFO shows its oldest word on ``read_data``
while ``read_empty`` is low, and ``read_enable`` removes it (first word fall
through). The memory is read ahead, through its output register, into four
staging registers, and the read pointer selects among them. The block RAM output
reaches only the staging registers, and ``read_enable`` only the pointers and
the empty flag. ``read_empty`` is a register, formed with both outcomes of a
read compared a cycle ahead, and a simulation check compares it with the
staged words in every cycle. Each staging register takes its enable from a
register of its own, set a cycle ahead from the word in flight and the count of
landed words, so no logic of the fetch decision and the empty flag also drives
the staging registers' enables beside the reader; a simulation check compares
the enables with the word in flight and the landed count in every cycle. The
fetch decision starts from a register that tells whether the decoded write
pointer of the cycle before is beyond the fetch pointer, formed with both
outcomes of a fetch, and a simulation check compares it with the pointers and
refuses a fetch beyond the decoded pointer. Both variants behave alike. A
word leaves ``read_empty`` four read cycles later than in the plain FIFO, while
``read_level`` counts it as before, and four staged words carry a read in
every cycle. The board variant uses the memory in the
18-bit mode, so a 32-bit FIFO takes two block RAMs.

Memory requesters
~~~~~~~~~~~~~~~~~

Each lane has three requesters on the bridge arbiter, all in the core domain:
a full-resolution reader, a decimated writer and a reference reader. The debug
port is a fourth requester of the same read and write form. Addresses are word
addresses (byte address bits 26:2). A burst is 1 to 64 words and never crosses
a 4 KB page.

=======================  ===  =====  ============================================================
Signal                   Dir  Width  Meaning
=======================  ===  =====  ============================================================
``read_request_valid``   out  1      read burst requested
``read_request_ready``   in   1      request taken
``read_address``         out  25     first word
``read_words``           out  7      burst length, 1 to 64
``read_data_valid``      in   1      one word of the oldest open burst
``read_data_ready``      out  1      word taken
``read_data``            in   32     the word
``write_request_valid``  out  1      write burst requested
``write_request_ready``  in   1      request taken
``write_address``        out  25     first word
``write_words``          out  7      burst length
``write_data_valid``     out  1      one word of the oldest accepted write burst
``write_data_ready``     in   1      word taken
``write_data``           out  32     the word
``write_done``           in   1      one-cycle pulse per completed write burst, in order
=======================  ===  =====  ============================================================

Read data returns in request order. A write burst is issued on the SDRAM once
all its words are in the arbiter's crossing FIFO, and ``write_done`` pulses when
its last word has been written in the SDRAM.

Picture interface
~~~~~~~~~~~~~~~~~

The lane takes committed pictures from its channel's ring through the core side
of the ring (``rtl/mem``), in the core domain.

=======================  ====  =====  ==========================================
Signal                   Dir   Width  Meaning
=======================  ====  =====  ==========================================
``picture_valid``        in    1      a committed slot is offered
``picture_ready``        out   1      the lane takes it (marks it being read)
``picture_slot``         in    5      slot index, 0 to 20
``picture_count``        in    32     port picture count
``picture_missed``       in    16     pictures missed before it
``picture_width``        in    11     ``W``
``picture_height``       in    11     ``H``
``release_valid``        out   1      the slot's last read burst has completed
``release_ready``        in    1      release taken
``release_slot``         out   5      the slot released
=======================  ====  =====  ==========================================

Register bus
~~~~~~~~~~~~

The register bus master in the core domain carries one access at a time. It
broadcasts an access and every block returns an answer. Exactly one block
claims an address. The master answers with an unmapped error when no block
claims the access within 4 cycles (``claim`` not seen), and with a time-out
error after 4,096 cycles. A block whose logic is in reset claims its
addresses and answers with an error at once.

=====================  ====  =====  =================================================
Signal                 Dir   Width  Meaning
=====================  ====  =====  =================================================
``bus_request``        out   1      one-cycle pulse, an access starts
``bus_write``          out   1      write when 1
``bus_address``        out   16     word address, held until the answer
``bus_write_data``     out   32     held until the answer
``bus_claim``          in    1      the block owns the address (level, from the
                                    cycle after the request until the answer)
``bus_answer``         in    1      one-cycle pulse, the access is done
``bus_read_data``      in    32     valid with the answer
``bus_error``          in    1      valid with the answer, 1 when the block is in reset
=====================  ====  =====  =================================================

Blocks OR their claim, answer, read data and error outputs together, and drive
zero when the address is not theirs.

Result stream
~~~~~~~~~~~~~

Each lane's cost unit writes its record into its result buffer (one picture,
4,096 words) and the result mover reads it out. The mover sends a record as one
packet when the lane signals it complete, and releases each word as it goes, so
the lane writes the next picture behind it. The lane stalls a region write while
the word it would overwrite has not been sent.

=====================  ====  =====  ==============================================
Signal                 Dir   Width  Meaning
=====================  ====  =====  ==============================================
``record_ready``       out   1      a complete record waits (level until taken)
``record_words``       out   13     record length in 32-bit words, ``N + 7``
``record_start``       in    1      one-cycle pulse, the mover takes the record
``record_read``        in    1      read the next word
``record_data``        out   32     the word, one cycle after ``record_read``
=====================  ====  =====  ==============================================

Record words are the record's bytes in order, four to a word, first byte in
bits 7:0.

Trace vector
~~~~~~~~~~~~

Each lane drives a 72-bit state vector every core cycle. The trace unit records
the vector of the lane selected by ``TRACE_CONTROL``.

=======  =====  ===========================================
Bits     Width  Content
=======  =====  ===========================================
11:0     12     region index within the picture
17:12    6      search step, 0 to 25 (0 to 17 in R1)
22:18    5      reader state
27:23    5      filter state
32:28    5      matcher state
37:33    5      cost unit state
53:38    16     current block cost being accumulated
58:54    5      slot being read
59       1      reference valid
60       1      picture start (one cycle)
61       1      picture end (one cycle)
62       1      read data valid
63       1      write data valid
64       1      result stall
71:65    7      free-running cycle count, low bits
=======  =====  ===========================================

Lane internals
~~~~~~~~~~~~~~

The lane (``paff_lane``) contains the front end (picture reader, filter and
decimated writer), the search unit (reference loader, window and both
matchers), the intra estimator and the cost unit. The front end hands each
region of the current decimated picture to the search unit and the intra
estimator as a region stream, and each of them hands one result per region to
the cost unit, in region order.

Region stream, one beat per decimated frame row of the region (16 beats):

==================  =====  =========================================================
Signal              Width  Meaning
==================  =====  =========================================================
``region_valid``    1      beat valid
``region_ready``    1      from each consumer, the front end waits for both
``region_row``      64     columns ``x0`` to ``x0 + 7``, column ``x0 + j`` in bits
                           ``8 j + 7 : 8 j``
``region_first``    1      first beat of a region (frame row ``16 by``)
``region_last``     1      last beat of a region
``region_x``        8      ``rx``
``region_y``        6      ``by``
``region_final``    1      the region is the picture's last
==================  =====  =========================================================

Search result, one beat per region, in the region order of the stream:

====================  =====  ====================================================
Signal                Width  Meaning
====================  =====  ====================================================
``search_valid``      1      beat valid
``search_ready``      1      taken by the cost unit
``search_cost``       64     inter costs of U, L, T, B, 16 bits each, U in 15:0
``search_vector``     64     winners, 16 bits per block in the same order:
                             ``dx`` in 5:0 and ``dy`` (or ``dyf``) in 11:6, two's
                             complement, and ``q`` in bit 12 for T and B
====================  =====  ====================================================

Intra result, one beat per region:

==================  =====  ====================================================
Signal              Width  Meaning
==================  =====  ====================================================
``intra_valid``     1      beat valid
``intra_ready``     1      taken by the cost unit
``intra_cost``      64     intra costs of U, L, T, B, 16 bits each, U in 15:0
==================  =====  ====================================================

The lane controller takes a picture from the picture interface only when the
previous picture's last region cost is written and its last decimated write
burst has completed (``write_done``). It then samples reference-valid, latches
the pending settings set, and starts the front end and the search unit. The
search unit reads the reference from buffer ``1 - d`` and the front end writes
buffer ``d``. With reference-valid clear the search unit still runs and its
results are ignored, so the lane's cycle count does not depend on the flag.
