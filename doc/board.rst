Board requirements
==================

The prototype needs a board that carries one LFE5U-85F-7 in the CABGA554
package, three 1080i video receivers with 1.8 V outputs, a 32M x 32 SDR
SDRAM, a USB FIFO bridge in its synchronous FIFO mode, a 25 MHz oscillator
and a source for the active-low board reset. The design was built and
simulated without a board, so every figure here is either taken from the
routed design or assumed, and the assumed ones must be confirmed against the
schematic and the datasheets of the parts that are fitted. The pin of every
port is listed in the pin, clock and reset plan (Pins and banks), and the
behaviour at the pins in the interface document (Timing at the pins).

Banks
-----

Every user pin is LVCMOS, at the supply of its bank. The constraints set the
I/O type of each port and no drive strength, slew rate or pull mode, so these
are the tool defaults.

====  =====  =========  ===========  ========  ==================================
Bank  VCCIO  I/O type   Pins used    Free      Interfaces
====  =====  =========  ===========  ========  ==================================
0     3.3 V  LVCMOS33   1 of 32      31        ``reset_n``
1     3.3 V  LVCMOS33   14 of 40     26        USB FIFO bridge
2     3.3 V  LVCMOS33   24 of 32     8         ``clk_25m``, SDRAM
3     3.3 V  LVCMOS33   34 of 48     14        SDRAM
4     none   none       0 of 14      14        none
6     1.8 V  LVCMOS18   48 of 48     0         video ports 0 and 1
7     1.8 V  LVCMOS18   24 of 32     8         video port 2
8     none   none       0 of 13      13        none
====  =====  =========  ===========  ========  ==================================

Banks 6 and 7 hold the video pins only and run at 1.8 V. Nothing at 3.3 V
may be connected to them, their 8 free pins included. Banks 4 and 8 carry no
pin of this design, so their supplies are set by the rest of the board (bank
8 also serves configuration). The design uses 145 of the 259 user I/O of the
package.

Reference clock
---------------

``clk_25m`` (pin C25, bank 2) is a 25 MHz LVCMOS33 clock on a GPLL input.
The PLL multiplies it to a 500 MHz VCO and divides it into the memory clock
(125 MHz) and the core clock (50 MHz), as the pin, clock and reset plan
(Clocks) gives. The reset controller runs on it as well. The repository
states no frequency tolerance or jitter for the oscillator, and none is
assumed by any budget. It must run from power-up and never stop, because a
stopped reference drops the PLL lock and holds the memory and core domains
in reset (specification, Clocks and resets).

Board reset
-----------

``reset_n`` (pin B4, bank 0) is active low and asynchronous. The constraints
set no pull mode, so the board must drive the pin high whenever no reset is
wanted, by a supervisor output or a pull-up. Any hold is allowed, and a
supervisor that holds the pin low for 100 to 200 ms is the expected case.

The SDRAM keeps its supply and clock while the pin is low, so the memory
domain enters its reset only after the SDRAM controller has closed the open
banks (specification, Memory reset entry). When the pin falls, the pixel,
core and fifo domains are reset at once. The pin also raises a request to
the memory domain, the controller issues one PRECHARGE ALL once every bank
timer allows it, and the memory reset follows at most 0.31 us after the pin
fell. Should the controller not answer, the memory reset is entered at the
66th reference edge after the pin fell (2.60 to 2.64 us). Once the banks are
closed, the memory reset is held for as long as the pin stays low, so
``tRAS`` max is kept for any hold of the pin.

After the pin rises, every domain is held for another 64 reference cycles
(2.56 us), the memory and core domains also until the PLL has locked, and
each domain leaves reset two edges of its own clock later. The memory domain
follows the others by about 3 reference cycles and then initializes the SDRAM
for 200 us. A request already in the bridge has its first byte read
between 2.56 and 3.56 us after the pin rises.

A loss of PLL lock stops the memory clock, so the banks cannot be closed
first. A bank that was open then stays open until the lock returns, and
``tRAS`` max is kept only when the lock is lost for less than about 96 us,
so the reference oscillator must keep running once the device is
configured.

Video receivers
---------------

Each port takes ``PCLK``, ``HSYNC``, ``VSYNC``, ``DE``, ``Y[9:0]`` and
``C[9:0]`` at LVCMOS18, 24 pins, with the pixel clock on a PCLK input. Every
pin is sampled at the rising edge of its own port clock in an I/O register.
No timing budget is given for the receivers, so the receiver must meet the
setup and hold of the LVCMOS18 input register at the rising edge of ``PCLK``
at the pin. A receiver that changes its outputs at the falling edge, as the
top-level testbench does, leaves half a period (6.7 ns) for each. A receiver
may stop and restart its clock at any time.

SDRAM
-----

The controller is written for a 32M x 32 SDR SDRAM of the 143 MHz class, 4
banks of 8,192 rows by 1,024 columns, run at 125 MHz and CAS latency 3 with
burst length 8 (mode word 0x033). Its command timing is set by the cycle
counts of the memory subsystem section of the specification (SDRAM
controller), all of them assumed datasheet figures.

The SDRAM clock leaves on ``sdram_clk`` through an output DDR cell that
forwards the memory clock inverted, so the SDRAM samples each command and
write word half a period (4.0 ns) after it leaves its I/O register. Read
words are captured in the DQ input registers four memory cycles after the
read command leaves its register (``READ_CAPTURE`` = 5 in the controller).
The budget of the memory subsystem section (I/O timing budget) rests on the
figures below. "Routed" marks what the routed design shows, checked by
``tools/io_budget.py`` on every seed that routes.

===============================================  ===============  ========
Figure                                           Value            Source
===============================================  ===============  ========
memory clock period                              8.0 ns           design
every SDRAM pin registered in its I/O cell       57 pins          routed
forwarded clock through an output DDR cell       ``sdram_clk``    routed
I/O register clock to pad, command and data      2.5 to 3.5 ns    assumed
output DDR clock to pad, ``sdram_clk``           2.5 to 3.5 ns    assumed
clock skew at the I/O registers                  0.3 ns           assumed
board flight time, each way                      0.3 to 0.6 ns    assumed
spread of the flight times                       0.3 ns           assumed
SDRAM setup ``tIS`` and hold ``tIH``             1.5 and 0.8 ns   assumed
SDRAM access time ``tAC`` at CL 3                5.4 ns           assumed
SDRAM output hold ``tOH``                        2.7 ns           assumed
SDRAM output off ``tHZ``                         5.4 ns           assumed
input register setup and hold at the pad         0.5 and 0.5 ns   assumed
===============================================  ===============  ========

With these figures the SDRAM sees 1.9 ns of setup and 2.6 ns of hold margin.
The read delay ``y`` (forwarded clock to pad plus both flight times) lies
between 3.1 and 4.7 ns, and sampling at the fourth edge works for any ``y``
from 1.8 to 6.1 ns. The board must keep ``y`` inside that window, so the
``sdram_clk`` trace and the DQ traces must be matched to within the 0.3 ns
spread. Outside the window ``READ_CAPTURE`` must change by one cycle.
nextpnr gives the global clock network no delay, so the skew at the I/O
registers and the pad delays cannot be read from the routed design and stay
assumed.

The controller also assumes ``tRCD``, ``tRP`` and ``tWR`` of 3, 3 and 2
cycles, ``tRAS`` of 6 cycles to 100 us, ``tRC`` of 8, ``tRRD`` of 2, ``tRFC``
of 10 and ``tMRD`` of 2 cycles, 8,192 refreshes in 64 ms and a power-up wait of
200 us (memory subsystem, SDRAM controller).

USB FIFO bridge
---------------

The host link uses the synchronous FIFO mode of an FT232H at 60 MHz on
``CLKOUT``, which enters on ``usb_clkout`` (pin E13, a PCLK input). ``D[7:0]``,
``RXF#``, ``TXE#``, ``RD#``, ``WR#`` and ``OE#`` are registered in their I/O
cells on that clock. The budget of the host link section (Timing budget) rests
on these figures, all marked assumed there.

==================================================  ===============  ========
Figure                                              Value            Source
==================================================  ===============  ========
``CLKOUT`` period                                   16.67 ns         bridge
every bridge pin registered in its I/O cell         13 pins          routed
clock pin to I/O registers                          0.1 ns           routed
``CLKOUT`` to ``RXF#``, ``TXE#`` and read data      1 to 7.15 ns     assumed
setup of ``RD#``, ``OE#``, ``WR#`` and write data   8 ns             assumed
hold of the same                                    0 ns             assumed
board trace, each way                               0.5 ns           assumed
I/O register to pad, LVCMOS33                       3.5 ns           assumed
FPGA clock pin to output pin                        6.0 ns max       assumed
FPGA input setup to the clock pin                   0.5 ns           assumed
FPGA input hold to the clock pin, input delay used  0 ns             assumed
==================================================  ===============  ========

The outputs then arrive with 1.67 ns of setup margin at the bridge and the
inputs with 8.5 ns at the device. The routed clock pin to output pin is
3.6 ns (0.1 ns routed and 3.5 ns assumed) against the 6.0 ns budget. The
budget needs the input delay of the I/O cell on the bridge inputs, because
the earliest input change is 1 ns after the edge and the register without it
needs about 2.5 ns of hold (assumed). Neither the constraints nor the board
I/O cells select an input delay, so the hold at the bridge inputs is not
established. It must be confirmed on the board or provided by the I/O cell
before the link is relied on.

The device writes one byte every second ``CLKOUT`` cycle (30 MB/s), because
the bridge's datasheet does not state how long ``TXE#`` stays high once it
rises.
