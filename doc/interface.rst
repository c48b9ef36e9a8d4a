PAFF analyzer prototype interface
=================================

The device takes three 1080i video ports, keeps an SDR SDRAM as a ring of
captured pictures, and talks to its host over a USB FIFO bridge. Every
register access, result record, event and trace dump crosses that bridge as a
framed packet. The formats of records, packets and pictures are defined in the
specification, and this document gives what is seen at the pins and through
the registers.

Top-level ports
---------------

The pin and bank of every port are given in the pin, clock and reset plan
(Pins and banks), which is generated from the table below together with the
constraints.

=======================  =====  ====  ===========  ===============================================
Port                     Width  Dir   I/O          Function
=======================  =====  ====  ===========  ===============================================
``clk_25m``              1      in    LVCMOS33     reference oscillator, on a GPLL input
``reset_n``              1      in    LVCMOS33     board reset, active low
``videoN_pclk``          1      in    LVCMOS18     pixel clock of port N (0 to 2), on a PCLK pin
``videoN_hsync``         1      in    LVCMOS18     line sync, active high
``videoN_vsync``         1      in    LVCMOS18     field sync, active high
``videoN_de``            1      in    LVCMOS18     active video
``videoN_y``             10     in    LVCMOS18     luma
``videoN_c``             10     in    LVCMOS18     chroma, not used and without a load
``sdram_clk``            1      out   LVCMOS33     forwarded memory clock
``sdram_cke``            1      out   LVCMOS33
``sdram_cs_n``           1      out   LVCMOS33
``sdram_ras_n``          1      out   LVCMOS33
``sdram_cas_n``          1      out   LVCMOS33
``sdram_we_n``           1      out   LVCMOS33
``sdram_ba``             2      out   LVCMOS33
``sdram_a``              13     out   LVCMOS33
``sdram_dqm``            4      out   LVCMOS33
``sdram_dq``             32     io    LVCMOS33
``usb_clkout``           1      in    LVCMOS33     bridge FIFO clock, 60 MHz, on a PCLK pin
``usb_d``                8      io    LVCMOS33
``usb_rxf_n``            1      in    LVCMOS33     bridge has a byte for the device
``usb_txe_n``            1      in    LVCMOS33     bridge can take a byte
``usb_rd_n``             1      out   LVCMOS33
``usb_wr_n``             1      out   LVCMOS33
``usb_oe_n``             1      out   LVCMOS33
=======================  =====  ====  ===========  ===============================================

Timing at the pins
~~~~~~~~~~~~~~~~~~

Every video, SDRAM and bridge pin that the design reads or drives passes
through a register in its I/O cell, so the device samples and drives these
pins only at rising edges of the clock of their interface.

Each sync, ``DE`` and upper luma pin is sampled at both edges of the clock of
its own port (``videoN_pclk``) in an input DDR cell, which hands the sample of
each rising edge and that of the falling edge after it to the next rising
edge. ``EDGE`` of ``PORT_FORMAT`` picks one of the two: 0 the rising-edge
sample, for a receiver that changes its outputs at the falling edge of its
pixel clock, and 1 the falling-edge sample, for a receiver that changes them
at the rising edge. The level then passes a register in the fabric, which
gives the route from the pin a cycle of its own, and a register of decoded
sync and ``DE`` edges, so the picture tracking of the port acts on it at the
fourth rising edge after the rising edge that sampled it, or after the rising
edge before the falling edge that sampled it. A change of ``EDGE`` at a
field-1 start skips or repeats half a cycle of the pins, in the blanking
before the first active line. The chroma and the two low luma bits are not
used, and their pins have no load. A pixel clock can drift, stop and start
again at any time. On its own setting either receiver has 2.56 ns of setup
and of hold margin on every port (board requirements, Video receivers). On
the other setting it breaks hold.

Every SDRAM output, the output enable of each DQ pin and each DQ input are
registered at the rising edge of the 125 MHz memory clock. The memory clock
leaves inverted on ``sdram_clk`` through an output DDR cell that drives 0 in
the first half of the period, so ``sdram_clk`` rises half a period (4.0 ns)
after the memory clock edge that launched a command. The SDRAM takes a command
with its address, DQM and write word at that rising edge of ``sdram_clk``. A
read word is captured in the DQ input register at the fourth memory clock
edge after the one that launched the ``READ`` (CAS latency 3 and the
forwarding delays). DQ is driven only for write words. The mode register is
written with 0x033 (burst length 8, sequential, CAS latency 3). The timing
budget of these pins, with its assumed figures, is in the memory subsystem
section of the specification (I/O timing budget).

The bridge pins follow the Bridge interface and Timing budget sections in the
host link chapter of the specification. They are registered at the rising
edge of the bridge clock (``usb_clkout``). A level decided in one fifo cycle
reaches the pin at the second rising edge after it. ``usb_d``, ``usb_rxf_n``
and ``usb_txe_n`` pass the input delay of their I/O cells (127 taps) before
their registers. On the assumed figures the budget leaves 1.47 ns of setup
margin at the bridge, and 4.71 ns of setup and 0.24 ns of hold margin at the
device. Bytes from the host are read at one per cycle, and bytes to the host
are written at one every second cycle (30 MB/s).

The reference clock (``clk_25m``) drives the PLL that makes the memory clock
(125 MHz) and the core clock (50 MHz). The board reset (``reset_n``) is
asynchronous. The pixel, core and fifo domains enter reset at once, and the
memory domain once the SDRAM controller has precharged every bank, at most
0.31 us after the pin falls (specification, Memory reset entry). After the pin
rises, every domain stays in reset for 64 reference cycles (2.56 us), memory
and core also until the PLL has locked, and each domain leaves reset two edges
of its own clock later, the memory domain 3 reference cycles after the
others. A pixel or fifo domain
whose clock is stopped stays in reset until the clock runs.

Before the memory domain enters reset, the SDRAM pins carry one PRECHARGE ALL
after the commands already decided, once the SDRAM has been initialized. While
the memory domain is in reset, and for the 25,000 memory cycles (200 us)
of SDRAM initialization that follow it, the SDRAM pins carry only the
power-up sequence, except that after the first initialization a PRECHARGE ALL
is issued 130 memory cycles after the reset ends. While the fifo domain is in
reset, from its first ``CLKOUT`` edge on, the bridge strobes are high
(``usb_rd_n``, ``usb_wr_n`` and ``usb_oe_n``) and the device does not drive the
bridge data pins. ``usb_oe_n`` falls no earlier than the second edge after the
reset, one cycle before ``usb_rd_n``.

Registers
---------

The host reaches the registers with 16-bit word addresses and 32-bit data
(see Requests in the host link chapter of the specification). Every register
is held in the core domain and answered from there, whatever the state of the
pixel clocks. Bits not listed read as zero and are ignored on write. A write to
a read-only (RO) register is answered with status 0 and changes nothing, and a
write-only (WO) register reads as 0. An address that no block claims, the
reserved offsets 0x07 and 0x12 to 0x3F of a channel block included, is
answered with status 2. Reset values are those after a board reset, and a
value marked live follows the hardware. A core reset gives the same values,
except in the registers that show the state of another domain, which are
listed under Domain resets.

Global registers
~~~~~~~~~~~~~~~~

=======  ======================  ======  ===========  =========================================================
Address  Name                    Access  Reset        Fields
=======  ======================  ======  ===========  =========================================================
0x0000   ``ID``                  RO      0x50414646   ``PAFF`` in ASCII
0x0001   ``VERSION``             RO      0x00020102   bits 16 to 31 major release (2), 8 to 15 minor release
                                                      (1), 0 to 3 search range (2 for R2, 1 for a build with
                                                      ``SEARCH_RELEASE`` = 1), other bits 0. Release 2.0
                                                      read 0x00020002 and 1.0 read 0x00010000
0x0002   ``RESET_COMMAND``       WO      0            bits 0 to 2 pixel0 to pixel2, 3 memory, 4 core, 5 fifo.
                                                      A write is taken by the host link receiver and does
                                                      not reach the register bus (see Domain resets)
0x0003   ``STATUS``              RO      live         0 PLL locked, 1 to 3 pixel clock present 0 to 2, 4 fifo
                                                      clock present, 8 to 13 reset asserted per domain in
                                                      ``RESET_COMMAND`` order
0x0004   ``SCRATCH``             RW      0            32 bits with no effect
=======  ======================  ======  ===========  =========================================================

A clock is reported stopped when it has not toggled for 64 memory cycles
(512 ns), and present again shortly after its next edge. During a memory reset every
clock reads as present. Bits 8 to 13 are set only while a reset is asserted,
so bit 11 is clear while the SDRAM controller drains before a memory reset.
The host waits for the answer of a reset command before its next request, so
it reads them as 0 in normal use.

``VERSION`` bits 3:0 give the search range of the build, which both matchers
of every lane use. The two ranges differ only vertically, and every other
register, packet and record field has the same layout in both builds. The
offsets are in decimated columns and rows (specification, Block search).

=====  ============  ========  ===========  ===================  ====================
Build  ``VERSION``   Columns   Frame rows   Field rows per       Search cycles of a
                                            reference field      1920 x 1080 picture
=====  ============  ========  ===========  ===================  ====================
R2     0x00020102    -8 to +8  -12 to +12   -6 to +6             2,545,920
R1     0x00020101    -8 to +8  -8 to +8     -4 to +4             1,762,560
=====  ============  ========  ===========  ===================  ====================

At every supported size a picture takes a lane its search cycles and at
least 2,167 more, so at 1920 x 1080 ``LANE_CYCLES`` and the record's cycle
count read 2,548,087 and up in R2 (1,764,727 and up in R1), and an R2 lane analyzes at most 19.6
pictures a second (28.4 in R1, where the bus share can set a lower limit).
The rates are derived in the specification (Sizes and margins).

Memory registers
~~~~~~~~~~~~~~~~

The bus efficiency counters and the debug port belong to the memory
subsystem.

=======  ======================  ======  ===========  =========================================================
Address  Name                    Access  Reset        Fields
=======  ======================  ======  ===========  =========================================================
0x0008   ``BUS_CYCLES``          RO      0            memory cycles in the last completed window
0x0009   ``BUS_DATA_CYCLES``     RO      0            data words that moved on the SDRAM bus in that window
                                                      with DQM low, read or written (see below)
0x000A   ``BUS_WINDOW``          RW      0x00FFFFFF   31:0 window length in memory cycles. A write starts a
                                                      new window
0x0300   ``DEBUG_ADDRESS``       RW      0            26:2 byte address of the SDRAM word
0x0301   ``DEBUG_WRITE_DATA``    RW      0            data for the next debug write
0x0302   ``DEBUG_COMMAND``       WO      0            1:0 value 1 reads one word, 2 writes one word. The access
                                                      is answered when the SDRAM access has completed. Values
                                                      0 and 3 are answered at once and do nothing
0x0303   ``DEBUG_READ_DATA``     RO      0            data of the last debug read
=======  ======================  ======  ===========  =========================================================

The counters measure windows back to back in the memory domain, and at the end
of each window both counts are copied together, so ``BUS_DATA_CYCLES`` divided
by ``BUS_CYCLES`` is the bus efficiency of that window. A word counts when it
is on the data pins with DQM low: every written word that its burst does not
mask, and every word of a read burst. A read burst always moves eight words,
so the words before the first and after the last word of a request are counted
although the controller drops them. The counter takes a written word a few
memory cycles before the pins carry it and a read word a few cycles after, so
a monitor at the SDRAM pins gives exactly ``BUS_DATA_CYCLES`` for a window
whose two ends fall where the bus carries no data word. A write to
``BUS_WINDOW`` and the end of every memory reset start a new window of the
length in ``BUS_WINDOW`` (0 acts as 1). A window that ends while the result of
the previous one is still crossing to the core is dropped, which can happen
only for windows shorter than 64 memory cycles.

For a debug read the host writes ``DEBUG_ADDRESS`` and then ``DEBUG_COMMAND``,
and the word is in ``DEBUG_READ_DATA`` once the command is answered. For a
debug write it sets ``DEBUG_WRITE_DATA`` as well. While the memory domain is
in reset the four debug registers answer with status 3, and a debug access in
progress is answered with status 3 when the reset is seen.

Channel registers
~~~~~~~~~~~~~~~~~

Channel ``c`` (0 to 2) has its block at ``0x0100 + 0x40 c``.

======  ======================  ======  ===========  =========================================================
Offset  Name                    Access  Reset        Fields
======  ======================  ======  ===========  =========================================================
0x00    ``PORT_CONTROL``        RW      0            0 port enable, taken at the port's next field-1 start
0x01    ``PORT_FORMAT``         RW      0x021C0780   10:0 ``W`` (1920), 26:16 lines per field ``H / 2`` (540),
                                                     31 ``EDGE``: 0 takes the pins' rising-edge sample, 1 the
                                                     falling-edge sample. Taken at the port's next field-1
                                                     start
0x02    ``RING_RESUME``         RW      2            4:0 free slots needed to resume after a pause. 0 is
                                                     stored as 1 and 22 to 31 as 21. Taken at each picture
                                                     start
0x03    ``PORT_STATUS``         RO      live         0 locked to the source, 1 pixel clock present, 2 capturing
                                                     a picture, 3 capture paused by a full ring
0x04    ``PICTURE_COUNT``       RO      0            count of the last picture the port started while enabled
0x05    ``MISSED_TOTAL``        RO      0            pictures missed since the last memory reset
0x06    ``RING_STATUS``         RO      0x00001500   4:0 committed slots, 12:8 free slots. Status 3 while the
                                                     memory domain is in reset
0x08    ``H_TAPS``              RW      0x08181808   horizontal taps 0 to 3, signed, tap 0 in bits 7:0 (shadow)
0x09    ``V_TAPS``              RW      0x08181808   vertical taps, same layout (shadow)
0x0A    ``LAMBDA``              RW      4            7:0 lambda (shadow)
0x0B    ``WEIGHTS``             RW      0x01000100   15:0 ``w_frame``, 31:16 ``w_field`` (shadow)
0x0C    ``SETTINGS_COMMIT``     WO      0            any write copies the shadow registers into the pending
                                                     set and increments the pending set number
0x0D    ``SETTINGS_STATUS``     RO      0            15:0 pending set number, 31:16 active set number
0x0E    ``LANE_CONTROL``        RW      0            0 lane enable, pictures are taken while it is 1
0x0F    ``LANE_STATUS``         RO      0            0 reference valid, 1 analyzing a picture, 2 stalled on
                                                     the result buffer
0x10    ``LANE_CYCLES``         RO      0            lane cycle count of the last picture whose last region
                                                     cost has been written
0x11    ``RECORD_COUNT``        RO      0            records closed in the result buffer since the last core
                                                     reset, sent or not
======  ======================  ======  ===========  =========================================================

``PORT_FORMAT`` accepts any value, but only the sizes of the specification
(Captured picture) are supported. ``EDGE`` must match the receiver (Timing at
the pins). A hunting port (``PORT_STATUS`` bit 0 clear) takes ``EDGE`` at once,
because the syncs it hunts for may not be readable at the other edge. While the pixel clock is present,
``PORT_STATUS`` bit 0 is set while the port is not hunting and bit 2 from a
picture's field-1 start to its end or break. Bit 3 follows the ring. ``MISSED_TOTAL`` counts skipped starts, aborted
pictures and read slots reclaimed after a core reset. Clearing
``LANE_CONTROL`` does not stop a picture that has been taken, and ``LANE_STATUS``
bit 1 stays set until both its last region cost and its last decimated write
are done.

Trace registers
~~~~~~~~~~~~~~~

=======  ======================  ======  ===========  =========================================================
Address  Name                    Access  Reset        Fields
=======  ======================  ======  ===========  =========================================================
0x0200   ``TRACE_CONTROL``       RW      0            0 arm, 2:1 lane, 7:4 trigger: 0 at once, 1 picture start,
                                                      2 source loss, 3 region index match, 4 to 15 never
0x0201   ``TRACE_POSITION``      RW      0            12:0 samples kept before the trigger, 6,144 to 8,191 are
                                                      stored as 6,143
0x0202   ``TRACE_MATCH``         RW      0            11:0 region index for trigger 3
0x0203   ``TRACE_STATUS``        RO      0            0 armed, 1 triggered, 2 full, 3 uploading
=======  ======================  ======  ===========  =========================================================

A write to ``TRACE_CONTROL`` with bit 0 set arms the unit when it is idle,
with the lane and trigger of that write and the values of ``TRACE_POSITION``
and ``TRACE_MATCH`` at that moment. A lane value of 3 selects lane 2 and reads
back as 2. While the unit is armed, a write with bit 0 clear stops the
recording without a dump. Every other write to ``TRACE_CONTROL`` changes only
what bits 2:1 and 7:4 read back. Bit 0 reads 1 while the unit is armed, from
the arming write until the store is full or the recording is stopped. The
status bits follow the Trace section of the specification, and bit 2 stays set
after the upload until the next arming.

Host link registers
~~~~~~~~~~~~~~~~~~~

=======  ======================  ======  ===========  =========================================================
Address  Name                    Access  Reset        Fields
=======  ======================  ======  ===========  =========================================================
0x0400   ``LINK_STATUS``         RO      0            15:0 requests dropped for a failed CRC or an unknown type,
                                                      31:16 device packets closed as aborted
0x0401   ``RESULT_CONTROL``      RW      3            0 records sent, 1 events sent
=======  ======================  ======  ===========  =========================================================

Both counts of ``LINK_STATUS`` wrap at 16 bits. They are kept in the fifo
domain, so they restart at a fifo reset and survive a core reset. With
``RESULT_CONTROL`` bit 0 clear, records are read from the lanes and dropped,
so no lane stalls on the link. With bit 1 clear, events are dropped, those
that wait in the mover included, and those already in the stream buffer are
still sent. Trace dumps are always sent.

Host link traffic
-----------------

Requests and answers
~~~~~~~~~~~~~~~~~~~~

The host sends 12-byte read and write requests and keeps one outstanding (see
Requests and Device packets in the host link chapter of the specification for
the bytes). The receiver drops a request whose CRC fails or whose type is
unknown, counts it in ``LINK_STATUS``, and parses again from the byte after
its ``0xA5``. It drops a partial request after 4,096 fifo cycles without a
byte, without counting it. Every other request that completes while no
request is outstanding is answered once, writes included, with its own
sequence number and address.

======  ====================  =================================================================
Status  Meaning               Given when
======  ====================  =================================================================
0       write done            the write was carried out, or was to a read-only register
1       read done             the read was carried out
2       unmapped address      no block claimed the address within 4 core cycles
3       block in reset        the core domain is in reset when the request arrives or while it
                              is carried out, or the memory domain is in reset for
                              ``RING_STATUS`` and 0x0300 to 0x0303
4       time-out              no answer on the register bus within 4,096 core cycles (82 us),
                              or no reply to the receiver within 16,384 fifo cycles (273 us)
======  ====================  =================================================================

The data field of an answer carries the data read for status 1 and 0 for a
failed read. For a write it carries the data written, whatever the status,
except for a reset command with a non-zero mask, whose answer carries 0. Only
the debug port can take long enough on the register bus to reach status 4.

Device packets
~~~~~~~~~~~~~~

=====  ==============  ==========================  ====================================
Type   Packet          Payload bytes               Source
=====  ==============  ==========================  ====================================
0x81   answer          8                           receiver, fifo domain
0x90   result record   ``4 N + 28`` (16,348)       result mover, one lane
0x91   trace dump      ``5 + 9 S`` (55,301)        result mover, trace unit
0x92   event           6                           result mover
=====  ==============  ==========================  ====================================

``N`` is the number of regions and ``S`` the number of samples, and the
figures in parentheses are those of a full-size picture and a full dump. A
packet has 7 bytes besides its payload.

Packets go out whole, one after another. The result mover writes every
packet other than an answer into a stream buffer of 512 bytes ahead of the
link, and the packets in it leave in the order they were written. At each
packet boundary a waiting answer goes first. The mover writes every event that
waits in it first, then records and trace dumps round-robin in the order
lane 0, lane 1, lane 2, trace. The mover finishes a packet once it has started
it.

Records
~~~~~~~

Each analyzed picture gives one record packet, with the record of the Result
record section of the specification. The records of one channel arrive in
picture order. For two successive records of one channel without a reset
between them, the second picture count minus the first minus one equals the
second record's missed count. A disabled port restarts the count as well.
While the link is busy, records fill the stream buffer and then wait in the
result buffer of their lane, and a lane stalls once the stream buffer cannot
take its waiting record and its next record is complete as well. A host that reads too slowly therefore fills the rings, and capture
then pauses at picture boundaries (ring-full pause). A lane that analyzes
fewer pictures a second than its port captures fills its ring in the same
way, which every lane of either build does at 1920 x 1080 with its port at 30
pictures a second (about 2 s after the start in R2).

Events
~~~~~~

=====  ===============  ==============================================================================
Code   Event            Raised when
=====  ===============  ==============================================================================
1      source loss      a port that is not hunting breaks, for a format break, more than two line
                        periods without ``HSYNC``, a full capture FIFO, a field-1 ``VSYNC`` inside an
                        open picture, or a stopped pixel clock once that clock runs again
2      lock             a port leaves hunting at a field-1 ``VSYNC``
3      ring-full pause  capture of the channel pauses on a full ring
4      resume           the pause ends at a granted picture start
=====  ===============  ==============================================================================

Source loss and lock are raised whether or not the port is enabled. The
picture count of an event is the port picture count as the core domain holds
it when the event is raised. For a lock and for a source loss at a field-1
``VSYNC`` that restarts the picture, that count belongs either to the picture
before the edge or to the one started at it. For a pause or a resume it is
the count of the picture whose start was skipped or granted, unless the next
picture has already started.

Pause and resume events of a channel alternate, starting with a pause. The
core raises them from the ring state that the memory domain reports, 32 core
cycles after a change arrives, because the port's picture count reaches the
core through a crossing of its own that can arrive up to about 20 core cycles
(388 ns at 74.25 MHz) after the ring state. After a core reset the core takes
the first report as the state without raising an event. A pause or resume
that falls inside a core reset is therefore not reported, and a pause in
force at the reset is not reported twice. While the SDRAM is not initialized
no pause or resume event is raised, so a memory reset ends a pause without a
resume.

Trace dumps
~~~~~~~~~~~

A dump is taken by writing ``TRACE_POSITION`` and ``TRACE_MATCH`` and then
``TRACE_CONTROL`` with bit 0 set. When the store is full the unit sends one
dump packet as the Trace section of the specification describes, and it is
idle again once the mover has read the last sample. ``TRACE_STATUS`` cannot tell a dump that waits
for the link from one already sent, so the host arms again only after it has
received the dump. A fifo reset that cuts a dump loses it, and the host then
arms again once ``TRACE_STATUS`` bit 3 reads 0, which takes up to 1.23 ms.

Aborted and cut packets
~~~~~~~~~~~~~~~~~~~~~~~

When the core domain is reset while one of its packets is on the link, the
framer sends zero bytes for the rest of the declared length and then the CRC
inverted, and counts the packet in ``LINK_STATUS`` bits 31:16. A packet whose
header had not reached the link is not sent at all. Answers are framed in the
fifo domain and are not aborted.

When the fifo domain is reset, the packet on the link is cut short of its
declared length. The host finds the next packet by its sync bytes and CRC,
as the Aborted packets section of the specification describes. The rest of
the cut packet is read from its source and dropped.

Settings and capture control
----------------------------

Settings sets
~~~~~~~~~~~~~

The filter taps, ``LAMBDA`` and ``WEIGHTS`` of a lane are written to shadow
registers, which act on nothing and read back what was written. A write to
``SETTINGS_COMMIT`` copies all four into the pending set in one cycle and
increments the pending set number, which wraps at 16 bits. Each time the lane
takes a picture from the ring (its picture start), the pending set becomes the
active set for the whole picture and ``SETTINGS_STATUS`` bits 31:16 take the
pending number. The record carries the active set number. A set committed and
replaced before the next picture start is not used, and its number does not
appear in any record. After a core reset all three sets hold the reset values
and both numbers are 0.

Port settings
~~~~~~~~~~~~~

``PORT_CONTROL`` and ``PORT_FORMAT`` take effect at once in the register and
reach the port as one word, which it takes at its next field-1 ``VSYNC``
rising edge. A port that is disabled at that edge opens no picture and
restarts its count, so the first picture after it is enabled again has count
0. ``RING_RESUME`` is read by the ring with each picture start. The register
bus never waits for a pixel clock.

Stopped pixel clock
~~~~~~~~~~~~~~~~~~~

Registers are answered normally while a pixel clock is stopped. Within about
0.6 us of the last edge ``PORT_STATUS`` bit 1 reads 0, and the ring frees the
slot being written and counts the picture as missed. ``PORT_STATUS`` bits 0
and 2 read 0 while bit 1 is clear, and ``PICTURE_COUNT`` keeps its value,
because the registers of the port cannot change without its clock. Settings
written meanwhile reach the port after the clock runs again. When it does, the
port aborts the open picture, raises the source loss event and hunts for the
next field-1 start.

Domain resets
-------------

A write to ``RESET_COMMAND`` with any of bits 5:0 set resets the selected
domains together for 64 cycles of ``clk_25m`` (2.56 us). When bit 3 is set,
the memory domain enters reset first, after the SDRAM controller has
precharged every bank, and the other selected domains follow 3 reference
cycles later. The memory reset ends 3 reference cycles after theirs, so it
lasts 70 reference cycles. The receiver takes
the write in the fifo domain, also while the core domain is in reset, and it
sends the answer (status 0, data 0) 8 reference cycles after the resets have
ended, at least 2.88 us after the command, and for a memory reset only once
the SDRAM is initialized again (about 200 us). The request stays outstanding until
then. A command that includes the fifo domain is answered as well, after the
fifo domain has left reset. A pixel domain whose clock is stopped stays in
reset until the clock runs, and its command is answered all the same. A write
with bits 5:0 clear is answered at once and resets nothing. The internal effect of each reset is given in the
specification (Effect of each reset alone), and this table gives what is seen
at the pins and registers.

=========  ===============================================================================
Domain     Seen at the pins and registers
=========  ===============================================================================
pixel n    Port ``n`` hunts and its capture FIFO is emptied. The open picture is counted as
           missed in the next record of channel ``n``, and the picture count restarts at 0,
           so the count relation of records does not hold across the reset. ``PORT_STATUS``
           bits 0 and 2 read 0 at once, and ``PICTURE_COUNT`` reads 0 once the port's clock
           has run after the reset. No source loss event is raised, and a lock event follows
           at the next field-1 start.
memory     ``RING_STATUS`` and 0x0300 to 0x0303 answer with status 3 while the reset lasts.
           Every ring is emptied, so committed pictures not yet analyzed are lost without a
           count, ``MISSED_TOTAL`` reads 0 and ``RING_STATUS`` 0x00001500 afterwards. Each lane
           drops the picture it is analyzing without a record, and the next record of every
           lane has reference-valid clear. A port that has a word to write while its capture
           FIFO is held in reset breaks its picture, so a reset during active video raises a
           source loss event and later a lock event. A ring-full pause ends without a resume
           event, and ``PORT_STATUS`` bit 3 reads 0 once the memory domain has left reset.
           The SDRAM is then initialized for 200 us and the bus window restarts.
core       Every register returns to its reset value, so each port stops capturing at its
           next field-1 start and no lane takes a picture until the host enables them again.
           ``STATUS``, ``PORT_STATUS``, ``PICTURE_COUNT``, ``MISSED_TOTAL``, ``RING_STATUS``
           and ``LINK_STATUS`` show other domains and read their values again within a few
           core cycles. Requests during the reset are answered with status 3. A device packet
           on the link is closed as aborted, and records, events and trace data not yet on the
           link are lost. The picture each lane is analyzing is lost and counted in the
           missed count of the next record of its channel, except when its slot had already
           been released, in which case it is lost without a count. A ring-full pause is
           not reported again, and ``PORT_STATUS`` bit 3 shows it once the core domain has
           left reset. Its resume event is raised at the picture start that ends it, and is
           not raised when that start fell inside the core reset.
fifo       The bridge PHY, receiver and framer restart. A packet on the link is cut and a
           partly received request is lost, while bytes still in the bridge are read after
           the reset. Events stay pending and records and dumps wait in their buffers, so
           lanes stall and capture goes on into the ring. ``LINK_STATUS`` restarts at 0.
=========  ===============================================================================

The first request that the host can send after the answer to a reset command
meets every domain out of reset and is served normally. After a memory reset
the answer waits for the SDRAM initialization, so a debug access right after
it is served. When the command includes the fifo domain, a request that the host
sends before the answer has arrived is taken as soon as the fifo domain is out
of reset, and its answer and that of the reset command can come in either
order.

Concurrent requests
-------------------

Where two requests meet on one register, memory or link resource, the outcome
below holds. Where the order is free, a testbench must accept either result.

====================================  ==========================================================================
Requests                              Outcome
====================================  ==========================================================================
Host write to a status register       Every register that the hardware updates is read-only, except bit 0 of
                                      ``TRACE_CONTROL``. A write to it is answered with status 0 and the
                                      hardware value is kept.
Host read during a status update      The read returns the value before or after the update, the order is
                                      free. Every count crosses its clock boundary as one word, so no count
                                      mixes old and new bits, and both halves of ``LINK_STATUS`` belong
                                      together. ``BUS_CYCLES`` and ``BUS_DATA_CYCLES`` need two requests, so a
                                      testbench reads ``BUS_DATA_CYCLES`` before and after ``BUS_CYCLES`` and
                                      uses the pair only when the two reads agree.
``SETTINGS_STATUS`` at picture start  Bits 31:16 change in the core cycle in which the lane takes the picture,
                                      bits 15:0 at a commit, and a read returns either value of the field that
                                      changes. After every picture start the active number equals the pending
                                      number at that start.
Commit and take in one cycle          A ``SETTINGS_COMMIT`` carried out in the core cycle in which the lane
                                      takes a picture does not reach that picture. The picture and its record
                                      use the previous set, and the committed set is active from the next
                                      picture. The host cannot see that cycle, so a testbench takes the set
                                      from the record's set number.
``TRACE_CONTROL`` arm bit             Bit 0 is cleared by the hardware when the store is full or the recording
                                      is stopped, not at the trigger (unless ``TRACE_POSITION`` is 6,143). A
                                      write with bit 0 set while the unit is armed, full or uploading is
                                      ignored except for the read-back of bits 2:1 and 7:4, and the recording
                                      keeps the lane and trigger of its own arming.
Arm and trigger in one cycle          The first sample recorded is the selected lane's vector in the cycle of
                                      the arming write, so a trigger condition in that cycle makes it the
                                      trigger sample, with index 0 in the dump. A condition in the cycle before
                                      is not seen.
Stop and trigger in one cycle         A write with bit 0 clear in the cycle of the trigger sample or of the
                                      last sample stops the recording. No dump is sent and the unit is idle.
                                      Once the store is full a stop write has no effect and the dump is sent.
Two requesters on one SDRAM bank      The slot pipeline selects one operation per memory cycle (see Slot
                                      pipeline in the ring protocol). Capture writer operations go first, then
                                      reclaim and offer, then releases, then the bursts of the nine lane
                                      requesters and the debug port round-robin. The controller issues bursts
                                      in that order without splitting or reordering them, and a burst to a
                                      bank with another row open only waits for precharge and activate. Two
                                      bursts that touch one word take effect in selection order. The wait of a
                                      capture writer is bounded in Sizes and margins (Capture FIFO).
Release and commit in one cycle       The capture writer's end is selected first, and for the same channel the
                                      release waits at least four memory cycles for the channel interlock. Both
                                      take effect, and no picture is lost or reordered.
Release and take in one cycle         The take is decided first. If the slot at the write pointer is still
                                      being read, the picture start is skipped and counted as missed and
                                      capture pauses, although a slot is freed a few cycles later. The pause
                                      ends at the first later picture start that finds ``RING_RESUME`` free
                                      slots.
Debug port and lane traffic           A debug access is one single-word burst in the round-robin group of the
                                      lane bursts, so it waits for the capture and ring operations and at most
                                      nine lane bursts ahead of it. Its order against a capture or lane write
                                      of the same word is free, and a read of a word being written returns the
                                      old or the new word. A debug write into a ring slot or a decimated
                                      buffer changes pictures or references, so while ports or lanes run a
                                      testbench writes only the free region (bytes 133,770,240 to
                                      134,217,727). No lane waits longer than one burst for the debug port.
Reset and an access in flight         A reset command is the only request outstanding, so it does not meet
                                      another host access. A request on the register bus when the core domain
                                      is reset by another source is answered with status 3, and a write in it
                                      may or may not have been done. A debug access in progress at a memory
                                      reset is answered with status 3. A packet on the link at a core reset is
                                      aborted and at a fifo reset cut, a picture being captured at a pixel
                                      reset is missed, and a picture being analyzed at a memory reset gives no
                                      record.
Access right after a reset            Served normally. The answer to a memory reset comes after the SDRAM is
                                      initialized again (see Domain resets).
Request while one is unanswered       A request that completes while another is outstanding is dropped without
                                      an answer and is not counted. A request is outstanding until the framer
                                      has taken its answer, so a request sent after the previous answer has
                                      arrived is always taken.
Answer, record and event              An answer waits at most for the rest of the packet on the link. A full
                                      trace dump takes 1.84 ms at 30 MB/s and a full-size record 0.55 ms. An
                                      event waits for the rest of the packet on the link, the packets already
                                      in the stream buffer and at most one more record or trace dump, which
                                      the mover may have started.
Several pending events                Events written while the stream buffer has room leave in the order
                                      raised, and a repeated one is sent again. Events that wait in the mover
                                      are written in a fixed order, channel 0 to 2 and code 1 to 4 within a
                                      channel, not in the order they were raised, and one raised again before
                                      the mover has written it is sent once, with the picture count of its
                                      first occurrence. Events of different channels or codes are never
                                      merged.
Port setting and picture start        ``PORT_CONTROL`` and ``PORT_FORMAT`` are taken together. A write whose
                                      answer the host has received at least 1 us before a field-1 ``VSYNC``
                                      rising edge, with the pixel clock running, applies to the picture started
                                      by that edge. A write requested after the edge applies from the next
                                      field-1 start, and between the two the order is free. A write made while
                                      the pixel clock is stopped applies from the first field-1 start at least
                                      1 us after the clock runs again.
``RING_RESUME`` and picture start     A write whose answer the host has received at least 1 us before the
                                      field-1 ``VSYNC`` edge of a picture applies to the start of that picture.
                                      A later write applies to that start or to the next, the order is free.
``LANE_CONTROL`` and picture offer    A lane takes a picture only while bit 0 is 1. A clear carried out in the
                                      cycle of a take does not stop it, and the picture is analyzed and
                                      recorded in full.
``RESULT_CONTROL`` and a record       Bit 0 is read when the mover starts a record, so a record is sent whole
                                      or dropped whole. Clearing bit 1 drops the events that wait in the mover
                                      at once, and those already in the stream buffer are still sent.
====================================  ==========================================================================
