Bring-up
========

The device is built from this repository with the open ECP5 flow (yosys,
nextpnr-ecp5, ecppack), loaded over JTAG, and then brought up entirely over
the USB FIFO bridge: the host reads and writes registers, and the device
answers, sends events and sends one result record per analyzed picture. No
board was used by the project. Synthesis, the routing of seeds 1 to 4 and
``make bitstream`` were run on release 2.0 in its release run
(``runs/release-2.0.md``), which gave a bitstream of 2,273,107 bytes with the
SHA-256 digest ``79c748ee...7309``, and the loading step was not run. The register
sequence was run only in simulation, where the top-level testbench performs it
at the start of every case (``tests/tb/harness.h``, ``bring_up`` and
``program_channel``). The board itself must meet the board requirements
document.

Building the bitstream
----------------------

==========================  ==============================================================
Command                     Result
==========================  ==============================================================
``make synth``              ``build/synth/paff_top.json`` from ``rtl/board.f``, with the
                            utilization, crossing and clock plan checks
``make pnr SEED=1``         place and route of the committed seed into ``build/pnr/seed1``
                            (``paff_top.config``, ``report.json``, ``routed.json``), then
                            the timing, routed crossing and I/O budget checks
``make seeds``              seed 1 and seeds 2 to 4 side by side, passing when seed 1 and
                            one other meet every check
``make bitstream``          ``build/bitstream/paff_top.bit``, packed by ``ecppack`` from
                            ``build/pnr/seed1/paff_top.config``, with its size and SHA-256.
                            It routes nothing and fails when no routed configuration is
                            there or when seed 1 did not meet every check
``make release``            every release step from a clean checkout and an empty ``build/``,
                            a second routing of seed 1 whose bitstream must be identical, and
                            the release record ``runs/release-<name>.md`` of the release
                            that ``RELEASE`` or the changelog's newest heading names
==========================  ==============================================================

``make pnr`` and ``make seeds`` fail on any missed clock, hold violation,
unbounded crossing or I/O budget that is not met, and nextpnr is never given
``--timing-allow-fail``. nextpnr leaves a configuration behind even for a seed
that failed, so ``make bitstream`` packs seed 1 only when the seed's result
file reads that it met every check. Seed 1 of release 2.0 took 2,031 s
beside the three other seeds in its release run.

Every target builds the R2 search range unless ``RANGE=R1`` is given, which
builds the first release's range into ``build/r1`` from the same sources and
constraints (R1 and R2 builds, below).

Loading
-------

The bitstream is loaded by the board team with ``openFPGALoader``, the usual
open loader for ECP5, through the JTAG cable of the board::

   openFPGALoader --cable <cable> build/bitstream/paff_top.bit

which writes the SRAM configuration, or with ``--write-flash`` to program
the configuration flash. The command was not run by the project. After
configuration every register holds its reset value, the PLL locks, and the
SDRAM is initialized about 200 us after the memory domain leaves reset
(interface document, Timing at the pins).

Register sequence
-----------------

The host sends 12-byte requests with one outstanding at a time and waits for
each answer (interface document, Host link traffic). Status 1 answers a read
and status 0 a write, and every answer carries the request's own sequence
number and address. The sequence below starts all three ports. Channel ``c``
has its registers at ``0x0100 + 0x40 c``. The host program (host program
document) carries out every step, so the bridge is attached to the host with
the Debian package ``libftdi1-2`` installed, and each command below is run from
the checkout as ``python3 host/paff-host COMMAND``.

Steps 1 to 7 are one command, which prints one ``PASS`` or ``FAIL`` line a
step and exits 0 only when every step passes::

   python3 host/paff-host probe

It reads ``ID`` again while the core domain answers with status 3, and
``RING_STATUS`` of every channel while the SDRAM is initialized, for up to the
time-out of 150,000 fifo cycles (2.5 ms). Its SDRAM step writes 32
walking-one and 32 walking-zero words into the free region and reads them
back. A single request of the table is made with ``regs``, for example
``paff-host regs read VERSION`` or ``paff-host regs write SCRATCH
0x5EC0DE01``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 22 34

   * - Step
     - Request
     - Answer
     - What it shows
   * - 1
     - read ``ID`` (0x0000)
     - 1, 0x50414646
     - link, fifo and core clocks, and the PLL locked, because the core domain is out of reset
   * - 2
     - read ``VERSION`` (0x0001)
     - 1, 0x00020102
     - release 2.1, search range R2 (0x00020101 on an R1 build)
   * - 3
     - write ``SCRATCH`` (0x0004), then read it
     - 0 with the value, then 1 with the value
     - register bus writes and reads
   * - 4
     - read ``RING_STATUS`` of channel 0 (0x0106), repeated
     - 3 until the SDRAM is initialized, then 1 with 0x00001500
     - memory domain ready, 21 free slots and none committed
   * - 5
     - read ``STATUS`` (0x0003)
     - 1, bits 4:0 set and bits 13:8 clear
     - PLL locked (bit 0), pixel clocks 0 to 2 present (bits 1 to 3), fifo clock present (bit 4), no domain in reset
   * - 6
     - write ``DEBUG_ADDRESS`` (0x0300) with a byte address of the free region (133,770,240 to 134,217,727), ``DEBUG_WRITE_DATA`` (0x0301), then ``DEBUG_COMMAND`` (0x0302) with 2 and then with 1
     - 0 for each write
     - SDRAM command, address and write path. The write command is answered once the word is in the SDRAM, the read command once the word is in ``DEBUG_READ_DATA``
   * - 7
     - read ``DEBUG_READ_DATA`` (0x0303)
     - 1 with the word written
     - the word went through the DQ pins both ways and was captured at the edge that ``READ_CAPTURE`` sets
   * - 8
     - write ``PORT_FORMAT`` (0x0101 + 0x40 c) if the source is not 1920 x 1080
     - 0
     - the format of the source (0x021C0780 after reset, 1920 active pixels and 540 lines a field)
   * - 9
     - write ``LANE_CONTROL`` (0x010E + 0x40 c) with 1
     - 0
     - the lane takes committed pictures from now on
   * - 10
     - write ``PORT_CONTROL`` (0x0100 + 0x40 c) with 1
     - 0
     - the port opens a picture at its next field-1 ``VSYNC``

Steps 8 to 10 for every channel are part of ``capture``, which also commits
the settings once, streams the records and events into files and disables
the ports and lanes at the end, for example for 100 records of each channel
of 1920 x 1080 sources on all three ports::

   python3 host/paff-host capture --out capture1 --format 1920,1080 --pictures 100

``--edge falling`` sets ``PORT_FORMAT`` bit 31 for a receiver that launches
its outputs at the rising edge of its pixel clock.

The testbench uses 0x07F9A040 (133,800,000) for step 6, which lies in bank 2,
row 8,166, column 16. Walking-one and walking-zero words at a few addresses
of the free region test every DQ pin. The debug port may write only the free
region while ports and lanes run, because a write elsewhere changes pictures
or references. Filter taps, ``LAMBDA`` and ``WEIGHTS`` keep their reset
values unless they are written and committed with ``SETTINGS_COMMIT`` before
step 9. ``capture`` commits whatever the shadow registers hold, so settings
other than the reset values are written with ``regs write`` (``CHn.H_TAPS``,
``CHn.V_TAPS``, ``CHn.LAMBDA`` and ``CHn.WEIGHTS``) before it.

What the host sees after capture starts
---------------------------------------

Each port locks at its next field-1 ``VSYNC``, which gives an event packet
(type 0x92, code 2) with the channel and the port's picture count. The lock
event is raised whether the port is enabled or not, so it can arrive before
step 10. One 1080i picture takes 33.3 ms to capture, and the lane analyzes a
committed picture in about 2.55 M core cycles (51.0 ms), so the first record
of a channel arrives about 85 ms after the first enabled field-1 start.

=====================================  ===============================================================
Register or packet                     Normal reading with capture running
=====================================  ===============================================================
``PORT_STATUS`` (offset 0x03)          bits 0 and 1 set, bit 2 set during each picture, bit 3 clear
``PICTURE_COUNT`` (0x04)               0 for the first enabled picture, then one more a picture
``RING_STATUS`` (0x06)                 committed slots growing by about 10 a second, because the lane
                                       analyzes 19.6 of the 30 pictures a second, until the ring is
                                       full after about 2 s and capture pauses
``LANE_STATUS`` (0x0F)                 bit 1 set while a picture is analyzed, bit 0 set once the
                                       first decimated picture is written
``LANE_CYCLES`` (0x10)                 about 2,548,000 at 1920 x 1080
``RECORD_COUNT`` (0x11)                one more for every record closed
record packet (type 0x90)              16,348 payload bytes at 1920 x 1080. The first record has
                                       reference-valid clear and picture count 0, and each later
                                       record of the channel has a count one above the previous one
                                       plus its missed count
``BUS_CYCLES``, ``BUS_DATA_CYCLES``    windows of 0x00FFFFFF cycles (134 ms), the data share about
                                       74 % while every port captures and every lane runs, and lower
                                       while capture pauses on a full ring
``LINK_STATUS`` (0x0400)               0 in both counts
=====================================  ===============================================================

A lane at about 2.55 M cycles a picture analyzes 19.6 pictures a second
against 30 captured, so with all three ports running at full rate each ring
is full after about 2 s. Capture then pauses at a picture boundary with a
pause event (code 3), resumes at the first picture start that finds
``RING_RESUME`` free slots (code 4), and the next record carries the skipped
pictures in its missed count, about 10 pictures a second of each channel.
This is normal operation. A host that reads records too slowly fills the
rings in the same way. ``capture`` lists the events in ``events.csv`` and
counts records, gaps, pauses, resumes and source losses per channel in
``summary.txt``, and the registers of the table are read while it runs with
``regs read``, for example ``paff-host regs read CH0.PORT_STATUS
CH0.RING_STATUS CH0.LANE_CYCLES``. The records are compared with the model,
picture for picture, by::

   python3 host/paff-host compare --case build/cases/NAME --capture capture1

for a source that plays a sequence generated by ``tools/seqgen.py``, also when
it loops and starts at any picture of the sequence.

R1 and R2 builds
----------------

Both builds of release 2 have the same pins, registers and record format. An
R1 build searches +/-8 decimated frame rows and +/-4 field rows per reference
field instead of +/-12 and +/-6, and the host tells it from an R2 build by
``VERSION`` and by the time its lanes take for a picture. At 1920 x 1080 with
all three ports capturing it sees the following.

=========================================  ======================  ===========================
Reading                                    R2 (default)            R1 (``RANGE=R1``)
=========================================  ======================  ===========================
``VERSION``                                0x00020102              0x00020101
``LANE_CYCLES``                            2,548,087 and up        1,764,727 and up
Records of a backlogged lane               one every 50.96 ms      one every 35.3 to 36.5 ms
Pictures a second a lane analyzes          19.6                    27 to 28
Ring of a capturing port                   full after about 2 s    full after about 10 s
Data share of the bus while rings fill     about 74 %              about 89 %
=========================================  ======================  ===========================

The R2 readings are those of the full-length runs of R2
(``runs/full-length-r2.md``), and the R1 readings those of release 1.0
(``runs/full-length.md``), whose search is the R1 build's. The ring fill
times are derived in the specification (Lane rate and ring fill), because no
run lets a ring fill at the lane's own rate. Release 1.0 itself reads
0x00010000. Records are compared with the model at the build's range
(``paff_model``, with ``--release 1`` for an R1 build), because the
two builds can give different records wherever the best match of a block lies
beyond R1's vertical range. ``paff-host compare --release 1`` runs the model at
the R1 range.

How to tell what is up
----------------------

===================  ============================================================================
Item                 Evidence
===================  ============================================================================
fifo clock and link  any answer with a good CRC and the request's sequence number, ``STATUS`` bit
                     4, ``LINK_STATUS`` counting no dropped requests or aborted packets
reference and PLL    ``STATUS`` bit 0. Without lock the memory and core domains stay in reset and
                     every register request is answered with status 3, so a device that answers
                     only with status 3 has no reference clock or no lock
core clock           any register answer with status 0 or 1, because every register is held and
                     answered in the core domain (a zero ``RESET_COMMAND`` write excepted)
memory clock         ``RING_STATUS`` answered with status 1, ``BUS_CYCLES`` reading
                     ``BUS_WINDOW`` once a window has ended
SDRAM                the debug write and read of steps 6 and 7 return the word written
pixel clock ``n``    ``STATUS`` bit ``1 + n`` and ``PORT_STATUS`` bit 1 of channel ``n``, set once
                     the clock toggles within 64 memory cycles (512 ns)
video source ``n``   a lock event and ``PORT_STATUS`` bit 0. Source loss events (code 1) that
                     repeat at every picture mean that the source does not match
                     ``PORT_FORMAT``
===================  ============================================================================

A domain can be reset alone by writing its bit to ``RESET_COMMAND``
(0x0002): bits 0 to 2 the pixel domains, 3 memory, 4 core, 5 fifo. The answer
comes once the reset has ended, at least 2.88 us after the request and about
200 us for a memory reset, and the next request is served normally
(interface document, Domain resets). ``paff-host regs write RESET_COMMAND
0x8`` resets the memory domain alone and prints the answer once it has come.
