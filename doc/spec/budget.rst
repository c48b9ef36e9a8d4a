The figures below are derived from the formats and rates above at the full
picture size (1920 x 1080, 4,080 regions). Measured figures are kept in
``runs/`` with the run that produced them.

Search cycles
~~~~~~~~~~~~~

=====  =============  ================  ==================  ====================
Range  Steps/region   Cycles/region     Cycles/picture      Share of 5.0 M
=====  =============  ================  ==================  ====================
R1     18             432               1,762,560           35 %
R2     26             624               2,545,920           51 %
=====  =============  ================  ==================  ====================

At 50 MHz the lane budget of ten pictures per second is 5.0 M cycles per
picture, and the design aims at 4.0 M. The search alone fits either figure with
a wide margin, so the lanes are limited by their share of the SDRAM bus.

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

The reference loader reads 24 rows more at the first band of R2 and fewer at
the last, which changes the total by less than 0.1 %. The architecture budgets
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
the controller for this burst mix is derived in the memory section, and the
full-length run measures it together with the picture time.

With capture taking 186.6 MB/s and the bus at 70 %, the three lanes share
163.4 MB/s. A picture then takes 3,247,680 / 54.5 MB/s = 59.6 ms per lane, or
2.98 M cycles.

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

=====  ================================  ===========  ==========
Range  Rows a band reaches               Rows needed  Rows held
=====  ================================  ===========  ==========
R1     ``16 by - 8`` to ``16 by + 24``   33           40
R2     ``16 by - 12`` to ``16 by + 27``  40           40
=====  ================================  ===========  ==========

In R1 the loader can fill 7 rows of the next band ahead. In R2 every row is in
use, so the loader writes a new row only where no remaining region of the band
reaches.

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
