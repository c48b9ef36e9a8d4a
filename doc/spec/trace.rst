The trace unit records the 72-bit state vector of one lane (see Trace vector)
in every core cycle into a store of 6,144 samples, which is exactly 24 EBRs of
18 Kbit (``cell_ram_dp``, 72 bits by 6,144). It writes one sample per cycle and
never asserts a ready or a stall towards a lane, so recording never slows a
lane or a port. The selected vector passes one register before the store and
the trigger compare.

Arming and trigger
~~~~~~~~~~~~~~~~~~

A write to ``TRACE_CONTROL`` with bit 0 set arms the unit when it is idle. The
lane, the trigger, ``TRACE_POSITION`` and ``TRACE_MATCH`` are taken at that
write and held until the dump has been sent. Recording starts in the cycle
after the write. A write with bit 0 clear while armed stops recording without
a dump. A write that arms while a full store waits for upload or is being
uploaded is ignored.

=======  =====================  ====================================================
Trigger  Name                   Condition on the recorded sample
=======  =====================  ====================================================
0        at once                the first sample after arming
1        picture start          bit 60 of the vector
2        source loss            source loss event of the channel of the lane
3        region index match     bits 11:0 equal ``TRACE_MATCH``
=======  =====================  ====================================================

Values 4 to 15 never trigger, and a lane value of 3 selects lane 2. The first
sample that meets the condition is the trigger sample.

With ``P`` the value of ``TRACE_POSITION`` (0 to 6,143, larger writes are
held at 6,143), the dump keeps up to ``P`` samples before the trigger sample,
the trigger sample, and ``6,143 - P`` samples after it. When fewer than ``P``
samples were recorded before the trigger, the dump is shorter by the
difference. Trigger 0 always keeps no sample before the trigger, so its dump
has 6,144 samples. Recording stops once the last sample after the trigger has
been written, and the store is then full.

Upload
~~~~~~

A full store is sent as one trace dump packet (type 0x91, see Host link),
served round-robin with the three lanes' records. The payload holds the lane,
the index of the trigger sample within the dump, and the sample count, each
little-endian, followed by the samples oldest first. Each sample is 9 bytes
with vector bits 7:0 in the first byte. A dump of 6,144 samples is a payload of
55,301 bytes. The unit is idle and can be armed again once the mover has read
the last sample. An arming write during the read-out is ignored.

``TRACE_STATUS`` bits read as follows.

===  ===========  ===================================================================
Bit  Name         Set
===  ===========  ===================================================================
0    armed        from arming until the store is full or recording is stopped
1    triggered    from the trigger sample until the next arming
2    full         from the last sample until the next arming
3    uploading    while the dump is read out to the result mover
===  ===========  ===================================================================

A core-domain reset clears the unit and its registers. A dump cut by a reset
of the fifo domain is dropped. The result mover reads the rest of it out of the
store at 10 core cycles a sample and discards it, so ``TRACE_STATUS`` bit 3
stays set for up to 1.23 ms after the reset and an arming write in that time
is ignored. The host arms again once bit 3 reads 0.
