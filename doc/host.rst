Host program
============

``paff-host`` drives the prototype over its USB FIFO bridge. It is a Python
3.11 package, ``paff_host`` in ``host/paff_host``, that uses only the standard
library and, for the device, a ``ctypes`` binding of libftdi1 loaded at run
time. One link layer frames the requests and device packets of the host link
chapter of the specification, keeps one request outstanding and applies the
time-out and resend rules below. It runs over one of two transports:

* the device, through the first FT232H-class bridge (or the one with a given
  serial number) in its synchronous 245 FIFO mode, with time counted in wall
  time,
* the simulated device, the top-level Verilator testbench in its serve mode,
  with time counted in simulated fifo cycles.

Every time in this program is given in fifo clock cycles (60 MHz), so that a
figure means the same on both transports.

Installation and start
----------------------

The device transport needs the Debian package ``libftdi1-2`` and read and
write access to the bridge's USB device::

   apt-get install libftdi1-2

The program runs from the checkout, by either of::

   python3 host/paff-host [OPTIONS] COMMAND ...
   PYTHONPATH=host python3 -m paff_host [OPTIONS] COMMAND ...

The simulated device is built by ``make tb-build`` into
``build/tb/device/tb``, the sequences by ``make cases`` into ``build/cases``,
and the model that ``compare`` runs by ``make model-test`` into
``build/model/paff_model``. ``make host-unit`` runs the program's own tests
against a stand-in of the serve mode (``host/tests/fake_device.py``), which
answers the socket protocol with the registers of the interface document and
records from the model, and has no pins.

Options
-------

The options come before the command.

======================================================  ==============================================================
Option                                                  Meaning
======================================================  ==============================================================
``--device [SERIAL]``                                   the bridge, the default
``--sim [TB]``                                          the simulated device, ``build/tb/device/tb`` unless TB is given
``--video N=DIR[,start=K][,loop][,enable-at=CYCLES]``   port N (0 to 2) plays the sequence folder DIR from its picture
                                                        K, looping with ``loop``, its source held off until fifo
                                                        cycle CYCLES
``--fault KIND=ARG``                                    a fault of the simulated bridge, repeatable (Simulated device)
``--sim-log DIR``                                       the simulated device writes its observations into DIR
``--timeout-cycles N``                                  the longest wait for an answer, 150,000 by default (2.5 ms)
``--quiet``                                             no progress or summary lines on stdout
``--verbose``                                           the testbench's own output and link notes on stderr
======================================================  ==============================================================

``--video``, ``--fault`` and ``--sim-log`` are a usage error with the device. A
sequence folder is written by ``tools/seqgen.py`` and holds ``pictures.raw``.
Its case facts are taken from ``sequence.txt`` in the folder, else from
``NAME.case`` in the folder, in its parent or in ``tests/cases``, where NAME is
the folder's name.

Commands
--------

probe
~~~~~

``probe`` runs the register sequence of the bring-up document and prints one
line a step, ``PASS STEP: DETAIL`` or ``FAIL STEP: DETAIL``.

=====================  ==========================================================================
Step                   Passes when
=====================  ==========================================================================
``ID``                 ``ID`` reads 0x50414646. Status 3 is read again until the time-out
``VERSION``            ``VERSION`` decodes to release 2 with search range R1 or R2, or to 1.0. The
                       detail gives major and minor release (bits 31:16 and 15:8) and the range
``SCRATCH``            five patterns (0, all ones, 0x55555555, 0xAAAAAAAA, 0x5EC0DE01) read back
``CHn.RING_STATUS``    status 1 within the time-out (status 3 while the SDRAM is initialized), and
                       committed plus free slots at most 21
``STATUS``             PLL locked, pixel clocks 0 to 2 and the fifo clock present, no domain in reset
``walking-one``        32 words with one bit set, written through the debug port to bytes 133,770,240
                       to 133,770,367 of the free region, all read back unchanged
``walking-zero``       the 32 complements at bytes 133,770,368 to 133,770,495, read back unchanged
=====================  ==========================================================================

Every word is written before the first is read back, so a stuck data pin or
a pair of shorted pins shows in at least one word.

regs
~~~~

``regs read NAME|ADDRESS ...`` prints ``NAME 0xADDR 0xVALUE`` for each
register, or ``NAME 0xADDR status S (TEXT)`` when the read fails.
``regs write NAME|ADDRESS VALUE`` prints ``NAME 0xADDR 0xVALUE status S
(TEXT)``. Channel registers are named ``CHn.NAME`` (``CH1.PORT_FORMAT``), names
are not case sensitive, and numbers may be decimal or ``0x`` hex. ``regs list``
prints every register as ``NAME 0xADDR ACCESS RESET``, then its fields, and for
an action write the register that shows its effect.

capture
~~~~~~~

::

   capture --out DIR [--channels 0,1,2] [--format W,H] [--edge rising|falling]
           [--lane-enable-at CH=CYCLES] [--pictures N | --cycles N]

For every selected channel ``capture`` writes ``PORT_FORMAT`` (W and H / 2,
1920 x 1080 by default, one of the sizes of the specification's captured
picture, bit 31 ``EDGE`` 0 for ``rising`` and 1 for
``falling``), commits the shadow settings with ``SETTINGS_COMMIT``, reads the
committed set back, and sets ``LANE_CONTROL`` and ``PORT_CONTROL`` to 1. A lane
named by ``--lane-enable-at`` is enabled once the transport's fifo cycle count
reaches CYCLES, counted from the start of the program (on the simulated
device, from the start of the simulation). ``RESULT_CONTROL`` is set to 3.
Every device packet is then streamed to DIR until every selected channel has N
records, or N fifo cycles have passed, and the ports and lanes are disabled.
Filter taps, ``LAMBDA`` and ``WEIGHTS`` are whatever the shadow registers
hold, the reset values unless they were written with ``regs write`` before.

During the capture ``PORT_STATUS`` of each channel that still lacks records is
read every 50,000 fifo cycles. A channel whose port has not been locked for
8,000,000 fifo cycles (133 ms, four 1080i pictures) ends the capture with exit
1.

=================  ============================================================================
File               Content
=================  ============================================================================
``packets.bin``    every device packet with a good or inverted CRC, answers included, as
                   received from its sync bytes to its CRC
``pictures.csv``   one row per record
``blocks.csv``     one row per region of every record
``events.csv``     one row per event packet
``settings.csv``   the set committed per channel: ``channel,settings_set,h_taps,v_taps,lambda,
                   weights`` (the register words in hex)
``summary.txt``    the summary, also printed on stdout
=================  ============================================================================

=====================  ==================================================================
``pictures.csv``       Meaning
=====================  ==================================================================
``channel``            channel of the record (0 to 2)
``picture_count``      picture count of the port
``missed``             pictures missed before this one
``reference_valid``    1 when the picture had a valid reference
``decision``           1 for field pair, 0 for frame
``settings_set``       active settings set number
``width``, ``height``  ``W`` and ``H``
``regions``            ``N``
``s_frame``            ``S_frame``
``s_field``            ``S_field``
``lane_cycles``        lane cycles for the picture
``fifo_cycle``         transport's fifo cycle when the packet was taken
=====================  ==================================================================

``blocks.csv`` has the columns ``channel,picture_count,region,frame_cost,
field_cost``, region in record order. ``events.csv`` has ``fifo_cycle,
channel,code,event,picture_count``, with the event names ``source_loss`` (code
1), ``lock`` (2), ``pause`` (3) and ``resume`` (4). The fifo cycle of a packet
is late by at most one read of the transport, which is 2,000 fifo cycles
while a capture streams.

The summary gives per channel the records, the first and last picture count,
the missed total (the sum of the records' missed counts), the gaps (records
with a missed count), pauses, resumes, source losses and locks, and the count
jumps that the missed count does not explain, which a lost record or a reset
causes. Its last line gives the link counts: CRC failures, aborted packets,
cut packets, lost answers, resent requests, wrong answers and packets that
could not be decoded.

trace
~~~~~

::

   trace --lane L --trigger at-once|picture-start|source-loss|region=R [--position P]
         --vcd FILE [--wait-cycles N] [--start W,H]

``trace`` waits for a dump still being uploaded, stops an armed unit, writes
``TRACE_POSITION`` (P, 0 by default) and ``TRACE_MATCH`` (R, else 0), and arms
the unit with lane L and the trigger (0 to 3). It waits for the dump packet,
reading ``TRACE_STATUS`` every 150,000 fifo cycles, and fails when the unit
reads neither armed nor uploading and no dump came. Once the header of the dump
has arrived it reads ``TRACE_STATUS`` once more, whose answer waits behind the
dump on the link for up to 110,400 fifo cycles, and reports the status when it
does not read uploading. With ``--wait-cycles`` it
stops the recording and fails when no dump came within N fifo cycles. With
``--start W,H`` it also sets the format of the lane's channel and enables its
lane and port before arming, and disables them after the dump, which a trigger
other than ``at-once`` needs on the simulated device, where every run starts
with the lanes disabled. Records that arrive meanwhile are not written.

FILE is a VCD file with one VCD time unit (20 ns) per sample, one signal per
field of the trace vector and a ``trigger`` signal that is 1 at the trigger
sample only. ``FILE.json`` holds ``lane``, ``trigger`` (0 to 3),
``trigger_name``, ``position``, ``match``, ``trigger_index``, ``sample_count``,
``fifo_cycle`` and ``samples``, one object per sample with its ``index`` and the
fields below, in the names of the serve mode's ``trace_expected.json``.

=====================  ======  =====
Field                  Bits    Width
=====================  ======  =====
``region_index``       11:0    12
``search_step``        17:12   6
``reader_state``       22:18   5
``filter_state``       27:23   5
``matcher_state``      32:28   5
``cost_unit_state``    37:33   5
``block_cost``         53:38   16
``slot``               58:54   5
``reference_valid``    59      1
``picture_start``      60      1
``picture_end``        61      1
``read_data_valid``    62      1
``write_data_valid``   63      1
``result_stall``       64      1
``cycle_count``        71:65   7
=====================  ======  =====

compare
~~~~~~~

::

   compare --case DIR --capture DIR [--channel N] [--release 1|2] [--model PATH]

``compare`` reads the records from ``packets.bin`` of the capture and places
each one in the sequence of the case folder. A record without a valid
reference starts a segment. Its picture is found by matching it against the
model's intra-only record of every picture of the sequence (the model run on
that picture alone), and every later record of the segment is placed by its
picture count, picture ``(first + count - first count) mod pictures``. The
model is then run from a reset lane on exactly the list of placed pictures,
with each record's missed count taken as its count minus the previous count
minus one, so after a gap the reference is the last analyzed picture. The
records are compared picture for picture in the order channel, picture count,
missed, size, regions, reference valid, region costs, ``S_frame``,
``S_field`` and decision. The lane cycle count is not predicted by the model.

When several pictures match the first record, as in a static scene, each is
tried until one matches. For a case with source events the count-to-picture
relation of ``analyzed.txt`` is used instead, which holds for a source played
once from picture 0. When ``settings.csv`` is in the capture, the committed
taps, ``LAMBDA`` and ``WEIGHTS`` must be the case's, and every record must
carry the committed set number. The model searches at R2 unless
``--release 1`` is given, and always at R2 for a case with the key ``range
R2``.

It prints ``MATCH channel C: K records`` for every channel, or ``DIFFER
channel C: picture P (record K) field F device X model Y`` for the first
difference, P being the sequence picture and K the record's index in the
channel. A region cost is named ``frame_cost[n]`` or ``field_cost[n]``. A record
that cannot be placed gives ``DIFFER channel C: record K cannot be placed:
REASON``.

Link handling
-------------

Every request waits at most the time-out for its answer, counted by the
transport. The longest lawful wait for an answer is a full trace dump on the
link (110,400 fifo cycles at 30 MB/s) followed by the receiver's own time-out
(16,384), 126,784 fifo cycles, which is longer than a memory reset with its
SDRAM initialization (about 12,200). The default time-out of 150,000 covers it.
An answer is taken when its sequence number is that of any send of the
request and its address is the request's. Any other answer is reported as a
wrong answer, and so is a write answer whose data is not the data written.

A read, or a write of a plain read-write register, whose answer does not come
is sent again, at most 3 times. An action write is never sent again blindly.
After a lost answer to one, the program waits until the longest answer delay
has passed since the send, reads the register that shows the effect, reports
``paff-host: link: answer to NAME lost, effect seen`` or ``not seen``, and
sends the write again only when the effect was not seen.

==================================  ===========================================================================
Action write                        Effect seen when
==================================  ===========================================================================
``CHn.SETTINGS_COMMIT``             ``SETTINGS_STATUS`` bits 15:0 are one above their value before the write
``RESET_COMMAND`` (mask not 0)      ``LINK_STATUS`` bits 15:0 have not counted a request dropped for its CRC
                                    since the write (0 after a fifo reset), and with the core bit set
                                    ``SCRATCH``, written with 0x5EC0DE5A before, reads 0
``TRACE_CONTROL`` with bit 0 set    a dump arrived since the write, or ``TRACE_STATUS`` reads armed or
                                    uploading, or differs from its value before
``DEBUG_COMMAND`` 1                 ``DEBUG_READ_DATA`` differs from its value before
``DEBUG_COMMAND`` 2                 a debug read of the same address returns ``DEBUG_WRITE_DATA``
``BUS_WINDOW``, ``RESULT_CONTROL``  the register reads the value written
==================================  ===========================================================================

A memory or pixel reset leaves no register that tells it from no reset on an
idle device, so for those the effect rests on the receiver having taken the
request, because the device carries out every request it takes.

When a wait ends without a single byte from the device, the request that
follows it (the resend, or the first read of the effect) is still sent. When
that one also gets no byte within the time-out, the link is stalled, and the
command ends with ``paff-host: link: stalled after N fifo cycles`` and exit 3,
N being the cycles since the last byte. A stall is therefore reported between
two and three time-outs after the last byte. A request that stays unanswered
after its resends ends the command with exit 3 as well.

A packet whose CRC matches only when inverted is an aborted packet. A packet
whose CRC fails is dropped, and the search for the next sync starts at the
byte after its sync. A packet cut short by a fifo reset is given up as soon as
a later sync starts a whole packet with a good CRC. Each of these is reported
on stderr as ``paff-host: link: ...``.

Exit codes
----------

====  ================================================================================
Code  Meaning
====  ================================================================================
0     every step passed and no link error was seen
1     a check failed: a probe step, a compare difference or an unplaced record, a
      capture without a source, a trace without a dump, a failed register access, or
      an error of the simulated device's pin models
2     usage error, or inputs that ``compare`` cannot use
3     transport failure: no bridge, a simulated device that did not start or ended,
      a stalled link, a request unanswered after its resends
4     the command finished, but link errors were seen and reported
====  ================================================================================

A failed check takes precedence over link errors. With no libftdi1 or no
bridge attached, the device transport prints ``paff-host: no bridge: REASON``
and exits 3.

Simulated device
----------------

``--sim`` starts the testbench as ``TB --serve SOCKET`` in a temporary folder
and talks to it over that Unix stream socket. It sends one text line a
command and reads one reply line, and the testbench ends with the program.
Time advances only inside ``run``, so a run is repeatable. Every run starts
from power-up, so every command but ``probe`` first reads ``ID`` until the core
domain serves it and ``CH0.RING_STATUS`` until the SDRAM is initialized, as a
device would be long before a command is given. The program waits for
an answer with ``run CYCLES any``, and while a packet is partly received it
runs exactly twice the bytes still missing, because the device writes at most
one byte every second fifo cycle. The testbench builds the top level with its
SDRAM and bridge models and the clocks of the ordinary cases, and its own host
model does not touch the bridge. The SDRAM timing and bridge protocol checks
stay on, and an error they find takes the place of the reply to the next
command. The program then prints ``paff-host: simulated device: model:
MESSAGE``, sends the command again and exits 1 at the end.

A port with a ``--video`` option plays its sequence with blanking that makes a
picture period 1.5 times the lane's search time, so the ring does not fill
unless a lane is enabled late. A looping source plays the sequence's source
events only in its first pass. A port without ``--video`` has its pixel clock
running and never sends a sync, so it never locks.

====================  =============================================================================
Fault                 Effect at the simulated bridge
====================  =============================================================================
``drop-answer=K``     the K-th answer packet, counting from 1, is swallowed whole
``drop-answer-to=R``  the first answer to a write of register R (a name or an address) is swallowed
``corrupt-record=K``  one payload byte of the K-th record packet is flipped, its CRC left
``stall-after=B``     after B bytes to the host, no byte moves in either direction
====================  =============================================================================

With ``--sim-log DIR`` the testbench writes ``sdram_commands.csv`` (every
SDRAM command other than NOP with its fifo cycle, and the mode value of a
LOAD MODE), ``settings.csv`` (each settings set committed per channel) and
``trace_expected.json`` (for every dump, what the testbench's trace checker
predicts and its verdict), updated at every ``run`` reply and at the end.

Register map
------------

``host/paff_host/registers.py`` is the program's one register map. It holds
every register with its address, name, access, reset value and fields, marks
the action writes, and names the register that shows each action's effect.
``tools/register_map.py --check doc/interface.rst`` compares it with the
register tables of the interface document and fails on any difference of
address, name, access or reset value. ``tests/checks/run.sh`` runs it on the
document and on a copy with the address of ``DEBUG_COMMAND`` moved, which must
fail.

What was run
------------

The commands and faults above are run against the stand-in of the serve mode
by ``make host-unit``. Against the serve mode of the testbench, which
simulated about 7,500 fifo cycles a wall second, each run below was made once
by hand. The probe took 46,235 fifo cycles, and the stalled probe reported
449,954 fifo cycles without a byte.

==============================================================  =========  ====================================
Run                                                             Wall time  Result
==============================================================  =========  ====================================
``probe``                                                       6.4 s      exit 0, every step passed
``capture`` of ``vertical_256x64`` on all three ports, 4        35 s       exit 0, and ``compare`` gave MATCH
records each                                                               on every channel
``capture`` of ``vertical_256x64`` on port 0 looping from       235 s      exit 0, ring-full pause at count 21,
picture 3, lane enabled at cycle 800,000, 26 records                       resume at 23, one record with 2
                                                                           missed, and ``compare`` gave MATCH
``trace`` at once                                               20 s       none of the 6,143 predicted samples
                                                                           of ``trace_expected.json`` differs
``probe`` with ``stall-after=200``                              61 s       exit 3, stalled
``probe`` with ``drop-answer=5``                                25 s       exit 4, every step passed
``regs write RESET_COMMAND 8``, its answer dropped              29 s       exit 4, effect seen, one LOAD MODE
                                                                           after the power-up one
``regs write CH0.SETTINGS_COMMIT 1``, its answer dropped        25 s       exit 4, effect seen, one set
``trace`` at picture start with ``--start``, arm answer         25 s       exit 4, effect seen, one dump that
dropped                                                                    the trace checker passed
``capture`` of ``pan_384x96`` with ``corrupt-record=2``         64 s       exit 4, and ``compare`` gave DIFFER
                                                                           on the missed count
==============================================================  =========  ====================================

These runs are not repeated by any make target. The device transport was run
only on a machine with libftdi1 and no bridge, where it exits 3 with
``paff-host: no bridge:``, and was never run against a bridge.
