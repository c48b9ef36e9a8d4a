The reset controller runs on the 25 MHz reference clock and is reset only by
configuration and the board reset pin. It drives one asynchronous reset per
domain (pixel0, pixel1, pixel2, memory, core, fifo), each released through a
``cell_reset_sync`` in its own domain. The memory and core resets are also held
while the PLL is unlocked.

The controller registers the state of each reset for ``STATUS`` in the
reference domain. The PLL lock enters that domain through a ``cell_sync_bit``,
and the lock bit of ``STATUS`` is taken from the synchronized lock. A lost lock
asserts the memory and core resets at once, and the lock bit and both reset
bits follow within four reference cycles (160 ns). The two resets are released
only once the synchronized lock is set, so ``STATUS`` shows the PLL locked
before either domain leaves reset.

Register-commanded resets
~~~~~~~~~~~~~~~~~~~~~~~~~

``RESET_COMMAND`` is not a register of the core bus. The host link receiver
decodes a write to it in the fifo domain and hands the domain mask with the
request's sequence number and address to the reset controller through a
handshake. The controller asserts the selected resets together for 64
reference cycles (2.56 us) and releases them, then returns the sequence number
and address through a second handshake, and only then does the framer send the
write answer. When the memory domain is among them, the answer also waits until
the SDRAM is initialized again (about 200 us), so the memory reset ends only
when the debug port and the rings can serve. So the answer to a reset command means the reset has ended, the
command survives a reset of the domain that carried it, and a fifo reset cannot
lock the host out. A write of zero is answered at once and resets nothing.

While a domain is in reset, every register access that needs it is answered
with status 3 by the side that stayed up: the fifo-side receiver answers for the
core domain, and the core-side proxies answer for the memory domain. Port
registers live in the core domain and are answered whatever the state of the
pixel clocks.

Effect of each reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===============================================================================
Domain     Effect
=========  ===============================================================================
pixel n    Port ``n`` and the write side of its capture FIFO return to hunting. The
           capture writer sees the FIFO flush, returns the slot being written to free
           and counts the picture as missed. The port's picture count restarts at 0.
           The ring, the lanes and the host link are not affected.
memory     The SDRAM controller closes every bank and reinitializes the SDRAM (see SDRAM
           after a reset). Every ring returns to all slots free with both pointers at 0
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
board      The reset controller and every domain are reset. All domains are held for 64
           reference cycles (2.56 us) after the pin is released, and memory and core also
           until the PLL has locked. The device then starts as after configuration, except
           that the SDRAM controller closes the open banks at once.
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
Bridge (fifo)                   ``RD#``, ``OE#`` and ``WR#`` high, bytes wait   the waiting bytes are read
                                in the bridge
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

The SDRAM keeps its power and clock through every reset after configuration,
so a bank can be open when the memory domain is reset, whether by the board
pin, a lost PLL lock or ``RESET_COMMAND``. The controller keeps one flag that
is set when its first initialization ends and cleared only by configuration,
so a silicon build needs a power-on reset for it. With the flag set, every initialization
issues a precharge of all banks 130 memory cycles (1.04 us) after the reset
ends, before the 200 us wait, so a bank is never left open through the wait.
The first initialization after configuration issues no command before the
wait, as the power-up sequence requires.

A bank activated just before a board reset is thus closed about 3.7 us after
the pin is released (2 and 64 reference cycles, 2 and 130 memory cycles and
the four command stages). It stays within ``tRAS`` max (100 us, memory
section) as long as the board holds the reset pin low for less than 96 us. A
lost PLL lock leaves the bank open until the lock returns, and ``tRAS`` max is
not kept when the lock is lost for longer than that.
