PAFF lookahead analyzer prototype
=================================

The prototype carries three channel lanes of the encoder's PAFF lookahead
analyzer on one LFE5U-85F, speed grade 7, in the CABGA554 package. Each channel
enters on its own 1080i video port. The port keeps eight luma bits and writes
every picture into a ring of picture slots in SDR SDRAM. Each lane reads whole
pictures back, decimates them, matches them against the previous picture in
frame and in field-pair structure, estimates intra cost and decides frame or
field-pair coding. One result record per analyzed picture leaves through a USB
FIFO bridge, which also carries register access, events and trace upload.

This manual defines every result bit, so that the bit-exact model
(``model/``) and the RTL can be written from it alone. The interface document
(``doc/interface.rst``) gives the pins and registers.

.. contents::
   :local:
   :depth: 1

Units
-----

==================================================  =====  ========  ==========================================
Unit                                                Count  Clock     RTL
==================================================  =====  ========  ==========================================
Video input port and capture FIFO                   3      pixel     ``rtl/port``
Luma decimating filter and picture reader           3      core      ``rtl/lane``
Reference loader, window and both block matchers    3      core      ``rtl/lane``
Intra cost estimator                                3      core      ``rtl/lane``
Cost accumulation, decision and result buffer       3      core      ``rtl/lane``
SDRAM controller, bridge arbiter and ring           1      memory    ``rtl/mem``
Trace capture                                       1      core      ``rtl/host``
USB FIFO port, register bus and result mover        1      fifo      ``rtl/host``
Clocks, resets, I/O cells                           1      all       ``rtl/top``, ``rtl/cells``
==================================================  =====  ========  ==========================================

Search ranges are parameters of the lane (``RANGE_X``, ``RANGE_FRAME_Y`` and
``RANGE_FIELD_Y``). The first release (R1) uses 8, 8 and 4. The second
release (R2) uses 8, 12 and 6 with the same window. The top level sets them
from its one parameter ``SEARCH_RELEASE``, 2 for R2 by default and 1 for an R1
build (``make RANGE=R1``), and ``VERSION`` shows the range (interface
document).

Picture formats
---------------

Captured picture
~~~~~~~~~~~~~~~~

A captured picture is one interlaced frame of ``W`` x ``H`` luma bytes. Field 1
is the top field and holds the even frame rows, field 2 holds the odd rows. A
pixel is ``Y[9:2]`` of the port's 10-bit luma. The picture is stored row by row
in frame order, so frame row ``r`` starts at byte ``r * W`` of its slot, and
each 32-bit SDRAM word holds four pixels with the leftmost pixel in bits 7:0.

The size is a port setting (``PORT_FORMAT``), 1920 x 1080 after reset.

* ``W`` is a multiple of 128 from 256 to 1920.
* ``H`` is a multiple of 4 from 64 to 1080, so a field has ``H / 2`` lines.

The smallest picture is 256 x 64. CI runs 256 x 64, 256 x 72 (the only short
size with padding rows) and 384 x 96.

Decimated picture
~~~~~~~~~~~~~~~~~

The decimated picture has ``Wd = W / 2`` columns and ``Hp`` rows, where
``Hd = H / 2`` rows carry picture content and ``Hp`` is ``Hd`` rounded up to a
multiple of 16. Each field of it has ``Hp / 2`` rows, and the padding rows of
each field repeat that field's last content row (decimated field row
``Hd / 2 - 1``). At 1920 x 1080 this gives 960 x 544 and 272 rows per field.

A region is 8 decimated columns by 16 decimated frame rows (one macroblock pair
at full resolution). Region ``(rx, by)`` covers columns ``8 rx`` to ``8 rx + 7``
and frame rows ``16 by`` to ``16 by + 15``. Band ``by`` is the row of regions
with that index. A picture has ``Wd / 8`` regions per band and ``Hp / 16``
bands, 120 x 34 = 4,080 regions at full size. Regions are processed and
recorded band by band and, inside a band, with ``rx`` ascending.

Each region contains four 8 x 8 blocks.

=====  =======================  =============================================
Block  Kind                     Rows of the decimated picture
=====  =======================  =============================================
U      upper frame block        ``16 by + i``, ``i = 0..7``
L      lower frame block        ``16 by + 8 + i``
T      top-field block          ``2 (8 by + i)``
B      bottom-field block       ``2 (8 by + i) + 1``
=====  =======================  =============================================

Decimating filter
-----------------

The filter halves the picture in both directions with two programmable 4-tap
kernels, first horizontally on each full-resolution row, then vertically
within each field. Taps are signed 8-bit values ``h[0..3]`` and ``v[0..3]``.
The reset kernels are 8, 24, 24, 8 for both.

Let ``P[r][c]`` be the captured picture, ``clamp(a, lo, hi)`` the usual clip and
``clip8(a) = clamp(a, 0, 255)``. Arithmetic shifts round toward minus infinity.

The horizontal pass gives, for frame row ``r`` and decimated column ``x``::

   Q[r][x] = clip8((sum over k of h[k] * P[r][clamp(2x - 2 + k, 0, W - 1)] + 32) >> 6)

The vertical pass works on field rows. Field ``f`` (0 top, 1 bottom) has rows
``F_f[i] = Q[2i + f]``, ``i = 0 .. H/2 - 1``. Decimated field row ``j`` of field
``f`` is, for ``j < Hd / 2``::

   D_f[j][x] = clip8((sum over k of v[k] * F_f[clamp(2j - 2 + k, 0, H/2 - 1)][x] + 32) >> 6)

and equals ``D_f[Hd/2 - 1][x]`` for ``Hd / 2 <= j < Hp / 2``. Decimated frame
row ``2j + f`` is ``D_f[j]``.

The kernels use the input rows and columns ``2n - 2`` to ``2n + 1`` for output
``n``, so an output never depends on input to the right of or below its own
chunk. The filter keeps two horizontally filtered rows per field (full
decimated width) from one band to the next, and two input pixels per row from
one chunk to the next.

Picture reader order
~~~~~~~~~~~~~~~~~~~~

Band ``by`` of the decimated picture comes from full-resolution rows ``32 by``
to ``32 by + 31`` (rows at or beyond ``H`` are not read). The reader fetches the
band in chunks of 128 columns, row by row, one 32-word burst per row of a
chunk. Chunk ``c`` of the band gives decimated columns ``64 c`` to ``64 c + 63``
of 16 decimated rows, which are regions ``8 c`` to ``8 c + 7``.

Block search
------------

Both matchers search the previous analyzed picture's decimated picture
(``ref``) for the blocks of the current decimated picture (``cur``). Let
``x0 = 8 rx``, ``y0 = 16 by`` and ``t0 = 8 by``. Reference columns are clamped to
``0 .. Wd - 1`` in every structure.

Frame candidates
~~~~~~~~~~~~~~~~

A frame block ``K`` in (U, L) with row offset ``o`` (0 or 8) has candidates
``(dx, dy)`` with ``|dx| <= RANGE_X`` and ``|dy| <= RANGE_FRAME_Y``::

   SAD = sum over i, j in 0..7 of
         | cur[y0 + o + i][x0 + j] - ref[clamp(y0 + o + i + dy, 0, Hp - 1)][clamp(x0 + j + dx, 0, Wd - 1)] |

Field candidates
~~~~~~~~~~~~~~~~

A field block of parity ``p`` (T is 0, B is 1) is searched in both reference
fields ``q``. Candidates are ``(dx, dyf, q)`` with ``|dx| <= RANGE_X``,
``|dyf| <= RANGE_FIELD_Y`` and ``q`` in 0, 1::

   SAD = sum over i, j in 0..7 of
         | cur[2 (t0 + i) + p][x0 + j] - ref[2 clamp(t0 + i + dyf, 0, Hp/2 - 1) + q][clamp(x0 + j + dx, 0, Wd - 1)] |

Rows are clamped within the structure being matched, so one stored row outside
the picture stands for different rows in the two structures (row ``-7`` is frame
row 0 to a frame block and frame row 1 to a bottom-field block at ``q = 1``).
The window stores unclamped rows and each tree clamps its own row select.

Vector cost and predictor
~~~~~~~~~~~~~~~~~~~~~~~~~

The cost of a candidate is::

   cost = SAD + lambda * (|dx - px| + |dy - py|)

where ``dy`` is the frame offset for frame blocks and ``dyf`` for field blocks
(the reference field is free of charge). ``lambda`` is an unsigned 8-bit
setting, 4 after reset. The predictor ``(px, py)`` of a block is the winning
vector of the same block (U, L, T or B) in region ``(rx - 1, by)``, and
``(0, 0)`` when ``rx = 0``.

The winner of a block is the candidate of lowest cost. Among equal costs the
first in the following scan order wins.

* Frame blocks: ``dy`` ascending, then ``dx`` ascending.
* Field blocks: ``dyf`` ascending, then ``dx`` ascending, then ``q = p`` before
  ``q = 1 - p``.

The block's inter cost is the winner's cost.

Widths
~~~~~~

=================================  ==========  ==========  ======================
Quantity                           R1 maximum  R2 maximum  Width (bits, unsigned)
=================================  ==========  ==========  ======================
Block SAD                          16,320      16,320      14
``|dx - px|``                      16          16          5
``|dy - py|``, frame block         16          24          5
``|dx - px| + |dy - py|``          32          40          6
Vector cost                        8,160       10,200      14
Candidate cost                     24,480      26,520      15, held in 16
Block cost (never above intra)     16,320      16,320      14
Region frame or field cost         32,640      32,640      16, saturating
Picture sum                        133.2 M     133.2 M     32, saturating
Weighted sum                       2^48 - 1    2^48 - 1    48
=================================  ==========  ==========  ======================

The largest distance belongs to a frame block whose predictor and candidate
lie at opposite corners of the range, for example predictor (+8, +8) and
candidate (-8, -8) in R1, which gives 16 + 16 = 32 and 8,160 at ``lambda``
255. In R2 the corners (+8, +12) and (-8, -12) give 40 and 10,200. A field
block reaches at most 24 in R1 and 28 in R2. The widths are the same in both
builds. The candidate cost is the sum of two 14-bit terms, at most 32,766, so
its 15 bits never wrap, and it is reported in 16 bits with bit 15 zero. A
block's cost never exceeds its intra cost, so no saturation can occur within
the R1 and R2 ranges. The hardware saturates region costs at 65,535 and
picture sums at 2^32 - 1 all the same, and the model does the same.

Search order in the hardware
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hardware result does not depend on this order, but the cycle counts and
the cost loop do. A region is searched in ``2 (2 RANGE_FIELD_Y + 1)`` steps,
18 in R1 and 26 in R2. Step ``s`` has ``dyf = s div 2 - RANGE_FIELD_Y`` and
``b = s mod 2``. In it the two field trees compare the field block of parity
``b`` with both reference fields at ``dyf``, and the two frame trees compare U
and L at ``dy = 2 dyf + b``. The last step has ``dy = 2 RANGE_FIELD_Y + 1``
(+9 in R1, +13 in R2), outside the frame range, and its frame trees are idle.
A step sweeps 24 reference columns (``x0 - 8`` to ``x0 + 15``). The eighth column completes offset ``dx = -8`` and
each later column the next offset, so a step takes 24 cycles and a region
``48 (2 RANGE_FIELD_Y + 1)`` cycles (432 in R1, 624 in R2).

Frame winners are final after step ``2 (2 RANGE_FIELD_Y + 1) - 2``, T after the
same step, and B after the last step. The next region's T, U and L need their
predictors at its step 0, and B at its step 1, so every block's cost loop has at
least one step (24 cycles) between the winner being final and the predictor
being needed. The lambda products and the minimum search are pipelined inside
that slack.

Intra cost estimator
--------------------

Each block gets the lowest SAD of up to three 8 x 8 predictions from the
current decimated picture. For a frame block with first row ``y = y0 + o`` the
left column is ``cur[y + i][x0 - 1]`` and the top row ``cur[y - 1][x0 + j]``.
For a field block of parity ``p`` the left column is
``cur[2 (t0 + i) + p][x0 - 1]`` and the top row ``cur[2 (t0 - 1) + p][x0 + j]``.
The left column exists when ``x0 > 0``, the top row when ``y > 0`` (frame) or
``t0 > 0`` (field).

==========  =================================  ===========================
Mode        Prediction                         Used when
==========  =================================  ===========================
DC          see below                          always
Horizontal  ``pred[i][j] = left[i]``           left column exists
Vertical    ``pred[i][j] = top[j]``            top row exists
==========  =================================  ===========================

The DC value is ``(sum(left) + sum(top) + 8) >> 4`` with both,
``(sum(left) + 4) >> 3`` or ``(sum(top) + 4) >> 3`` with one, and 128 with
neither. The block's intra cost is the lowest SAD of the modes used.

Costs and decision
------------------

Each lane keeps a reference-valid flag. Power-up, a memory-domain reset, a
core-domain reset and a change of picture size clear it. The size is compared
as captured (``W`` and ``H``), so 256 x 76 after 256 x 72 clears the flag even
though both decimate to the same padded size. It is set when one
whole decimated picture has been written to SDRAM, that is when the last write
burst of an analyzed picture's decimated picture has completed. The flag is
sampled at the start of each picture.

* With the flag set, a block's cost is the lower of its inter and intra cost.
* With the flag clear, a block's cost is its intra cost, the matchers' results
  are not used (the model reports its inter costs and winners as 0) and the
  record's reference-valid bit is 0.

The region's frame cost is ``sat16(cost(U) + cost(L))`` and its field cost
``sat16(cost(T) + cost(B))``. The picture sums ``S_frame`` and ``S_field`` add
these over all regions, saturating at 32 bits. The lane chooses field-pair
coding when ``w_field * S_field < w_frame * S_frame``, with unsigned 16-bit
weights (256 and 256 after reset) and exact 48-bit products.

Gaps
~~~~

A picture that is captured but never analyzed, because the source broke inside
it or the ring was full at its start, is missed. Missed pictures are counted at
the port and carried with the next committed picture. The previous analyzed
picture stays the reference across a gap.

Settings
--------

The filter kernels, ``lambda`` and the two weights of a lane are written to
shadow registers, which act on nothing. A write to ``SETTINGS_COMMIT`` copies
the shadow registers into the pending set and increments the 16-bit set number.
At each picture start the lane takes the pending set as its active set and keeps
it for the whole picture in every unit. The record carries the active set
number. After reset the active and pending sets hold the reset values and the
set number is 0.

The port format and the ring resume level are taken at the port's next
field-1 start in the same way, through a held transfer that completes when the
pixel clock runs. The register bus never waits for a pixel clock.

Result record
-------------

One record per analyzed picture. All fields are little-endian. The region
pairs come first, in region order, so the record can be drained while the
next picture is written.

===============  =====  ============================================================
Offset (bytes)   Size   Field
===============  =====  ============================================================
``4 n``          2      frame cost of region ``n``
``4 n + 2``      2      field cost of region ``n``
``4 N + 0``      1      channel (0 to 2)
``4 N + 1``      1      flags: bit 0 decision (1 field pair), bit 1 reference valid,
                        bits 7:2 zero
``4 N + 2``      2      active settings set number
``4 N + 4``      4      picture count of the port
``4 N + 8``      2      pictures missed before this one (saturating)
``4 N + 10``     2      ``W``
``4 N + 12``     2      ``H``
``4 N + 14``     2      ``N``, the number of regions
``4 N + 16``     4      ``S_frame``
``4 N + 20``     4      ``S_field``
``4 N + 24``     4      lane cycles for this picture
===============  =====  ============================================================

``N`` is ``(Wd / 8) (Hp / 16)``, and a record is ``4 N + 28`` bytes (16,348 at
full size). The picture count is the number of picture starts the port has seen
since it was enabled or reset, counting the first as 0, lost pictures included.
Pictures that start while the port is disabled are not counted.
Every field-1 ``VSYNC`` edge that starts a picture counts, also one that breaks
an open picture. Pictures sent while the source is unplugged are never seen
and are not counted. So for
two successive records of one channel without a reset between them, the second
count minus the first minus one equals the second record's missed count.
The lane cycle count runs from the lane taking the picture to its last region
cost, and is the one field the model does not predict.

SDRAM
-----

The SDRAM is 32M x 32 in four banks of 8,192 rows by 1,024 columns, CL 3 at
125 MHz. A byte address ``A`` (27 bits) maps as follows.

=================  ===========================
Field              Bits of ``A``
=================  ===========================
byte in word       ``A[1:0]``
column             ``A[11:2]``
bank               ``A[13:12]``
row                ``A[26:14]``
=================  ===========================

Each 4 KB page is one SDRAM row of one bank, and consecutive pages rotate
through the four banks. No burst crosses a 4 KB page, which holds because every
burst is aligned to its own length in bytes (128 or 256).

=====================================  =========================================  ===========
Region                                 Base                                       Size (B)
=====================================  =========================================  ===========
Ring of channel ``c``, slot ``s``      ``(21 c + s) * 2,073,600``                 2,073,600
Decimated buffer ``d`` of lane ``l``   ``130,636,800 + (2 l + d) * 522,240``      522,240
Free                                   133,770,240                                447,488
=====================================  =========================================  ===========

The slot size does not change with the picture size. Every base is a multiple
of 256.

A decimated picture is stored as strips of four rows, each cut into chunks of
64 columns. Row ``y``, column ``x`` of decimated buffer ``d`` is at::

   base(l, d) + ((y div 4) * (Wd / 64) + x div 64) * 256 + (y mod 4) * 64 + x mod 64

The filter writes and the reference loader reads one 64-word burst per chunk of
a strip. A lane writes its current decimated picture into buffer ``d`` and reads
its reference from buffer ``1 - d``, and swaps them when the picture is written
whole. A memory or core reset sets ``d`` to 0 together with clearing
reference-valid.

Video port
----------

Each port carries 4:2:2 video with separate syncs: ``PCLK``, ``HSYNC``,
``VSYNC``, ``DE``, ``Y[9:0]`` and ``C[9:0]``. Syncs and ``DE`` are active
high. Only ``Y[9:2]`` is kept. Every pin that the port reads is sampled at
both edges of ``PCLK`` in an input DDR cell, and the port uses the sample of
one edge, which ``EDGE`` of ``PORT_FORMAT`` picks: the rising edge (0) for a
receiver that launches at the falling edge, the falling edge (1) for one that
launches at the rising edge. Both samples reach the port at the same rising
edge, the falling one half a cycle younger. ``EDGE`` crosses with the rest of
the format and is taken at a field-1 ``VSYNC`` rising edge, or at once while
the port hunts.

The port measures the line period ``T`` in pixel clocks between the last two
``HSYNC`` rising edges. A ``VSYNC`` rising edge at ``p`` clocks after the last
``HSYNC`` rising edge starts field 2 when ``T / 4 <= p < 3 T / 4``, and field 1
otherwise. Each active line is one run of ``DE`` high.

A picture starts at a field-1 ``VSYNC`` rising edge and ends when the
``H / 2``-th active line of its field 2 has ended. It breaks the programmed
format when a ``DE`` run is not exactly ``W`` long, a field has more than
``H / 2`` active lines, a ``VSYNC`` comes before its field has ``H / 2`` lines, or
a field-2 edge comes where field 1 is due. The clock monitor in the memory
domain sees a stopped ``PCLK`` when it has not toggled for 64 memory cycles.

Source loss and rejoin
~~~~~~~~~~~~~~~~~~~~~~

The port reads the field of a ``VSYNC`` edge against the last line period it
measured, and measures the first one from two ``HSYNC`` rising edges after a
pixel reset. The period is kept across breaks, so a source that returns exactly
at a field-1 ``VSYNC`` (which coincides with an ``HSYNC`` edge) is read
correctly. After a stopped clock the first field-2 edge can be misread as
field 1, and the picture it starts then breaks on its line count, which costs
that one picture.

More than two line periods without an ``HSYNC`` rising edge are a break, so a source cut
that leaves the pixel clock running is seen within about 60 us. A full capture
FIFO is a break as well. A break or a stopped clock aborts the open picture. The slot being written goes
back to free, the picture counts as missed, and the port hunts for the next
field-1 ``VSYNC``. When the break is itself a field-1 ``VSYNC``, the port aborts
the open picture and starts the next one on that same edge, so a source that
returns exactly at a picture start loses nothing whole. Words of an aborted
picture still in the capture FIFO are dropped by the capture writer. No reset
is used, and a port recovers from any state a stopped or glitched clock left it
in by hunting.

Capture FIFO words
~~~~~~~~~~~~~~~~~~

The capture FIFO (1,024 words of 36 bits) carries a 4-bit tag with each word.

=====  ===========  ====================================================
Tag    Name         Data
=====  ===========  ====================================================
0      pixels       four pixels, leftmost in bits 7:0
1      start        picture count (32 bits), at a field-1 start
2      end          picture count, after the last line of field 2
3      abort        picture count, on a break
4      line         frame row (bits 10:0), before the row's first pixels
=====  ===========  ====================================================

The FIFO is the library's asynchronous FIFO with its output register
(internal interfaces): the memory domain reads the block RAM ahead, through its
output register, into four staging registers, and the port registers the
oldest staged word in every cycle. A read takes a word in a cycle in which
``capture_read_enable`` is high and ``capture_read_empty`` is low, and the
capture writer finds the word on ``capture_read_data`` in the next cycle, as
from a plain block RAM read. No memory-domain path starts at the block RAM's
output (about 5 ns at speed grade 7), and the read enable, the empty flag and
the word each leave a flop on their way between the port and the writer. A word reaches the read side about
three memory cycles later than it would without the staging registers.

The capture writer in the memory domain turns each run of ``W / 128`` bursts of
32 words into writes at the row's address, and drops every word that does not
belong to a picture it holds a slot for.

Ring
----

Each channel has a ring of 21 picture slots in the memory domain. A slot is
free, being written, committed, or being read.

1. At a picture start the capture writer takes the slot at its write pointer if
   it is free and marks it being written. Otherwise the picture is skipped,
   counted as missed, and capture pauses.
2. While paused, every picture start is skipped and counted as missed, until
   the number of free slots reaches the resume level (2 after reset, 1 to 21).
3. At the picture's end the slot is committed only after the last write burst
   of the picture has completed in the SDRAM. It carries the picture count, the
   missed count, the size and the settings the port used, and the write pointer
   advances.
4. An abort returns the slot being written to free without moving the write
   pointer.
5. A lane takes the committed slot at its read pointer, marks it being read,
   reads it, and frees it after its last read burst has completed. The read
   pointer then advances.

The message protocol between the capture writer, the arbiter and the lane
reader and the arbiter's pipeline are given in the ring protocol section.

.. include:: spec/ring.rst

Clocks and resets
-----------------

=====================  =========================================  =========
Domain                 Source                                     Frequency
=====================  =========================================  =========
pixel0 to pixel2       receiver clock of each port (PCLK pin)     74.25 MHz
memory                 PLL ``CLKOP`` from the 25 MHz oscillator    125 MHz
core                   PLL ``CLKOS``                              50 MHz
fifo                   bridge ``CLKOUT`` (PCLK pin)               60 MHz
=====================  =========================================  =========

The PLL runs its VCO at 500 MHz and divides by 4 and 10. Memory and core are
crossed as asynchronous. Every crossing goes through a library cell: bit
synchronizer, pulse synchronizer, handshake, or dual-clock FIFO with Gray
pointers. The longest routed delay and the spread across a pointer or handshake
word of every crossing bit must stay below the smaller period of the two
domains: 8.0 ns on every memory-side crossing, 13.47 ns between pixel and core
and 16.67 ns between fifo and core.

Each domain has its own reset, asserted asynchronously and released through a
synchronizer in the domain. Its sources are configuration, PLL lock (memory and
core), the board reset pin and one bit of ``RESET_COMMAND``. A command starts a
self-timed pulse of 64 cycles of the 25 MHz reference clock in the reset
controller, which no command resets.

.. include:: spec/resets.rst

Host link
---------

.. include:: spec/host.rst

Trace
-----

.. include:: spec/trace.rst

Internal interfaces
-------------------

.. include:: spec/internal.rst

Lane implementation
-------------------

.. include:: spec/lane.rst

.. include:: spec/search.rst

Memory subsystem
----------------

.. include:: spec/memory.rst

Test sequences
--------------

.. include:: spec/sequences.rst

Sizes and margins
-----------------

.. include:: spec/budget.rst
