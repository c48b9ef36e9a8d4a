The reset controller runs on the 25 MHz reference clock and is reset only by
configuration and the board reset pin. It drives one asynchronous reset per
domain (pixel0, pixel1, pixel2, memory, core, fifo), each released through a
``cell_reset_sync`` in its own domain. The memory and core resets are also held
while the PLL is unlocked. The memory reset is not asserted at once. It is
requested from the memory domain first, so that the SDRAM controller can close
the open banks (see Memory reset entry).

The controller registers the state of each reset for ``STATUS`` in the
reference domain. The PLL lock enters that domain through a ``cell_sync_bit``,
and the lock bit of ``STATUS`` is taken from the synchronized lock. A lost lock
asserts the memory and core resets at once, and the lock bit and both reset
bits follow within four reference cycles (160 ns). The two resets are released
only once the synchronized lock is set, so ``STATUS`` shows the PLL locked
before either domain leaves reset. The memory bit of ``STATUS`` shows the
memory reset itself, so it is set only once the reset has been entered.

Register-commanded resets
~~~~~~~~~~~~~~~~~~~~~~~~~

``RESET_COMMAND`` is not a register of the core bus. The host link receiver
decodes a write to it in the fifo domain and hands the domain mask with the
request's sequence number and address to the reset controller through a
handshake. The controller asserts the selected resets together for 64
reference cycles (2.56 us) and releases them, then returns the sequence number
and address through a second handshake, and only then does the framer send the
write answer. When the memory domain is among them, the pulse starts only once the
memory reset has been entered, and the answer also waits until the SDRAM is
initialized again (about 200 us), so the memory reset ends only when the debug
port and the rings can serve. So the answer to a reset command means the reset has ended, the
command survives a reset of the domain that carried it, and a fifo reset cannot
lock the host out. A write of zero is answered at once and resets nothing.

While a domain is in reset, every register access that needs it is answered
with status 3 by the side that stayed up: the fifo-side receiver answers for the
core domain, and the core-side proxies answer for the memory domain. Port
registers live in the core domain and are answered whatever the state of the
pixel clocks.

Memory reset entry
~~~~~~~~~~~~~~~~~~

The SDRAM keeps its power and clock through every reset after configuration,
and an open bank must be precharged within ``tRAS`` max (100 us). A board
reset is commonly held for 100 to 200 ms, so the banks are closed before the
memory domain enters reset, and the memory reset is then held as long as its
source asks for it.

The reset controller keeps a request flag, ``memory_request``, which the board
pin sets asynchronously and a reset command with bit 3 sets in its drain
state. The flag reaches the memory domain through a ``cell_sync_bit`` and
asks the SDRAM controller to drain. The controller then decides no command but
one PRECHARGE ALL, issued once every bank timer of the memory section has run
out (``tRAS``, ``tRC``, ``tRP``, ``tRFC``, and read or write to precharge,
which includes ``tWR``) and ``CKE`` is high. A burst in progress is abandoned
at its next column command and the words of a column command already issued
are transferred. Eight cycles after the PRECHARGE ALL has been decided, which
is ``tRP`` after it reaches the pad, the controller sets its drained flag.
Before the first initialization after configuration ends no bank can be open,
so the drained flag is set without a command.

A separate entry register in the reference domain, ``memory_hold``, drives
the asynchronous input of the memory reset synchronizer. It sees the request
and the drained flag through a ``cell_sync_bit`` each. It is set when the
drained flag is seen, or 64 reference cycles after the request was seen if the
flag does not come, so the reset takes hold even when the controller is stuck,
in reset or not clocked. Once set it stays set until the request is withdrawn,
so the memory reset, which clears the drained flag, cannot end the reset it
caused. The entry register is reset only through a ``cell_reset_sync`` on the
PLL lock, which is low after configuration and while the PLL is unlocked. It
therefore has a defined value on both cell variants without the board pin,
and a lost lock sets it at once.

Board pin
^^^^^^^^^

Cycles are memory cycles (8 ns) of the SDRAM controller unless marked as
reference cycles (40 ns). Cycle 0 is the cycle in which the controller first
sees the request.

===================================  ===========================================================
Event                                When
===================================  ===========================================================
pixel, core and fifo resets          at once when the pin falls, asynchronously
request seen by the controller       2 to 3 memory cycles after the pin falls
last command other than the drain    decided in cycle 1 at the latest
PRECHARGE ALL decided                cycle 2 to 12 while the SDRAM runs, once ``CKE`` is high in
                                     the first 130 cycles after a memory reset
PRECHARGE ALL at the pad             5 cycles after it is decided
drained flag set                     8 cycles after the PRECHARGE ALL is decided
memory reset asserted                at the third reference edge after the drained flag is set
                                     (80 to 120 ns), at most 0.31 us after the pin falls while
                                     the SDRAM runs
memory reset without a drained flag  at the 66th reference edge after the pin falls (2.60 to
                                     2.64 us)
===================================  ===========================================================

After the pin rises, every domain is held for 64 reference cycles as before.
The count starts when both the pin is high and the memory reset has been
entered, which for a pin held longer than 0.31 us is the rise of the pin. At
the end of the count the pixel, core and fifo resets and the request are
released together. The entry register sees the withdrawn request 2 to 3
reference cycles later and releases the memory reset, which leaves the memory
synchronizer 2 memory cycles after that, provided the PLL is locked.

Reset command
^^^^^^^^^^^^^

A command whose mask includes the memory domain takes the reset controller
from its idle state to a drain state, in which the request is set. The drain
runs as for the pin, with no other domain in reset. The controller sees the
entry register set through a ``cell_sync_bit`` and asserts the other selected
resets and starts the 64-cycle pulse 3 reference cycles after the memory reset
has been asserted. At the end of the pulse it releases them and withdraws the
request, and the memory reset is released 3 reference cycles later. The
memory reset therefore lasts 70 reference cycles (2.8 us) and covers the pulse
of every other selected domain. A command without the memory
domain starts its pulse at once, as before. ``STATUS`` bit 11 is set from the
reference cycle after the entry register is set to the cycle after it is
cleared.

Lost PLL lock
^^^^^^^^^^^^^

A lost lock stops the memory clock, so the banks cannot be closed. The memory
reset is asserted at once and the entry register is reset. A bank that was
open stays open until the controller's early precharge after the lock returns
(see SDRAM after a reset), and ``tRAS`` max is not kept when the lock is lost
for longer than about 96 us.

Effect of each reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===============================================================================
Domain     Effect
=========  ===============================================================================
pixel n    Port ``n`` and the write side of its capture FIFO return to hunting. The
           capture writer sees the FIFO flush, returns the slot being written to free
           and counts the picture as missed. The port's picture count restarts at 0.
           The ring, the lanes and the host link are not affected.
memory     The SDRAM controller closes every bank before the reset is entered and
           reinitializes the SDRAM after it (see Memory reset entry and SDRAM after a reset). Every ring returns to all slots free with both pointers at 0
           and missed counts at 0, and every crossing FIFO of the arbiter is flushed. A
           capture FIFO held in reset reads as full, so every open picture breaks and its
           port reports source loss and lock again.
           Each lane aborts its current picture without a record, clears reference-valid
           and sets its write buffer to 0. Register accesses to the debug port and ring
           status answer status 3 while it lasts. Pictures that start before the SDRAM
           is initialized again are dropped by the capture writers without a count, and
           every picture that starts after the answer to the command is captured.
           A ring-full pause ends with the reset and raises no resume event.
core       Lanes, registers, trace and the core side of the host link return to their
           reset state, so settings and port formats take their reset values and
           reference-valid is cleared. With ``PORT_CONTROL`` at 0 every port completes its
           open picture and stops at its next field-1 start until the host enables it
           again. That start opens no picture and restarts the port's count at 0. A port
           enabled again before it never stops, and its count goes on. The ring returns
           every slot being read to free and counts it as missed in the next committed
           picture. A packet the core side was sending is closed as aborted by the framer.
           A pause in force at the reset is not reported again. The resume event follows
           at the picture start that ends it, unless the pause ended while the core was in
           reset, in which case only ``PORT_STATUS`` bit 3 shows it.
fifo       The bridge PHY, the receiver and the framer restart. A packet being sent is
           cut, and the core side drops the rest of it. An answer not yet sent is lost,
           except the answer to the reset command itself. Lanes that wait for the
           link stall, and capture goes on into the ring.
board      The reset controller and every domain are reset, the memory domain once the
           SDRAM controller has closed the open banks. All domains are held for 64
           reference cycles (2.56 us) after the pin is released, and memory and core also
           until the PLL has locked. The device then starts as after configuration.
=========  ===============================================================================

Ports during a reset
~~~~~~~~~~~~~~~~~~~~

Every crossing cell holds its destination empty or not valid while either side
is in reset, and both sides flush before it carries data again, so no port
accepts a transfer while the logic behind it is in reset. At the pins and
registers this gives:

==============================  =============================================  ==========================================
Port                            While the logic behind it is in reset          First cycle after the reset
==============================  =============================================  ==========================================
Video port ``n`` (pixel ``n``)  pins ignored, capture FIFO write side empty    port hunts for the next field-1 ``VSYNC``
SDRAM (memory)                  ``CKE`` low, ``NOP``, ``DQ`` not driven         initialization starts (see below)
Bridge (fifo)                   ``RD#``, ``OE#`` and ``WR#`` high, bytes wait   the waiting bytes are read, ``OE#`` low
                                in the bridge                                   from the second edge, ``RD#`` from the third
Register requests (core)        answered with status 3 by the receiver          served normally
Debug port, ``RING_STATUS``     answered with status 3 by the core side         served normally
(memory)
==============================  =============================================  ==========================================

The memory domain counts as in reset until the SDRAM is initialized again.
The host keeps one request outstanding, and a reset command stays outstanding
until its reset has ended, so the earliest register access to a domain reset
by command is the request sent right after the answer. It is served normally.
A request that completes in the receiver while the command is still
outstanding is dropped (host link section). When the command includes the
fifo domain, a request already in the bridge waits there while the receiver
is in reset, and its first byte is read within 1 us after the end of the
64-cycle pulse. After the board reset pin rises, a request waiting in the
bridge has its first byte read between 2.56 us and 3.56 us later.

SDRAM after a reset
~~~~~~~~~~~~~~~~~~~

The controller keeps one flag that is set when its first initialization ends
and cleared only by configuration, so a silicon build needs a power-on reset
for it. With the flag set, every initialization issues a precharge of all
banks 130 memory cycles (1.04 us) after the reset ends, before the 200 us
wait. After an entry through the drain every bank is already closed, and this
precharge closes a bank left open by a lost PLL lock or by an entry that ran
out of time. The first initialization after configuration issues no command
before the wait, as the power-up sequence requires.

Reset distribution
~~~~~~~~~~~~~~~~~~

A reset reaches the flops of a block from the output of a reset synchronizer,
directly or through a registered reset, and never from logic shared across the
die. The memory reset from its domain synchronizer drives only the
asynchronous inputs of the clock monitors and of local ``cell_reset_sync``
cells, one for each of the following blocks:

* the SDRAM controller, with the synchronizer of the drain request
* the arbiter, with the lane reset flags, the debug reset and the core reset
  view
* each capture writer, and separately the read side of each capture FIFO in
  its port
* the ring status and resume crossings
* the bus counters with the window and count crossings

The core reset is distributed in the same way to the core side of the
crossing cells of the memory subsystem (one synchronizer), to the requester
bridges of each lane (one each), to the core side of each video port and to
the host link. The register slave of the memory subsystem and its reset views
stay on the core reset itself, because a register access in the first cycle
after a core reset must be answered. A local synchronizer releases its block 2
cycles after the domain reset, while assertion stays asynchronous.

The core reset itself, from its domain synchronizer, drives the lanes, the
channel registers and the other blocks named above, about 4,500 flops across
the die. It is carried by a global clock network through a
``cell_reset_buffer``, which adds no cycle: a ``DCCA`` on the board and a wire
on silicon, where the back end builds the reset's buffer tree. On general
routing its net took most of the router's work where router1 stopped
converging on seed 8 of the fourteenth routing of the 2.1 netlist
(``runs/memory-paths-2.1.md``). The timer sees the path from the
synchronizer to the buffer and takes the global network as ideal, as it does
for the core clock that captures the reset.

The two sides of every crossing cell are held in reset while either domain is.
In ``cell_fifo_async`` both domain resets enter each side's own synchronizer
through one LUT, so every flop of a side takes its reset from a register of
its clock; a side enters reset at once with either domain and leaves it two
of its own cycles after the later release. Before release 2.1 the LUT sat
after the synchronizer and combined it with the side's own domain reset, and
the memory domain reset crossed the die through it into a capture FIFO's read
side within one cycle (seed 5 of the first routed 2.1 netlist,
``runs/memory-paths-2.1.md``). ``cell_sync_pulse`` and ``cell_handshake``
still combine their own domain reset with the synchronized reset of the other
side in one LUT in front of their flops. With local synchronizers that LUT
takes its domain input from a synchronizer placed with the block. A local
synchronizer is a ``cell_reset_sync`` with ``LOCAL`` set, whose flops carry a
keep attribute, so that synthesis does not merge the synchronizers of
different blocks that see the same reset into one that drives them all. The
memory reset synchronizer of each video port is kept from release 2.1: the
three had been merged into the arbiter's, which then drove the read side of
port 2's capture FIFO across the die (``runs/memory-paths-2.1.md``). The
synchronizers inside the crossing cells, and the others of the video ports and
of the host link, are not kept and may still be merged where they see the same
reset, because keeping them held the placer of the full device in its strict
legalisation.

The memory domain's reset synchronizer drives the local synchronizers of the
memory subsystem, the controller's at the SDRAM pins among them, and the
memory side of the clock monitors at the video pins, within one memory cycle.
Its net spans the die wherever it sits, and from either end the route to the
other took up to 6.78 ns of the 8 ns cycle (``runs/memory-paths-2.1.md``). The
floorplan therefore places its two flip-flops at the middle between the
controller's region and the port regions before the placer and holds them
there. A region around them had stalled the placer's strict legalisation.

The synthesis step checks these rules on the netlist (``tools/reset_tree.py``).
Every asynchronous reset input of a flop must be reached from flops through at
most one LUT, a global buffer counting as none, and a pin or the PLL may reach
only the input of a synchronizer.
The memory domain synchronizer must reach its loads without a LUT, and only
those named above. The number of kept synchronizers must equal the number of
``LOCAL`` instances (14). A registered reset, such as a lane reset flag of the
arbiter, counts as a flop, so the check does not tell it from a data register.
