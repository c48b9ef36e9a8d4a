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
(Clocks) gives. The reset controller runs on it as well. It must run from
power-up and never stop, because a stopped reference drops the PLL lock and
holds the memory and core domains in reset (specification, Clocks and
resets). The budgets assume the oscillator figures below.

==============================================  ===============  ========
Figure                                          Value            Source
==============================================  ===============  ========
frequency tolerance, temperature and ageing     50 ppm           assumed
period jitter of the oscillator, peak to peak   0.1 ns           assumed
memory clock jitter at the PLL, peak to peak    0.2 ns           assumed
==============================================  ===============  ========

At 50 ppm the memory clock period lies between 7.9996 and 8.0004 ns, so the
refresh timer's 960 cycles last at most 7.68 us against the 7.81 us that
8,192 refreshes in 64 ms allow. The SDRAM budget takes the period as exact,
so the memory clock jitter is paid from its smallest margin, the 1.3 ns of
hold at the read capture, which keeps 1.1 ns. The video ports and the bridge
run on the clocks of their own sources and take nothing from the oscillator.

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
``C[9:0]`` at LVCMOS18, 24 pins, with the pixel clock on a PCLK input. The
clock pin drives a global buffer, and the primary clock network takes the
clock to the input DDR cells (``IDDRX1F``) in the I/O cells of the sync,
``DE`` and upper eight luma pins, which have no input delay. Each of these
pins is sampled at both edges of its own port clock. The cell moves the
sample of each rising edge and that of the falling edge after it to the next
rising edge, so both enter the fabric together, and ``EDGE`` of
``PORT_FORMAT`` picks one of them (interface document, Registers). The chroma
pins and the two low luma pins are not read by the design, so synthesis
removes their registers and they have no load. A receiver may stop and
restart its clock at any time.

The design supports a receiver that changes its outputs at the falling edge
of ``PCLK``, as the top-level testbench does, with ``EDGE`` 0 (the reset value,
the rising-edge sample), and one that changes them at the rising edge, with
``EDGE`` 1 (the falling-edge sample). The budget rests on the figures below,
and "routed" marks what ``tools/io_budget.py`` reads from every seed that
routes.

==================================================  ===============  ========
Figure                                              Value            Source
==================================================  ===============  ========
pixel clock period                                  13.47 ns         design
pixel clock duty cycle                              45 to 55 %       assumed
pixel clock jitter, period and half period          0.2 ns           assumed
receiver output delay after its launch edge         0 to 2.5 ns      assumed
difference of the clock and data traces             0.3 ns           assumed
input setup and hold to the clock pin, either edge  0.5 and 3.0 ns   assumed
least pulse width of either clock phase, IDDRX1F    2.0 ns           database
sync, ``DE`` and luma pins in input DDR cells       11 a port        routed
chroma and low luma pins without a load             12 a port        routed
==================================================  ===============  ========

The pulse width is the speed grade 7 figure of the Trellis timing database
(``IOLOGIC`` in mode ``IDDRX1F``), which ``tools/io_budget.py`` reads where
``ecppack`` is installed.

With the matching setting the capture edge lies one phase after the launch
edge and one phase before the next launch, and the shorter phase is
``0.45 * 13.47 = 6.06`` ns for either edge. Setup is then
``6.06 - 2.5 - 0.3 - 0.2 - 0.5 = 2.56`` ns and hold
``6.06 + 0 - 0.3 - 0.2 - 3.0 = 2.56`` ns, the same for both receivers. With the
other setting a receiver changes its outputs 0 to 2.5 ns after the capture
edge, against the 3.0 ns that the cell must hold, a margin of -3.3 ns, so
``EDGE`` must match the receiver.

The falling-edge sample moves to the rising-edge register inside the cell
during the low phase. At 55 % duty the low phase lasts only
``0.45 * 13.47 = 6.06`` ns, and 0.2 ns of half-period jitter leave 5.86 ns
for this transfer, not the 6.73 ns of half a nominal period. The timing
database has no arc for the transfer, only the least pulse width of each
clock phase, so the hand-off needs a low phase of at least 2.0 ns and has
3.86 ns to spare. From the cell on, both samples take a full period to the
fabric register that picks one of them.

The routed figures below are those of the design with the input DDR cells,
the same on each of the 13 seeds that met every check in the first two
routings of the 2.1 netlist (b1bd5ba and 03676f5, ``runs/memory-paths-2.1.md``),
for either receiver with the matching ``EDGE`` setting, and the same as
release 2.0's with input registers. The margins are taken after the routed
skew between the registers of a port, which is 0 ns on each.

====  =============  ===================  ===============  =======  =======
Port  Pin to buffer  Buffer to registers  Pin to register  Setup    Hold
====  =============  ===================  ===============  =======  =======
0     0.25 ns        0.10 ns              0.05 ns          2.56 ns  2.56 ns
1     0.25 ns        0.10 ns              0.05 ns          2.56 ns  2.56 ns
2     0.25 ns        0.10 ns              0.05 ns          2.56 ns  2.56 ns
====  =============  ===================  ===============  =======  =======

nextpnr gives the global network a fixed delay and no skew, so the clock
insertion of the device is covered only by the assumed setup and hold of the
input cell.

The cell testbench ``port_edge_tb`` runs the port with its input cells 3.0 ns
behind the clock pin at 45 % duty, and the receiver's pins start to change at
its launch edge and settle 2.5 ns later. A pin that changed within 3.5 ns
before a register edge reaches the register as unknown. On both cell variants
each receiver is taken word for word on its own setting and inside the
changing window on the other, and the bench fails on a port that picks the
other sample and on a cell whose two samples are swapped.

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
``CLKOUT``, which enters on ``usb_clkout`` (pin E13, a PCLK input) and reaches
the I/O registers through a global buffer. ``D[7:0]``, ``RXF#``, ``TXE#``,
``RD#``, ``WR#`` and ``OE#`` are registered in their I/O cells on that clock,
and the inputs ``D[7:0]``, ``RXF#`` and ``TXE#`` pass the input delay of the
I/O cell first (``INPUT_DELAY_TAPS`` of 127 on ``cell_io_in`` and
``cell_io_bidir``, which place no delay element at the default of 0). The
budget of the host link section (Timing budget) rests on these figures, and
the routed ones are those of the four seeds of ``make seeds`` at 9ddb4d7.

==================================================  ===============  ========
Figure                                              Value            Source
==================================================  ===============  ========
``CLKOUT`` period                                   16.67 ns         bridge
``CLKOUT`` jitter                                   0.2 ns           assumed
``CLKOUT`` to ``RXF#``, ``TXE#`` and read data      1 to 7.15 ns     assumed
setup of ``RD#``, ``OE#``, ``WR#`` and write data   8 ns             assumed
hold of the same                                    0 ns             assumed
board trace, each way                               0.5 ns           assumed
difference of the clock and data traces             0.3 ns           assumed
I/O register to pad, LVCMOS33                       3.5 ns           assumed
FPGA clock pin to output pin                        6.0 ns max       assumed
input register setup and hold to the clock pin      0.5 and 3.0 ns   assumed
input delay tap                                     20 to 30 ps      assumed
every bridge pin registered in its I/O cell         13 pins          routed
input delay at ``D[7:0]``, ``RXF#`` and ``TXE#``    127 taps         routed
clock pin to global buffer                          0.61 to 1.06 ns  routed
global buffer to the I/O registers                  0.10 ns          routed
pin to I/O register                                 0.05 ns          routed
==================================================  ===============  ========

The inputs change 1 to 7.15 ns after the bridge's edge, which is 0.7 to 7.45
ns after the edge at the clock pin with the trace difference. The delay must
therefore be at least ``(3.0 - 0.7) / 0.020 = 115`` taps for hold and at most
``(16.67 - 0.2 - 7.45 - 0.5) / 0.030 = 284`` taps for setup. The cells use 127
taps, the largest setting, because hold is the tight side. That is 2.54 to
3.81 ns of delay, which leaves 4.71 ns of setup and 0.24 ns of hold margin at
the device. The hold margin is small and rests on the assumed hold of the
register and the shortest tap, so both must be confirmed against the device
datasheet. The outputs arrive with 1.47 ns of setup margin at the bridge. The
routed clock pin to output pin is 4.21 to 4.66 ns (0.71 to 1.16 ns routed and 3.5 ns assumed)
against the 6.0 ns budget.

The cell testbench ``bridge_inputs_tb`` runs the input registers 3.0 ns behind
the clock pin and moves the pins 0.7 and 7.45 ns after each edge. Every word
is taken at its own edge, and the same bench on the cells without the delay
takes the early words one edge early.

The device writes one byte every second ``CLKOUT`` cycle (30 MB/s), because
the bridge's datasheet does not state how long ``TXE#`` stays high once it
rises.
