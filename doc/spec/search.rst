Search unit
~~~~~~~~~~~

The search unit (``paff_search``) holds the reference loader, the reference
window and the frame and field-pair matchers of one lane. It takes the regions
of the current decimated picture from the front end, reads the reference
decimated picture from SDRAM through the lane's reference reader, and returns
the inter costs and winning vectors of the four blocks of every region to the
cost unit, in region order.

=================================  ==================================================
File                               Content
=================================  ==================================================
``paff_search.sv``                 step sequencer, region intake, result buffer
``paff_reference_loader.sv``       burst requests and window writes
``paff_window.sv``                 20 banks, slice rotation and row clamps
``paff_matcher_tree.sv``           one difference tree with its offset chain
``paff_search_cost.sv``            vector costs, minimum search, predictors
=================================  ==================================================

Search unit ports
^^^^^^^^^^^^^^^^^

``paff_search`` has the parameters ``RANGE_X``, ``RANGE_FRAME_Y`` and
``RANGE_FIELD_Y``. ``RANGE_X`` must be 8, ``RANGE_FRAME_Y`` must be
``2 RANGE_FIELD_Y``, and ``RANGE_FIELD_Y`` must be 4 (R1) or 6 (R2). Other
values stop elaboration. The reference reader, the region stream and the
search result use the signals of their sections, the reader with the prefix
``reference_`` as on the lane.

====================================  ====  =====  ==========================================================
Port                                  Dir   Width  Meaning
====================================  ====  =====  ==========================================================
``clk``                               in    1      core clock
``rst_n``                             in    1      core reset
``start``                             in    1      one-cycle pulse, a picture starts (taken only while ``idle``)
``regions_per_band``                  in    8      ``Wd / 8``, 16 to 120, sampled with ``start``
``bands``                             in    6      ``Hp / 16``, 2 to 34, sampled with ``start``
``reference_base``                    in    25     word address of decimated buffer ``1 - d``, sampled with ``start``
``lambda``                            in    8      active ``lambda``, sampled with ``start``
``idle``                              out   1      no picture in progress (1 after reset)
``done``                              out   1      one-cycle pulse when the picture's last result is taken
``reference_read_request_valid``      out   1      reference reader, read burst requested
``reference_read_request_ready``      in    1      request taken
``reference_read_address``            out   25     first word
``reference_read_words``              out   7      always 64
``reference_read_data_valid``         in    1      one word of the oldest open burst
``reference_read_data_ready``         out   1      word taken
``reference_read_data``               in    32     the word
``region_valid``                      in    1      region stream beat valid
``region_ready``                      out   1      the search unit takes the beat
``region_row``                        in    64     eight pixels of one region row
``region_first``                      in    1      first beat of a region
``region_last``                       in    1      last beat of a region
``region_x``                          in    8      ``rx``
``region_y``                          in    6      ``by``
``region_final``                      in    1      the picture's last region
``search_valid``                      out   1      search result valid
``search_ready``                      in    1      taken by the cost unit
``search_cost``                       out   64     inter costs of U, L, T, B
``search_vector``                     out   64     winners of U, L, T, B
``trace_step``                        out   6      search step of the column being read
``trace_state``                       out   5      matcher state for the trace vector
====================================  ====  =====  ==========================================================

A region beat is taken in every cycle where ``region_valid`` and
``region_ready`` are both high. ``region_ready`` does not depend on
``region_valid``, so the lane must qualify each consumer's ``region_valid``
with the other consumer's ``region_ready``. The unit counts regions itself and
uses ``region_first``, ``region_last``, ``region_x``, ``region_y`` and
``region_final`` only for checks in simulation.

``trace_state`` holds, from bit 4 down, a picture in progress, a column read in
this cycle, a region waiting in the shadow buffer, the next region cleared to
start, and ``search_valid``.

Reference window
^^^^^^^^^^^^^^^^

The window has 20 banks, each a ``cell_ram_dp`` of 2,048 bytes (one EBR) that
holds two padded rows of 976 bytes. Frame row ``r`` of the reference is kept
in bank ``r mod 20`` at slot ``(r div 20) mod 2``, and its column ``x`` at
address ``1024 slot + x + 8``. Addresses 0 to 7 of a row repeat column 0 and
addresses ``Wd + 8`` to ``Wd + 15`` repeat column ``Wd - 1``, so a sweep never
clamps a column. Rows outside the picture are never stored.

The window holds 40 rows. Band ``by`` reaches frame rows ``16 by - 2 RANGE_FIELD_Y``
to ``16 by + 15 + 2 RANGE_FIELD_Y``, which is ``16 by - 8`` to ``16 by + 23``
(32 rows) in R1 and ``16 by - 12`` to ``16 by + 27`` (40 rows) in R2. R2 fits
only because the frame offset of the last step (+13) is skipped (Window, in
Sizes and margins).

Reference loader
^^^^^^^^^^^^^^^^

The loader reads the rows that each band adds to the window. Band 0 adds rows 0
to ``15 + 2 RANGE_FIELD_Y``, and band ``k`` from 1 on adds rows
``16 k + 2 RANGE_FIELD_Y`` to ``16 k + 15 + 2 RANGE_FIELD_Y``. Rows at or beyond
``Hp`` are not read. Because ``2 RANGE_FIELD_Y`` is a multiple of 4, every band
adds whole strips (four in bands 1 on, six in R1 and seven in R2 in band 0).

For each band the loader reads chunk by chunk and, within a chunk, strip by
strip, one 64-word burst per strip and chunk at the address given in the SDRAM
section. At most two bursts are open. A new row ``n`` replaces row ``n - 40``
in the same bank and slot. Region ``rx`` reads window addresses ``8 rx`` to
``8 rx + 23``, so the last region of band ``k - 1`` that reads chunk ``c`` is
``8 c + 8``. The loader therefore requests chunk ``c`` of band ``k`` only when
band ``k - 1`` has been read up to and including region
``min(8 c + 8, Wd / 8 - 1)``. Band 0 is requested at the picture start without
a wait.

The window is written one byte per cycle, so a word takes four cycles and
``reference_read_data_ready`` is high for at most one cycle in four. The word
holding column 0 adds eight writes of the left padding and the word holding
column ``Wd - 1`` eight writes of the right padding. A chunk of a band is
complete when its last byte is written.

Search sequence
^^^^^^^^^^^^^^^

The steps and their cycle counts are those of the search order in the
hardware. In every cycle of a step the unit reads one window address
(``8 rx + j``, ``j = 0 .. 23``) from all 20 banks. Each bank reads the slot
that holds its row of the slice ``R`` to ``R + 19``, where
``R = 16 by + 2 dyf``. A region starts only when all of the following hold,
and otherwise the unit waits at the region boundary:

* its 16 rows are in the shadow buffer,
* chunks 0 to ``min((rx + 1) div 8, Wd / 64 - 1)`` of band ``by`` are complete,
* at most one earlier region's result has not been taken.

With the reference, the regions and the cost unit keeping up, regions follow
each other without a gap, 624 cycles each in R2 (26 steps) and 432 in R1 (18
steps). The first region of a picture waits for band 0's first chunk, seven
bursts in R2 and six in R1.

The window read is followed by a pipeline of fixed depth. Stage ``n`` holds the
column read ``n`` cycles earlier.

=====  ==========================================================================
Stage  Content
=====  ==========================================================================
1      bank outputs (inside the EBR)
2      bank outputs registered in the fabric
3      slice rotated by 0 to 3 bank pairs, edge rows 0, 1, ``Hp - 2``, ``Hp - 1``
4      slice rotated by 0, 4 or 8 bank pairs, so position ``k`` is row ``R + k``
5      frame slice (17 rows) and field slice (16 rows), each clamped
6      U and L tree rows and current blocks, field slice copy
7      U and L absolute differences, field tree rows and current block
8 to   column sums and offset chain, U and L SADs from stage 11, held to 12,
12     field SADs at stage 12
13     candidate costs
14     U and L winners updated, best field candidate of the pair
15     T and B winners updated
16     result registered in the result buffer
=====  ==========================================================================

Row clamps
^^^^^^^^^^

Position ``k`` of the frame slice is row ``clamp(R + k, 0, Hp - 1)``, and
position ``k`` of the field slice is row
``2 clamp((R + k) div 2, 0, Hp / 2 - 1) + (k mod 2)``. A clamp happens only in
band 0 (rows 0 and 1) and in the last band (rows ``Hp - 2`` and ``Hp - 1``),
and in both cases the clamped rows are part of the slice, so they are taken
from four edge registers instead of a second window read.

The U tree takes positions ``b + i`` of the frame slice and the L tree
``b + 8 + i``. The two field trees work per reference field, not per parity:
the q = 0 tree takes positions ``2 i`` of the field slice and the q = 1 tree
positions ``2 i + 1``. Both compare the field block of parity ``b``.

Difference trees
^^^^^^^^^^^^^^^^

A tree holds the 64 pixels of its current block and computes, for each column
read, the absolute differences of its eight reference rows against all eight
columns of the block. A difference is kept as its magnitude with the borrow
inverted in and the borrows are added back as a count, so each difference
needs one subtractor. The eight column sums enter a chain in which the last
stage holds the SAD of eight consecutive reference columns against the block,
which is the SAD of offset ``dx = j - 15`` for read column ``j`` from 7 on.

Each column of a tree is one library cell, ``cell_sad_column``, which adds the
SAD of its eight pixel pairs to the partial sum of the column before it, so the
eight cells form the chain. Column ``c`` has ``WIDTH`` 11, 12, 13, 13, 14, 14,
14 and 14 for ``c`` from 0 to 7, enough for ``2,040 (c + 1)``.

======================  ===  =====  ==============================================
Port                    Dir  Width  Meaning
======================  ===  =====  ==============================================
``clk``                 in   1      core clock
``current_pixels``      in   64     one block column, row ``i`` in bits ``8 i + 7 : 8 i``
``reference_pixels``    in   64     the reference rows, in the same order
``sum_in``              in   WIDTH  partial sum of the columns before
``sum_out``             out  WIDTH  ``sum_in`` plus the SAD, modulo ``2^WIDTH``
======================  ===  =====  ==============================================

After clock edge ``k``, ``sum_out`` holds ``sum_in`` as sampled at edge ``k``
plus the SAD of the pixels sampled at edge ``k - 4``. The silicon variant is the
arithmetic above with one register after the differences, the pair sums, the
half sums and the column sum. The board variant has the same registers and is
built from CCU2C cells only, 77 for a width of 14, in three carry chains. Each
of two pair chains holds two pair adders, each between its two subtractors, and
the tail chain holds the column adder between the two half adders, followed by
the running sum. The packer puts a feed-in cell in front of each chain. The pair
adders take both differences with their carries directly. Their LUT is the
parity of all four inputs, and the CCU2C takes the generate from the quarter of
the LUT with C and D low, which is then the first operand, as the carry needs.
From the pair sums on, the sums are kept inverted, with the inverted borrows as
carry inputs, and the last adder turns them back. The board library holds a
simulation model of the CCU2C for this cell, without carry injection. Under
Verilator it reads each LUT as an indexed table, which halves the run time of
a board top-level case. Four-state simulators use a mux tree instead, so an
unknown input that selects between equal entries still gives a known output.
The cell testbench runs the mux tree, and the lane and top-level testbenches
on the board cells run the table.

The cell testbench (``tests/cells/sad_column_tb.sv``) compares both variants at
widths 11 to 14 with the SAD of the pixels of each cycle, on random pixels and
on equal pixels, 0 against 255, 255 against 0, alternating 0 and 255, pixels
one apart and mixed corner values. ``tests/cells/sad_column_netlist.sh`` runs
it on the synthesized board cell at widths 11 and 14 with the primitive models
of yosys, against the silicon variant.

Cost loop
^^^^^^^^^

The vector cost ``lambda (|dx - px| + |dy - py|)`` is formed from the three
2-bit digits of the 6-bit distance with ``lambda``, ``2 lambda`` and
``3 lambda``, so no multiplier is used. Each of ``|dx - px|`` and
``|dy - py|`` is held in 5 bits, the distance in 6 and the vector cost in 14,
in both builds (Widths). A 5-bit distance would wrap R1's largest frame-block
distance of 32 to 0. Each frame tree has its own vector cost,
and the two field trees share one because the reference field is free of
charge. The predictor is zero when ``rx = 0``.

A candidate replaces a block's winner only when its cost is strictly lower, and
the first candidate of a block in a region replaces it always. The steps run
``dy`` (or ``dyf``) ascending and the columns ``dx`` ascending, so this keeps the
first candidate in scan order. The two field candidates of one offset are
reduced first, the reference field of the block's own parity winning a tie.

Each winner becomes the predictor of the next region one cycle after the
block's last candidate. A frame winner and T are final at stage 14 or 15 of the
last column of step ``2 (2 RANGE_FIELD_Y + 1) - 2``, and B at stage 15 of the
last column of the last step. The next region's first candidates of the same
blocks are read 32 cycles later and need their predictors at stage 8, so the
predictor is written 24 cycles before its first use.

Results
^^^^^^^

A region's result is written into a two-entry result buffer 16 cycles after its
last column is read. ``search_cost`` holds each inter cost in 16 bits (at most
24,480 in R1 and 26,520 in R2, so bit 15 is 0). ``search_vector`` holds ``dx``
in bits 5:0 and ``dy`` or ``dyf`` in bits 11:6 of each block, two's
complement, and ``q`` in bit 12 for T and B. Bits 15:13, and bit 12 for U and
L, are 0. A region starts only while at
most one earlier result is untaken, so the buffer never overflows.

``start`` is taken only while ``idle`` is high. It clears the unit's
sequencing, and ``idle`` rises with ``done`` when the last region's result is
taken. A core reset clears the unit at any point, and the reference reader's
open bursts must then be dropped by the arbiter.

Verification
^^^^^^^^^^^^

The unit testbench (``tests/unit/search``) runs the unit in Verilator with
both cell variants and both ranges (``make variants``). It holds a reference
decimated picture in a memory model in the SDRAM layout, feeds every region of
a current picture with random stalls on every handshake and random read
latency, and compares each region's four inter costs and winners with
``analyze_region`` of the model library, the predictors chained through the
model's own winners. It also fails when the window is read for other than
``48 (2 RANGE_FIELD_Y + 1)`` cycles per region, or when regions wait for each
other although every input keeps up.

The cases cover 128 x 32, 192 x 48 and 128 x 80 decimated pictures (256 x 64,
384 x 96 and 256 x 160 captured), independent noise, content moved per field
by up to four field rows, up in even pictures and down in odd ones, flat
pictures where every candidate ties, ramps, and ``lambda`` 0, 1, 3, 4, 9 and
255, with two or four pictures back to back per case. The loader overwrites
window rows that the band before still reads in pictures of three or more
bands in R2 and of four or more in R1, so the three-band case shows it in R2
and the five-band case in both builds.

The corner case (``--content extreme``, ``lambda`` 255, in the normal run of
both ranges) places the U winner of one region at a corner of the range,
``(+8, +RANGE_FRAME_Y)`` in even pictures and the opposite corner in odd ones,
so that it is the next region's predictor. In one such pair the next block
matches exactly only at the opposite corner, at distance 32 and vector cost
8,160 in R1, 40 and 10,200 in R2, and that candidate must win. In another the
predictor's own candidate has a SAD one ``lambda`` below that vector cost and
must win instead. The testbench first checks that the model sees both cases as
built, then compares the device with it.

``make reset`` checks in Icarus, with both cell variants, that no control
output is unknown after reset or after a start. ``planted.sh`` plants seven
bugs in copies of the RTL (tie order, both field row clamps, the loader gate, a
predictor, the distance cut to 5 bits and the vector cost cut to 13 bits) and
fails unless the testbench catches each in both ranges. The 13-bit vector cost
is planted in R2 only, because R1's largest vector cost fits 13 bits.
