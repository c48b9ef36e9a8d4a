The figures below are derived from the formats and rates above at the full
picture size (1920 x 1080, 4,080 regions). Measured figures are kept in
``runs/`` with the run that produced them.

Search cycles
~~~~~~~~~~~~~

=====  ==============  ==============  =====  ======  =========  ==========  ============
Range  Frame offsets   Field offsets   Steps  Cycles  Cycles     Share of    Search limit
       ``dy``          ``dyf``                a       a picture  5.0 M       (pictures/s)
                                              region
=====  ==============  ==============  =====  ======  =========  ==========  ============
R1     -8 to +8        -4 to +4        18     432     1,762,560  35 %        28.4
R2     -12 to +12      -6 to +6        26     624     2,545,920  51 %        19.6
=====  ==============  ==============  =====  ======  =========  ==========  ============

A region takes ``2 (2 RANGE_FIELD_Y + 1)`` steps of 24 cycles, and a picture
4,080 regions. The search limit is the rate at which a lane would run on the
search alone, 50 MHz divided by the cycles a picture.

At 50 MHz the lane budget of ten pictures per second is 5.0 M cycles per
picture, and the design aims at 4.0 M. The search alone fits either figure with
a wide margin. Whether the search or the SDRAM bus limits a lane depends on the
bus efficiency (see Lane rate and ring fill).

SDRAM bandwidth
~~~~~~~~~~~~~~~

The bus peak is 125 MHz x 4 B = 500 MB/s, and 350 MB/s at 70 % efficiency.
Each lane moves, per picture:

=====================================  ==============
Traffic                                Bytes
=====================================  ==============
Full-resolution read                   2,073,600
Decimated write                        522,240
Reference read (16 rows per band)      522,240
Total                                  3,118,080
=====================================  ==============

Band 0 adds ``2 RANGE_FIELD_Y`` rows more to the window than the other bands
(8 in R1, 12 in R2) and the last band as many fewer, so the reference read is
one whole decimated picture in both builds. The architecture budgets
3,247,680 B per picture, with a 6.25 % margin on the picture read for chunk
overlap. This design keeps the filter's column history across chunks and reads
no overlap, so the margin is not used, but the budget below keeps it.

========================================  ==========  ================
Traffic at ten pictures per second        MB/s        Share of peak
========================================  ==========  ================
Capture writes, 3 x 30 x 2,073,600        186.6       37.3 %
Lane traffic, 3 x 10 x 3,247,680          97.4        19.5 %
Total                                     284.0       56.8 %
========================================  ==========  ================

The requirements give 62 MB/s of reads at ten pictures per second, which is
the full-resolution read alone (3 x 10 x 2,073,600 B). The decimated write and
the reference read add 31.3 MB/s that they leave out. The external figure (62
MB/s of picture reads) is kept, and the total of 284.0 MB/s stays within the
350 MB/s that the bus gives at 70 % efficiency.

At the aim of 4.0 M cycles per picture a lane analyzes 12.5 pictures per
second. The lanes then move 3 x 12.5 x 3,247,680 B = 121.8 MB/s, and the bus
must deliver 308.4 MB/s, 61.7 % of peak. So ten pictures per second needs a
controller efficiency of 56.8 % and the 4.0 M aim 61.7 %. The efficiency of
the controller for this burst mix is derived in the memory section. The
full-length runs measure it together with the picture time, but only while the
lanes wait on the bus (see Full-length figures).

Lane rate and ring fill
~~~~~~~~~~~~~~~~~~~~~~~

A lane runs at the lower of its search limit and its share of the bus. Capture
writers have priority, and the arbiter offers the lane requesters in turn, so
the three lanes split what capture leaves in equal parts, and a lane held by
its search leaves the rest of its part to the others. At a bus efficiency
``E`` one lane's share is::

   share = (500 MB/s x E - capture) / 3

and its bus limit is that share divided by the 3,247,680 B budgeted a picture.
The lanes move 3,118,080 B without the chunk margin, which gives 4.2 % more
(figures in brackets). The bus limit is taken for two capture conditions.

* Filling ring. All three ports capture, 186.6 MB/s.
* Full ring. Capture pauses at a full ring and resumes when the resume level
  of slots is free, so over many pictures a port captures only as many pictures
  as its lane analyzes. With all three rings full each lane then moves its
  own captured pictures as well, 2,073,600 + 3,247,680 = 5,321,280 B a picture,
  and the bus limit is ``500 MB/s x E / (3 x 5,321,280 B)``.

The efficiencies are the 70 % of the requirements and the lowest steady
window (86.24 %) and mean (89.45 %) measured by the full-length runs of release
1.0 (``runs/full-length.md``, ``runs/release-1.0.md``). For example, at 70 % a
filling ring leaves ``(350.0 - 186.6) / 3 = 54.5`` MB/s a lane, and
54.5 MB/s / 3,247,680 B = 16.8 pictures per second.

==========  =======  =========  =============  =======  =======  ==========  =======  =======
Efficiency  Bus      Share,     Bus limit,     R1,      R2,      Bus limit,  R1,      R2,
            (MB/s)   filling    filling        filling  filling  full ring   full     full
                     (MB/s)     (pictures/s)                                 ring     ring
==========  =======  =========  =============  =======  =======  ==========  =======  =======
70 %        350.0    54.5       16.8 (17.5)    16.8     16.8     21.9        21.9     19.6
86.24 %     431.2    81.5       25.1 (26.1)    25.1     19.6     27.0        27.0     19.6
89.45 %     447.3    86.9       26.8 (27.9)    26.8     19.6     28.0        28.0     19.6
==========  =======  =========  =============  =======  =======  ==========  =======  =======

At the requirements' efficiency both builds are held by the bus at 16.8
pictures per second while the rings fill, and R2 never reaches its search
limit. At the efficiency measured in release 1.0, R2 is held by its search at
19.6 pictures per second in every condition, and R1 runs close to its bus
limit. The measured R1 rates of 27.4 to 28.3 pictures per second match the
bracketed figure at the mean efficiency, because the lanes move 3,118,080 B a
picture. With a full ring a lane carries its port's capture at its own rate
instead of 30 pictures per second, so its bus limit rises above R2's search
limit even at 70 %. Every figure is above the ten pictures per second of the
budget.

While one channel alone is paused, the 62.2 MB/s of its port goes to all three
lanes in turn, ``(350.0 - 124.4) / 3 = 75.2`` MB/s a lane at 70 %, or 23.2
pictures per second, which is again above R2's search limit.

A ring of 21 slots filled at 30 pictures per second and read at ``r`` pictures
per second is full after ``21 / (30 - r)`` seconds. Once full, the port misses
``30 - r`` pictures per second on average, and each gap is carried in the next
record of the channel.

==========  ================  ================
Efficiency  R1 ring fill (s)  R2 ring fill (s)
==========  ================  ================
70 %        1.6 (1.7)         1.6 (1.7)
86.24 %     4.3 (5.5)         2.0
89.45 %     6.5 (9.8)         2.0
==========  ================  ================

An R2 lane with all three ports capturing so misses about 10.4 pictures per
second of its channel once its ring has filled after 2.0 s, and an R1 lane
about 2 after about 10 s. The architecture states R2's lanes near 19.5 pictures
per second, and the arithmetic above gives 19.6, or 19.62 with the fill cycles
below. The architecture's 16.8 pictures per second at 70 % is kept as the budget
figure, and the lanes' own traffic gives 17.5.

Full-length figures
~~~~~~~~~~~~~~~~~~~

The full-length cases (``make full``) drive all three ports with 1080i at 30
pictures per second, 2,200 x 1,125 pixel clocks at 74.25 MHz, or 33.33 ms a
picture, and picture count ``n`` starts ``0.1 + 33.33 n`` ms after the
testbench enables capture. The figures below were derived from the constants of this manual
before any R2 run. The R1 columns set the same arithmetic against the figures
that the full-length runs of release 1.0 measured.

A lane that never waits on the bus takes the search cycles and 2,167 more,
which release 1.0 measured (1,764,727 against the search's 1,762,560). They
are taken as the same in R2, where band 0's first chunk needs seven reference
bursts instead of six (at most 256 cycles more). An R2 picture then takes
2,545,920 + 2,167 = 2,548,087 cycles, 50.96 ms or 19.62 pictures per second.
Bus waits can only add to it, and the bus limit at 70 % caps it at 2.98 M
cycles (59.6 ms).

``BUS_DATA_CYCLES`` over ``BUS_CYCLES`` counts the data cycles used. That
equals the controller's efficiency only while the lanes wait on the bus, as
they did in release 1.0. In R2 the lanes are held by their search, so with all
three ports capturing the bus carries::

   186.6 MB/s + 3 x 3,118,080 B / 50.96 ms = 186.6 + 183.6 = 370.2 MB/s

which is 74.0 % of the peak. The R2 runs therefore show about 74 %, a lower
bound for the controller and not its efficiency. The controller is the same as
in release 1.0, so the rates above use the efficiency measured there.

``full_ring`` holds lane 0 (``LANE_CONTROL`` 0) while all three ports capture.

* Pause. Counts 0 to 20 take the 21 slots of channel 0, and the start of count
  21 at 700.1 ms finds none free, in both builds and whatever the lane rate.
* Resume. Lane 0 is enabled at the pause and frees its first two slots after
  about two lane times ``T``, because a slot is freed after its last read
  burst, within 0.2 ms of the picture's last region. With the resume level at
  its reset value of 2, capture resumes at count ``21 + k``, where ``k`` is the
  smallest whole number with ``33.33 k`` ms at least ``2 T``, and the pictures
  from 21 on before the resume are missed. In R1, ``2 T`` is 70.6 ms, so
  ``k`` is 3 for any ``T`` from 33.3 to 50.0 ms. In R2, ``2 T`` is 101.9 ms, so
  ``k`` is 4 for any ``T`` from 50.0 to 66.7 ms (2.50 M to 3.33 M cycles), which
  covers every R2 lane time from the search alone to the bus limit at 70 %. A
  resume at count 24 in R2 would mean that slots were freed faster than the
  search can run.
* Records. Channel 0 has 23 records in R2, counts 0 to 20, 25 and 26, and the
  record of count 25 carries 4 missed. Channels 1 and 2 record all 27
  pictures and never pause, because by the end of capture (900 ms) their lanes
  have analyzed about 17 pictures, so their rings hold at most about 10.
* Bus. While channel 0 is paused, capture is 124.4 MB/s and the lanes move
  183.6 MB/s, 61.6 % of the peak. After the resume the bus carries 74.0 %.
  The steady windows run from about 710 to 900 ms, twelve of them in the pause,
  which gives a mean of about 66 % and a lowest window of about 61 %. The same
  arithmetic gives 84 % for R1 against the 82.87 % measured.
* Length. Lane 0 analyzes 23 pictures from 700.1 ms, so the case ends near
  ``700.1 + 23 x 50.96 = 1,872`` ms of simulated time (R1, 24 pictures, 1,547
  ms against 1,547.8 ms measured).

In the eight sequence cases no ring fills, because they send at most eight
pictures, so both builds record the same pictures. The lanes fall
behind the ports, so backlogged records follow each other at the lane time. A
record counts for the lane rate only when its picture was analyzed wholly while
all three ports sent, which is about three of six pictures in R2 (four in R1)
and one of four in ``full_static``. A six-picture case ends near
``33.4 + 6 x 50.96 = 339`` ms (R1 251.2 ms). ``full_source``, whose sources
stop twice, can show a lower bus mean, as it did in R1 (87.09 %).

=================================  =================  =================  =====================  =====================
Figure                             R1, derived        R1, measured       R2, derived            R2, measured
=================================  =================  =================  =====================  =====================
Lane rate (pictures/s)             27.9 to 28.3       27.4 to 28.3       19.6                   19.5 to 19.6
Lane cycles a picture              1,764,727 and up   1,764,747 to       2,548,087 to about     2,548,087 to
                                                      1,865,771          2,548,343, with bus    2,591,071
                                                                         waits up to 2.98 M
Record spacing when backlogged     35.3 ms            35.30 to 36.50 ms  50.96 ms               50.96 to 50.97 ms
Bus, sequence cases, mean          about 90 %         89.45 %            74.0 %                 73.54 to 73.82 %
``full_ring`` pause at count       21                 21                 21                     21
``full_ring`` resume at count      24                 24                 25                     25
``full_ring`` missed               3                  3                  4                      4
``full_ring`` records, channel 0   24                 24                 23                     23
``full_ring`` bus, mean            about 84 %         82.87 %            about 66 %             65.07 %
``full_ring`` simulated            1,547 ms           1,547.8 ms         1,872 ms               1,872.8 ms
=================================  =================  =================  =====================  =====================

The R2 full-length runs (``runs/full-length-r2.md``) were made after these
figures were derived, and every measured figure agrees with its derivation.
The highest lane cycle count is that of lane 2's first picture.

Capture FIFO
~~~~~~~~~~~~

The capture FIFO holds 1,024 words of four pixels, which is 4,096 pixels or
55.2 us of active video at 74.25 MHz. A port fills one 32-word burst every
128 pixels (1.72 us). Capture writers have priority over every lane
requester, so a capture writer waits at most for the lane bursts that the
controller and its queue already hold, two bursts of the other capture
writers and one refresh. The memory section derives the worst service
interval as about 526 memory cycles (4.2 us), and the unit testbench saw at most 428 cycles and
52 words in a capture FIFO, against the FIFO's 55 us.

Window
~~~~~~

=====  ================================  ===========  ==========  ===================
Range  Rows a band reaches               Rows needed  Rows held   Frame offset skipped
=====  ================================  ===========  ==========  ===================
R1     ``16 by - 8`` to ``16 by + 23``   32           40          +9
R2     ``16 by - 12`` to ``16 by + 27``  40           40          +13
=====  ================================  ===========  ==========  ===================

A band reaches ``2 RANGE_FIELD_Y`` rows above its own 16 and as many below, the
field trees at ``dyf`` of ``-RANGE_FIELD_Y`` and ``+RANGE_FIELD_Y`` and the
frame trees at ``dy`` of ``-RANGE_FRAME_Y`` and ``+RANGE_FRAME_Y``. The last
step of a region would place the frame trees at ``dy = 2 RANGE_FIELD_Y + 1``,
outside the frame range, and that offset is skipped. R2 fits the 40 rows only
because of it, since its lower frame block at ``dy = +13`` would need row
``16 by + 28``, a 41st row. In R1, 8 of the 40 rows are not reached by the
current band, but the loader gates every new row by column as in R2, where
every row is in use for the whole band and a new row is written only where no
remaining region of the band reaches.

Each bank holds two padded rows of 976 B (960 columns and 8 padding columns on
each side) in one EBR of 2,048 B.

Device resources
~~~~~~~~~~~~~~~~

=============================================  =====  ==========  ===========
Unit                                           Count  EBRs        Multipliers
=============================================  =====  ==========  ===========
Video input port and capture FIFO              3      2           0
Decimating filter (two chunks, row history)    3      4           8
Reference window (field-pair matcher)          3      20          0
Frame block matcher                            3      0           0
Intra cost estimator                           3      1           0
Cost accumulation and result buffer            3      8           4
SDRAM controller, arbiter, crossing FIFOs      1      4 to 13     0
Trace capture                                  1      24          0
Host port, register bus, result mover          1      4           0
Total                                                 137 to 146  36
Device                                                208         156
=============================================  =====  ==========  ===========

The trace store is 6,144 x 72 bits, exactly 24 EBRs of 18 Kbit. The result
buffer is 4,096 words of 32 bits, 8 EBRs, for a record of at most 4,087 words.

Pins
~~~~

Three video ports of 24 pins, 57 SDRAM pins, 14 FIFO bridge pins, the
oscillator and the board reset take 145 of the package's 259 user I/O. Bank 6
holds exactly the 48 pins of ports 0 and 1.

Host link
~~~~~~~~~

A record of 16,348 B per picture and lane, at ten pictures per second, gives
490 KB/s on the link, and a trace dump is 55,301 B. The device writes to the
bridge at 30 MB/s (one byte every second FIFO clock, see the host link section),
so a record packet takes 0.55 ms and a trace dump 1.84 ms when the host reads
at full speed, while the next record of the same lane is 100 ms away. A
register answer can wait behind one such packet.
