The host link runs the bridge's synchronous FIFO mode at 60 MHz on ``CLKOUT``.
Both directions carry framed packets. A packet starts with the sync bytes
``0xA5 0x5A`` and ends with a CRC-16 (polynomial ``0x1021``, initial value
``0xFFFF``, no reflection, no final XOR) over every byte between the sync and
the CRC, sent low byte first. Multi-byte fields are little-endian.

Requests
~~~~~~~~

The host sends fixed 12-byte requests and keeps one outstanding.

======  ====  =====================================================
Offset  Size  Field
======  ====  =====================================================
0       2     sync ``0xA5 0x5A``
2       1     type: ``0x01`` write, ``0x02`` read
3       1     sequence number, chosen by the host
4       2     word address
6       4     write data (any value for a read)
10      2     CRC
======  ====  =====================================================

The receiver hunts for ``0xA5`` followed by ``0x5A``. When the CRC fails, or the
type is unknown, it drops the request and hunts again from the byte after the
``0xA5`` that started it. When more than 4,096 fifo cycles pass between two
bytes of one request, it drops the partial request and hunts from the next
byte. A request that arrives while the previous one is still unanswered is
dropped without an answer.

Device packets
~~~~~~~~~~~~~~

======  ========  =====================================================
Offset  Size      Field
======  ========  =====================================================
0       2         sync ``0xA5 0x5A``
2       1         type
3       2         payload length ``n`` in bytes
5       ``n``     payload
5 + n   2         CRC over type, length and payload
======  ========  =====================================================

=====  ==============  =====================================================
Type   Packet          Payload
=====  ==============  =====================================================
0x81   answer          8 bytes: sequence number, status, word address (2),
                       data (4)
0x90   result record   the record of one picture (see Result record)
0x91   trace dump      lane (1), trigger sample index (2), sample count (2),
                       then 9 bytes per sample, oldest first
0x92   event           channel (1), code (1), port picture count (4)
=====  ==============  =====================================================

Every request is answered, writes included, with its own sequence number and
address, so an answer queued before a link cut is recognized as stale. The
data field carries the read data, or for a write the data written. The answer
to a ``RESET_COMMAND`` write with a nonzero mask carries zero data, because the
reset controller returns only the sequence number and the address.

======  =======================================
Status  Meaning
======  =======================================
0       write done
1       read done
2       error, unmapped address
3       error, the block is in reset
4       error, time-out on the register bus
======  =======================================

Events report source loss (code 1), a port locking to its source (code 2), a
ring-full pause (code 3) and the resume after it (code 4).

Packets go out whole, one after another, so events, answers, records and trace
dumps interleave only at packet boundaries. The mover serves answers first,
then events, then records and trace dumps round-robin.

Aborted packets
~~~~~~~~~~~~~~~

A packet that a reset of the core domain cuts off is closed as aborted. The
core side sends an abort mark through the crossing when its reset ends, and
the framer completes the declared length with zero bytes and sends the CRC
inverted (XOR ``0xFFFF``). The host takes a packet whose CRC matches only when
inverted as aborted, and the next packet starts right after it.

When the fifo domain itself is reset, its framer restarts at a packet boundary
and the core side drops the rest of the cut packet. The cut packet never
reaches its declared length, so the host must not wait for it. When the link
goes quiet inside a packet, the host looks for a later ``0xA5 0x5A`` that
starts a whole packet with a good CRC and resumes there.

Bridge interface
~~~~~~~~~~~~~~~~

Every bridge pin passes through a register in its I/O cell (``cell_io_in``,
``cell_io_out`` and ``cell_io_bidir``), so a level decided in one fifo cycle
reaches the bridge at the second rising edge of ``CLKOUT`` after it, and a flag
sampled at an edge is seen by the logic in the cycle after that edge. The PHY
keeps a copy of the levels it drove and delays it to match. A byte is taken
from the bridge exactly when the registered ``RXF#`` of an edge was low and the
PHY had ``OE#`` and ``RD#`` low on the pins at that edge, and a byte is given
to the bridge exactly when the registered ``TXE#`` of an edge was low and
``WR#`` was low at that edge. No byte is lost or repeated when a flag goes high
while ``RD#`` or ``WR#`` is still low on the pins.

Reads run at one byte per cycle. ``RD#`` is driven low only while the
four-byte receive skid buffer can hold every byte that the two cycles of pin
latency can still bring. ``OE#`` goes low one cycle before ``RD#``, stays low
while ``RD#`` pauses for a full skid buffer within a turn, and rises with
``RD#`` at the end of the turn.

Writes run at one byte every second cycle. The PHY drives ``WR#`` low for one
edge and learns from ``TXE#`` at that edge whether the byte was taken before it
decides the next edge after it. A byte refused by a high ``TXE#`` is offered
again. Full rate would need the bridge to hold ``TXE#`` high for at least two
edges once it rises, which its datasheet does not state, and a shorter pulse
would reorder bytes. At 30 MB/s a full-size record takes 0.55 ms and a full
trace dump 1.8 ms.

The PHY reads when ``RXF#`` is low and writes otherwise, but while bytes wait
to be written a read turn ends after 16 bytes and a write turn follows, so a
host that keeps sending cannot hold its own answers back. The write turn
writes while ``RXF#`` stays low until it has written 16 bytes, no byte waits
or ``TXE#`` is high. Turning from read to
write, ``OE#`` rises one cycle before the FPGA drives ``usb_d``. Turning from
write to read, the FPGA releases ``usb_d`` one cycle before ``OE#`` falls.

Timing budget
^^^^^^^^^^^^^

The bridge figures are the FT232H synchronous FIFO timing of its datasheet
(FT232H Single Channel Hi-Speed USB to Multipurpose UART/FIFO IC, section
"FT245 Synchronous FIFO Interface Signal Timings"). Figures marked (A) are
assumed and must be confirmed against the datasheets and the board, and (R)
marks what the routed design shows.

=====================================================  ===============  ==========
Figure                                                 Value            Source
=====================================================  ===============  ==========
``CLKOUT`` period                                      16.67 ns         bridge
``CLKOUT`` jitter                                      0.2 ns           bridge (A)
``CLKOUT`` to ``RXF#``, ``TXE#`` and read data         1 to 7.15 ns     bridge (A)
Setup of ``RD#``, ``OE#``, ``WR#`` and write data      8 ns             bridge (A)
Hold of the same                                       0 ns             bridge (A)
Board trace, each way                                  0.5 ns           board (A)
Difference of the clock and data traces                0.3 ns           board (A)
FPGA clock pin to output pin, I/O register, LVCMOS33   6.0 ns max       FPGA (A)
Input register setup and hold to the clock pin         0.5 and 3.0 ns   FPGA (A)
Input delay at ``D[7:0]``, ``RXF#`` and ``TXE#``       127 taps         FPGA (R)
Input delay tap                                        20 to 30 ps      FPGA (A)
=====================================================  ===============  ==========

Outputs of the FPGA leave ``0.5 + 6.0 + 0.5 = 7.0`` ns after the bridge's edge
and must arrive ``16.67 - 0.2 - 8 = 8.47`` ns after it, a margin of 1.47 ns.
Inputs change 1 to 7.15 ns after the bridge's edge, and because the clock and
the data take traces that differ by at most 0.3 ns, 0.7 to 7.45 ns after the
edge at the FPGA's clock pin. The input register behind a PCLK clock needs 3.0
ns of hold without a delay, more than the earliest change allows, so the
bridge inputs pass the input delay of their I/O cells at 127 taps (2.54 to
3.81 ns). Hold then has ``0.7 - 3.0 + 2.54 = 0.24`` ns of margin and setup
``16.67 - 0.2 - 7.45 - 0.5 - 3.81 = 4.71`` ns. Any setting from 115 to 127
taps keeps both positive, and 127 gives hold the most. The board requirements
(USB FIFO bridge) list the routed figures.

Receiver
~~~~~~~~

The receiver keeps the bytes of the request being parsed in a 16-byte buffer,
so that after a failed CRC or an unknown type it parses again from the byte
after the failed ``0xA5``. The buffer accepts a byte from the PHY only when it
has room, and the PHY then stops reading the bridge. The idle timer counts
fifo cycles without a byte while a request is partly received. At 4,096 it
drops the buffered bytes. The CRC count of ``LINK_STATUS`` counts every
request dropped on a failed CRC or an unknown type, but not one dropped on the
idle gap or for being sent while another was unanswered.

A request is outstanding from the cycle its last byte passes the CRC until the
framer takes its answer. A write to ``RESET_COMMAND`` (0x0002) never reaches
the register bus.

* With bits 5:0 of the data zero it is answered at once with status 0.
* Otherwise the mask, sequence number and address go to the reset
  controller, and the answer is sent when the controller returns the sequence
  number and address after the reset has ended. Its data field is zero,
  because the receiver may itself have been reset in between.

Every other request crosses to the core domain through a handshake, where the
register bus master runs it, and its status and data come back through a
second handshake. The receiver holds the sequence number and address of the
request. While the core domain is in reset, a request is answered with status
3 by the receiver without crossing, and a request already crossed is answered
with status 3 when the core reset is seen. A request that gets no reply within
16,384 fifo cycles (273 us) is answered with status 4. This is longer than the
register bus time-out of 4,096 core cycles (82 us) and both crossings, and it
keeps the receiver from waiting for ever on a request that a core reset
flushed from the crossing before the receiver saw the reset. A reply that
comes back with no request waiting for it is dropped.

Core stream and framer
~~~~~~~~~~~~~~~~~~~~~~

Answers are framed in the fifo domain. Every other packet is written by the
result mover in the core domain into a dual-clock FIFO of 9-bit words (512
deep) as its type, its two length bytes and its payload, with bit 8 clear. The
framer adds the sync bytes and the CRC. At a packet boundary the framer sends a
waiting answer first, otherwise it reads the three header bytes of the next
stream packet before it sends anything, and then streams the payload.

After every core-domain reset the mover writes one abort mark (bit 8 set)
before anything else. At a packet boundary the framer drops a mark. When the
framer sees the core domain in reset, or reads a mark, during a payload, it
sends zero bytes for the rest of the declared length and then the CRC XOR
``0xFFFF``, and it counts the abort in ``LINK_STATUS``. From the time it sees
a core reset it drops every stream word up to and including the next mark, so
that no byte of the cut packet left in the FIFO can be taken for a header.

When the fifo domain is reset, the crossing FIFO is flushed. The mover sees the
reset through a synchronizer and reads the rest of the packet it was writing
from its source without writing it, so a lane's record buffer is still
released word by word.

Result mover
~~~~~~~~~~~~

The mover sends events ahead of records and trace dumps, and serves the three
record lanes and the trace unit round-robin. Each event input is a one-cycle
pulse. An event that repeats before the mover has written it is reported once, with the
port picture count of its first occurrence. With bit 0 of ``RESULT_CONTROL``
clear, records are read from the lanes and dropped, so no lane stalls on the
link, and with bit 1 clear, events are dropped.

``LINK_STATUS`` counts in the fifo domain and is copied into the core domain
through a handshake, so its counts restart at a fifo-domain reset and survive a
core-domain reset.

Unit ports
~~~~~~~~~~

``paff_host`` holds the PHY, receiver and framer in the fifo domain, and the
register bus master, global, link and trace registers, result mover and trace
unit in the core domain. ``fifo_clk`` is the bridge ``CLKOUT`` after its clock
input. Each reset is the domain's own ``rst_n``, and the other domain's reset is
synchronized inside the unit.

==========================  ======  ===  ======  ===============================================
Port                        Width   Dir  Domain  Function
==========================  ======  ===  ======  ===============================================
``core_clk``                1       in   core
``core_rst_n``              1       in   core    core-domain reset
``fifo_clk``                1       in   fifo    bridge ``CLKOUT``
``fifo_rst_n``              1       in   fifo    fifo-domain reset
``usb_d``                   8       io   fifo    bridge data pins
``usb_rxf_n``               1       in   fifo    bridge pin
``usb_txe_n``               1       in   fifo    bridge pin
``usb_rd_n``                1       out  fifo    bridge pin
``usb_wr_n``                1       out  fifo    bridge pin
``usb_oe_n``                1       out  fifo    bridge pin
``reset_command_valid``     1       out  fifo    reset command to the reset controller
``reset_command_ready``     1       in   fifo    command taken
``reset_command_mask``      6       out  fifo    domains in ``RESET_COMMAND`` order
``reset_command_sequence``  8       out  fifo    sequence number of the request
``reset_command_address``   16      out  fifo    word address of the request
``reset_done_valid``        1       in   fifo    the commanded reset has ended
``reset_done_ready``        1       out  fifo    done taken
``reset_done_sequence``     8       in   fifo    sequence number returned
``reset_done_address``      16      in   fifo    address returned
``clock_status``            5       in   async   ``STATUS`` bits 4:0
``reset_active``            6       in   async   ``STATUS`` bits 13:8
``bus_request``             1       out  core    register bus master
``bus_write``               1       out  core
``bus_address``             16      out  core
``bus_write_data``          32      out  core
``bus_claim``               1       in   core    OR of every other block
``bus_answer``              1       in   core
``bus_read_data``           32      in   core
``bus_error``               1       in   core
``record_ready``            3       in   core    result stream of lane 0 to 2, lane 0 in bit 0
``record_words``            3 x 13  in   core
``record_start``            3       out  core
``record_read``             3       out  core
``record_data``             3 x 32  in   core
``event_source_loss``       3       in   core    one-cycle pulse per channel, channel 0 in bit 0
``event_lock``              3       in   core
``event_pause``             3       in   core
``event_resume``            3       in   core
``event_picture_count``     3 x 32  in   core    port picture count of each channel
``trace_vector``            3 x 72  in   core    lane state vectors
==========================  ======  ===  ======  ===============================================

Array ports are packed, lane or channel 0 in the lowest slice. The parameter
``VERSION`` gives the value read from ``VERSION``, which the top level sets from
``SEARCH_RELEASE`` (interface document). The unit answers the register bus for
``ID``, ``VERSION``, ``RESET_COMMAND`` reads (zero), ``STATUS``, ``SCRATCH``,
the trace registers, ``LINK_STATUS`` and ``RESULT_CONTROL``.
