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
data field carries the read data, or for a write the data written.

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

A packet that a reset of the core or fifo domain cuts off is closed as
aborted. The core side sends an abort mark through the crossing in place of the
missing bytes, and the framer completes the declared length with zero bytes and
sends the CRC inverted (XOR ``0xFFFF``). The host takes a packet whose CRC
matches only when inverted as aborted, and the next packet starts right after
it. When the fifo domain itself is reset, its framer restarts at a packet
boundary and the core side drops the rest of the cut packet.
