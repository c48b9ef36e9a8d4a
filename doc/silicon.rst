Silicon hand-off of the lanes
=============================

The three channel lanes are written once for the ASIC and for this board.
Every memory, clock gate, clock divider, synchronizer, PLL and I/O register
is a library cell with a silicon and a board variant of the same name and
ports, and the file list picks the variant. A lane (``paff_lane``) is a
single-clock block on the core clock. Inside it three units run on gated
core clocks and the cost unit on the core clock divided by 4, and it has no
clock crossing of its own. The crossings, the PLL and the resets are in the
memory subsystem, the host link, the ports and the clock and reset unit
around it, which the silicon file list also carries. This document gives
what a silicon flow needs beyond the RTL: the sources, the contract of each
library cell, the clock intent as constraints, the crossings with their
bounds, the reset plan and the IR-drop budget.

Source list
-----------

``rtl/silicon.f`` builds the whole design with the silicon cells. It names
two lists, and the lane block is the lane list with the cells it
instantiates.

=========================  ====================================================================
List                       Contents
=========================  ====================================================================
``rtl/cells/silicon.f``    the common cells ``cell_reset_sync``, ``cell_sync_bit``,
                           ``cell_sync_pulse``, ``cell_handshake``, ``cell_fifo_async``
                           (``rtl/cells/common``) and the silicon cells ``cell_ram_sp``,
                           ``cell_ram_dp``, ``cell_clock_gate``, ``cell_clock_divider``,
                           ``cell_pll``, ``cell_io_in``, ``cell_io_in_ddr``, ``cell_io_out``,
                           ``cell_io_bidir``, ``cell_io_clock_out``, ``cell_reset_gate``,
                           ``cell_reset_buffer``, ``cell_sad_column``
                           (``rtl/cells/silicon``)
``rtl/design.f``           ``rtl/mem/mem.f`` (memory subsystem), ``rtl/lane/lane.f``,
                           ``rtl/host/host.f`` (host link and trace), the video port, the
                           clock monitor, the clock and reset unit and ``paff_top``
``rtl/lane/lane.f``        ``paff_lane`` and its units: lane controller, picture reader,
                           filter and staging buffer, decimated writer, reference loader,
                           window, matcher tree, search cost, search unit, intra estimator,
                           cost unit, result buffer, and the channel registers that sit
                           beside each lane
=========================  ====================================================================

The lane block instantiates ``cell_ram_dp``, ``cell_ram_sp``,
``cell_clock_gate``, ``cell_clock_divider``, ``cell_sad_column`` and
``cell_reset_sync``. ``cell_clock_gate`` and ``cell_pll`` of the silicon list
are black boxes for synthesis (their models are read only outside
``SYNTHESIS``), and the RAMs are behavioural arrays, so a silicon flow must
bind each to its library cell or macro as the contracts below require. The
search ranges are parameters of ``paff_lane`` (``RANGE_X``, ``RANGE_FRAME_Y``
and ``RANGE_FIELD_Y``), which ``paff_top`` sets from ``SEARCH_RELEASE``: 8, 12
and 6 for R2, the default of release 2, and 8, 8 and 4 for R1. The lane
block of release 2 is handed off with the R2 values, which the lane and
search unit testbenches run by default (``RANGE=R1`` runs them at R1). The
parameters of ``paff_lane``, ``paff_search``, ``paff_search_cost`` and
``paff_reference_loader`` default to R2, so the lane block elaborated on its
own with no parameter set is the R2 block, and ``make lane-range`` checks that
it searches the same range as each lane of ``paff_top``. An R1 block needs
``RANGE_FRAME_Y`` of 8 and ``RANGE_FIELD_Y`` of 4. The range changes no port, memory, clock or
crossing of the block, only the step sequencer and the length of a region's
search, the loader's row offsets, the row clamps and the offsets in the cost
loop.

Library cells
-------------

Both variants pass the cell testbenches of the test command
(``tests/cells/run.sh``), and the lane and search unit testbenches run on
both (specification, Lane implementation, Clock tests). The silicon cell must
keep the behaviour and latency given here.

.. list-table::
   :header-rows: 1
   :widths: 15 37 14 34

   * - Cell
     - Behaviour
     - Latency
     - The silicon cell must provide
   * - ``cell_ram_sp``
     - one port, a write when ``enable`` and ``write``, a read when
       ``enable`` without ``write``. ``read_data`` holds until the next read. With
       ``OUTPUT_REGISTER`` a register loaded in every cycle follows the
       memory. No reset, contents undefined at power-up
     - 1 cycle, 2 with the output register
     - a single-port RAM macro or flop array of that latency whose output
       holds between reads
   * - ``cell_ram_dp``
     - one write port and one read port, each with its own clock (the same
       clock in every lane memory, different clocks in the crossing FIFOs).
       A read of the address written on the same edge is undefined
     - 1 cycle, 2 with the output register
     - a two-port RAM macro (one write, one read) of that latency, with
       independent clocks where the FIFOs need them
   * - ``cell_clock_gate``
     - ``gated_clk`` follows ``clk`` while ``enable`` or ``test_enable``
       was high at the end of the preceding low phase (latch and AND).
       ``clk_enable`` is 1
     - none
     - an integrated clock gate with a test enable, kept as a clock-gating
       cell so that the timer checks its enable. Every instance ties
       ``test_enable`` to 0, and the test flow connects it
   * - ``cell_clock_divider``
     - ``phase`` is a core register that is high for one core cycle in
       ``RATIO``, and ``divided_clk`` is the core clock gated by
       ``phase``, so every divided edge is a core edge. The gate is also
       open while ``rst_n`` is low
     - none
     - the counter and gate as written, with ``divided_clk`` declared as a
       generated clock at the gate output (Clock constraints)
   * - ``cell_sad_column``
     - the sum of eight absolute differences of two 8-pixel columns added
       to ``sum_in``. No reset and no enable
     - ``sum_out`` after edge ``e + 4`` is ``sum_in`` at edge ``e + 4``
       plus the differences of the pixels at edge ``e``
     - plain logic, synthesized from the silicon variant (the board
       variant is a placed carry-chain cell)
   * - ``cell_sync_bit``
     - 2 or more flops in series on the destination clock, reset to
       ``RESET_VALUE``. The first is ``sync_stage0``
     - ``STAGES`` cycles
     - the stages kept whole, next to each other and free of logic, never
       retimed or merged, from synchronizer flops of the library where it
       has them
   * - ``cell_sync_pulse``
     - toggle synchronizer, source pulses at least two destination cycles
       apart
     - 2 to 3 destination cycles
     - as ``cell_sync_bit``
   * - ``cell_handshake``
     - 4-phase handshake. The word is held in the source register and
       captured in ``sync_capture``
     - about 4 destination and 4 source cycles a word
     - as ``cell_sync_bit`` for the request and acknowledge, the word
       bounded as a crossing
   * - ``cell_fifo_async``
     - Gray pointers through ``cell_sync_bit``, storage in
       ``cell_ram_dp``. With ``OUTPUT_REGISTER`` the memory is read ahead
       into four staging registers and the oldest word is shown (first
       word fall through)
     - levels lag by four cycles of the reading side
     - the pointer synchronizers kept whole and the storage as
       ``cell_ram_dp``
   * - ``cell_reset_sync``
     - asynchronous assertion, release after two edges of its clock. The
       stages hold the reset high and the output is their inverse
     - 2 edges
     - the two stages kept whole, the reset net driven from the inverter
       after them
   * - ``cell_reset_gate``
     - ``rst_n`` is high while ``hold`` is low and both ``enable`` bits
       are high. On the board one LUT of its own drives the synchronizer
     - none
     - one library gate, kept through synthesis, so that no logic is
       shared into the asynchronous reset
   * - ``cell_reset_buffer``
     - ``rst_n`` follows ``source_rst_n``. On the board a global clock
       buffer (``DCCA``) carries the core reset to its loads
     - none
     - a wire; the back end builds the reset's buffer tree
   * - ``cell_pll``
     - ``memory_clk`` (125 MHz) and ``core_clk`` (50 MHz) from the 25 MHz
       reference, ``locked`` falling when the reference stops
     - lock after 100 reference cycles in the model
     - the chip's PLL or clock source, with a lock level
   * - ``cell_io_in``, ``cell_io_out``, ``cell_io_bidir``,
       ``cell_io_clock_out``
     - a register at each pad, a forwarded clock through an output DDR
       stage (``INVERT`` for the SDRAM clock); ``INPUT_DELAY_TAPS`` of
       ``cell_io_in`` and ``cell_io_bidir`` is the board's input delay
       element and is ignored by the silicon variant
     - 1 cycle
     - board only. The lane block has no pad, and the chip's own pads
       replace these cells
   * - ``cell_io_in_ddr``
     - the pin sampled at the rising and at the falling clock edge, both
       samples handed to the next rising edge (``q_rise``, ``q_fall``)
     - 1 cycle (``q_rise``), half a cycle (``q_fall``)
     - board only. The lane block has no pad, and the chip's own pads
       replace these cells

Every memory of the lane block runs on the core clock.

=====================  ==================================  ======  ==========  ============================
Unit                   Instance                            Cell    Words       Bits
=====================  ==================================  ======  ==========  ============================
window                 ``search.window.banks[0..19].ram``  dp      2,048       8, twenty banks
result buffer          ``results.record_memory``           dp      4,096       32
intra estimator        ``intra.line_memory``               sp      512         32
filter carry           ``filter.carry_memory``             dp      32          16
filter history         ``filter.history_memory``           dp      2,048       16
filter even row        ``filter.even_memory``              dp      128         8
staging buffer         ``staging.stage_memory``            dp      512         32
=====================  ==================================  ======  ==========  ============================

Clocks and gating
-----------------

=============  ====================================  =========  ===========================================
Clock          Source                                Period     Intent
=============  ====================================  =========  ===========================================
core           PLL, ``core_clk``                     20.0 ns    every lane port and register
matcher        ``search.matcher_gate``               20.0 ns    core clock gated while the search waits
intra          ``intra.intra_gate``                  20.0 ns    core clock gated while the estimator waits
filter         ``filter.filter_gate``                20.0 ns    core clock gated while the filter waits
cost           ``cost_divider``, ``RATIO`` 4         80.0 ns    core clock gated by ``phase``, 12.5 MHz
=============  ====================================  =========  ===========================================

Every gate enable is a core register set a cycle ahead of the work and
cleared only when every stage behind the gate is empty, and every enable
resets to 1 (specification, Lane implementation, Clock gates and the divided
clock). The gated clocks are the core clock through a clock-gating cell, so
they need no clock of their own.

A lane takes the next picture as soon as the last one is done and its ring
holds one, and at 1920 x 1080 no lane keeps up with a port at 30 pictures a
second. With its port capturing, an R2 lane therefore searches back to back,
and its matcher clock runs for about 2,545,920 of the 2,548,087 or more
cycles of each picture (1,762,560 of 1,764,727 or more in R1). The matcher gate saves
power only while the ring is empty, the port is idle or the search waits for
its inputs.

The cost unit samples its inputs at the core edge that ends a phase cycle.
At its boundary the core side uses the phase as the specification gives it
(Divided unit boundary): ``start`` and ``cancel`` are held in a core register
until the end of the next phase cycle, and ``search_ready``,
``intra_ready``, ``write_valid``, ``close_valid``, ``done`` and
``record_done`` are ANDed with ``phase``. Every path across the boundary is
therefore timed as a single-cycle path of the core clock. No multicycle path
is declared, because none has a proof, so the timer is pessimistic on the
paths that the phase lets settle for four cycles.

While the core reset is asserted the divider's gate is open, so the cost
clock runs at the core rate. That mode is not timed. The cost unit's control
registers are held in reset meanwhile, and the four-state run finds its phase
known after the reset on the silicon cells.

Clock constraints
-----------------

For the lane block alone, with ``clk`` its core clock port:

.. code-block:: tcl

   # core clock
   create_clock -name core -period 20.000 [get_ports clk]

   # cost unit, one core pulse in four
   create_generated_clock -name cost -source [get_ports clk] -edges {1 2 9} \
       [get_pins cost_divider/gate/gated_clk]

Every lane port is a core signal. Which ports leave or enter the lane
straight from a register was not surveyed, so the input and output delays of
the lane block are a budget that the integration sets with the blocks around
it.

For the whole design on silicon cells the PLL outputs and the board clocks
are added. Memory and core come from one PLL but are crossed as
asynchronous, so every pair of domains is bounded as a crossing and never
timed as synchronous.

.. code-block:: tcl

   # board clocks
   create_clock -name reference -period 40.000 [get_ports clk_25m]
   create_clock -name pixel0 -period 13.468 [get_ports video0_pclk]
   create_clock -name pixel1 -period 13.468 [get_ports video1_pclk]
   create_clock -name pixel2 -period 13.468 [get_ports video2_pclk]
   create_clock -name fifo -period 16.667 [get_ports usb_clkout]

   # pll outputs
   create_generated_clock -name memory -source [get_ports clk_25m] -multiply_by 5 \
       [get_pins clock_reset/pll/memory_clk]
   create_generated_clock -name core -source [get_ports clk_25m] -multiply_by 2 \
       [get_pins clock_reset/pll/core_clk]

   # cost units, one core pulse in four, in step in all three lanes
   create_generated_clock -name cost -source [get_pins clock_reset/pll/core_clk] -edges {1 2 9} \
       [get_pins -hierarchical */cost_divider/gate/gated_clk]

   # crossings, bounded by the smaller period of the two domains
   set bounded {
       memory core 8.0   memory pixel0 8.0   memory pixel1 8.0   memory pixel2 8.0
       memory fifo 8.0   pixel0 core 13.47   pixel1 core 13.47   pixel2 core 13.47
       fifo core 16.67   reference core 20.0   reference fifo 16.67
       reference memory 8.0
   }
   foreach {one other bound} $bounded {
       foreach {from to} [list $one $other $other $one] {
           set_max_delay $bound -from [get_clocks $from] -to [get_clocks $to] -ignore_clock_latency
           set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
       }
   }

   # asynchronous reset assertion and the lock level
   set reset_syncs [get_cells -hierarchical -filter {ref_name == cell_reset_sync}]
   set_false_path -through [get_pins -of_objects $reset_syncs -filter {name == async_rst_n}]
   set_false_path -from [get_ports reset_n]
   set_false_path -through [get_pins clock_reset/pll/locked]

   # synchronizers stay whole
   set_dont_touch [get_cells -hierarchical -filter {ref_name =~ cell_sync_* || ref_name == cell_reset_sync}]

The names follow the RTL hierarchy and must be mapped to the netlist names of
the silicon flow. The three dividers leave reset on the same core edge and
count alike, so one generated clock serves the three cost units. It is
defined on the core clock, so its paths stay single-cycle core paths.

The bounds are data path delays from the launching register to the capturing
register (``sync_stage0``, ``sync_capture`` or the register after a FIFO's
storage). Because the
shortest delay is never below zero, a longest delay below the bound also
keeps the spread across a Gray pointer or handshake word below it. The
pairs that exist in the design are those of the crossing table, and every
other pair of clocks has no path.

Crossings
---------

``tools/crossings.py`` lists 1,539 crossing bits in the routed netlist of
seed 1 at e7855d8 (ninth routing in ``runs/memory-paths-2.1.md``), every one
through a library cell, and none outside. The table groups
them by cell, with the bits in each direction. Instances marked ``[n]``
appear once per channel or lane, and their bits are those of one instance.
A FIFO whose storage is a block RAM counts only its pointer bits, because the
words cross inside the RAM, which the two-port macro must allow with its two
clocks unrelated.

.. list-table::
   :header-rows: 1
   :widths: 30 17 18 13 10 12

   * - Cell instance
     - Cell
     - Domains
     - Bits, each way
     - Bound (ns)
     - Longest routed (ns)
   * - ``channels[n].port.capture_fifo``
     - FIFO, 36 x 1,024
     - pixel n and memory
     - 11 and 11
     - 8.0
     - 2.00
   * - ``channels[n].port.abort_request_sync``, ``abort_acknowledge_sync``
     - two bit synchronizers
     - memory to pixel n and back
     - 1 and 1
     - 8.0
     - 2.16
   * - ``channels[n].port.settings_crossing``
     - handshake, 23 bits
     - core to pixel n
     - 24 and 1
     - 13.47
     - 2.04
   * - ``channels[n].port.count_crossing``
     - handshake, 32 bits
     - pixel n to core
     - 33 and 1
     - 13.47
     - 2.30
   * - ``channels[n].port.locked_sync``, ``capturing_sync``
     - bit synchronizers
     - pixel n to core
     - 2
     - 13.47
     - 1.89
   * - ``channels[n].port.source_loss_crossing``, ``lock_crossing``
     - pulse synchronizers
     - pixel n to core
     - 2
     - 13.47
     - 1.72
   * - ``channels[n].clock_stopped_sync``
     - bit synchronizer
     - memory to core
     - 1
     - 8.0
     - 3.04
   * - ``memory.capture[n].flush_sync``
     - bit synchronizer of the port's reset
     - pixel n to memory
     - 1
     - 8.0
     - 3.37
   * - ``clock_reset.monitor[n].clock_monitor``, ``n`` 0 to 3
     - bit synchronizer of the clock toggle
     - pixel n or fifo to memory
     - 1 each
     - 8.0
     - 1.08
   * - ``memory.lane[n].full``, ``reference``, ``decimated`` request FIFOs
     - FIFO, 32 x 4, one each
     - core and memory
     - 28 and 3 each
     - 8.0
     - 2.86
   * - ``memory.lane[n].full.read_side.data_fifo``, ``reference.read_side.data_fifo``
     - FIFO, 32 x 128
     - memory and core
     - 8 and 8 each
     - 8.0
     - 1.66
   * - ``memory.lane[n].decimated.write_side.data_fifo``
     - FIFO, 32 x 128, output register
     - core and memory
     - 8 and 8
     - 8.0
     - 1.63
   * - ``memory.lane[n].decimated.write_side.done_fifo``
     - FIFO, 1 x 16
     - memory and core
     - 5 and 5
     - 8.0
     - 1.82
   * - ``memory.lane[n].offer_crossing``
     - handshake, 75 bits
     - memory to core
     - 76 and 1
     - 8.0
     - 2.33
   * - ``memory.lane[n].release_crossing``
     - handshake, 5 bits
     - core to memory
     - 6 and 1
     - 8.0
     - 1.83
   * - ``memory.status_crossing``
     - handshake, 129 bits
     - memory to core
     - 130 and 1
     - 8.0
     - 1.86
   * - ``memory.counts_crossing``
     - handshake, 64 bits
     - memory to core
     - 65 and 1
     - 8.0
     - 2.22
   * - ``memory.window_crossing``
     - handshake, 32 bits
     - core to memory
     - 33 and 1
     - 8.0
     - 2.00
   * - ``memory.resume_crossing``
     - handshake, 15 bits
     - core to memory
     - 16 and 1
     - 8.0
     - 1.87
   * - ``memory.debug_command_crossing``
     - handshake, 58 bits
     - core to memory
     - 59 and 1 (one captured in the arbiter's ``debug_write``)
     - 8.0
     - 1.88
   * - ``memory.debug_answer_crossing``
     - handshake, 32 bits
     - memory to core
     - 33 and 1
     - 8.0
     - 1.68
   * - ``memory.core_reset_sync``, ``memory.memory_ready_sync``
     - bit synchronizers
     - core to memory, memory to core
     - 1 and 1
     - 8.0
     - 1.93
   * - ``host.request_crossing``
     - handshake, 49 bits
     - fifo to core
     - 50 and 1
     - 16.67
     - 1.57
   * - ``host.reply_crossing``
     - handshake, 35 bits
     - core to fifo
     - 36 and 1
     - 16.67
     - 1.70
   * - ``host.counts_crossing``
     - handshake, 32 bits
     - fifo to core
     - 33 and 1
     - 16.67
     - 1.99
   * - ``host.stream_crossing``
     - FIFO, 9 x 512
     - core and fifo
     - 10 and 10
     - 16.67
     - 1.40
   * - ``host.core_reset_sync``, ``host.fifo_reset_sync``
     - bit synchronizers
     - core to fifo, fifo to core
     - 1 and 1
     - 16.67
     - 2.92
   * - ``host.clock_status_sync``
     - five bit synchronizers
     - reference (lock) and memory to core
     - 1 and 4
     - 20.0 and 8.0
     - 1.62 and 1.31
   * - ``host.reset_active_sync``
     - six bit synchronizers
     - reference to core
     - 6
     - 20.0
     - 1.36
   * - ``clock_reset.command_crossing``
     - handshake, 30 bits
     - fifo to reference
     - 31 and 1
     - 16.67
     - 2.11
   * - ``clock_reset.done_crossing``
     - handshake, 24 bits
     - reference to fifo
     - 25 and 1
     - 16.67
     - 1.36
   * - ``clock_reset.memory_ready_sync``
     - bit synchronizer
     - core to reference
     - 1
     - 20.0
     - 3.38
   * - ``memory.drain_sync``
     - bit synchronizer
     - reference to memory
     - 1
     - 8.0
     - 5.98
   * - ``clock_reset.drained_sync``
     - bit synchronizer
     - memory to reference
     - 1
     - 8.0
     - 1.36

The last two rows belong to the memory reset entry (specification, Memory
reset entry), which carries the drain request into the memory domain and the
drained flag back.

The routed check groups the bits into 119 words. On seed 1 at e7855d8 its
worst margin is 2.77 ns, on ``memory.drain_sync`` (5.23 ns against 8.0 ns),
with no logic between a source register and its synchronizer. The last
column was read with the check's word listing (``tools/crossings.py
--list``) from seed 1 of run I at 9ddb4d7 (``runs/pnr-12.md``), whose worst
margin was 2.02 ns, except for ``memory.capture[n].flush_sync``, which that
design did not have and whose figure is from seed 1 at e7855d8. It gives the
longest routed delay of the worst word in each row, and every spread across a
word is smaller. The lane block's own boundary
carries no crossing: ``memory_in_reset`` is synchronized into the core
domain before it reaches the lane, and every other lane port is a core
signal.

Reset plan
----------

Each domain has one reset, asserted asynchronously and released by a
``cell_reset_sync`` on its own clock (pin, clock and reset plan, Resets). A
reset reaches the flops of a block from the output of a reset synchronizer,
directly or through a registered reset, and never through logic shared across
the die. The memory subsystem, the core side of each video port and the host
link give their blocks local ``cell_reset_sync`` cells on the domain reset
(specification, Reset distribution). The flops of every
``cell_reset_sync`` carry a keep attribute, and a silicon flow must not merge
two of them either, because a merged synchronizer drives blocks across the
die again.

The lane block takes the core reset from the synchronizer of the core
domain. Inside it the search unit has a reset synchronizer of its own, whose
asynchronous input is the core reset combined with ``memory_in_reset``, so a
memory reset cancels a search without a cancel input. The cost unit is reset by the core reset, and its divider
keeps the gate open while the reset is asserted, as every gate enable resets
to 1, so every gated register sees clock edges during a reset.

Registers of the data paths have no reset and start unknown. The four-state
run shows every control output known after the resets on the silicon cells as
on the board cells (``runs/fourstate.md``).

Outside the lanes the memory reset is entered only after the SDRAM controller
has closed its banks (specification, Memory reset entry). The reset
controller raises a request that crosses into the memory domain through a
``cell_sync_bit``, the drained flag comes back through another, and an entry
register in the reference domain drives the memory reset synchronizer. The
entry register is reset through a ``cell_reset_sync`` on the PLL lock, so it
has a defined value without configuration. The reset controller and the
clock monitors' toggle registers are reset by the board reset pin alone, so
the chip's power-on reset must assert ``reset_n``. The SDRAM controller's flag
for its first initialization is cleared only by configuration on the board,
so on silicon it needs a power-on reset of its own (specification, SDRAM
after a reset).

The release of each reset is timed as a recovery and removal check on its own
clock, from the inverter after the last stage of the local synchronizer, and
each local reset net is buffered as a tree within its block. The assertion of
each reset and its combination with the PLL lock are false paths (Clock
constraints).

IR drop
-------

A cell of the lane block sees the drop of the chip's top-level grid from the
bumps to the block's supply pins plus the drop of the block's own grid from
those pins to the cell. The two are analysed at different levels, so the
chip's limit is shared out before either is signed off. The limit is an input
from the integration, ``Vdrop_chip`` for the static analysis and
``Vdrop_chip_dyn`` for the dynamic one, each at the corner the integration
names.

The rule is that the two shares add up to no more than the limit, and each
level is signed off against its own share alone. The block is analysed with
an ideal supply at its pins. The top level is analysed with the block as a
current model at those pins. A level that comes in under its share does not
pass the rest to the other level unless both are analysed again together.

=========================================  ======================  ======================
Level                                      Static drop             Dynamic drop
=========================================  ======================  ======================
top-level grid, bumps to lane block pins   0.6 ``Vdrop_chip``      0.6 ``Vdrop_chip_dyn``
lane block grid, pins to every cell        0.4 ``Vdrop_chip``      0.4 ``Vdrop_chip_dyn``
total                                      ``Vdrop_chip``          ``Vdrop_chip_dyn``
=========================================  ======================  ======================

The top-level grid takes the larger share because it carries the current of
every block over the longer distance. The shares may be moved by the
integration as long as their sum stays within the limit.

The dynamic analysis of the block must include the step at which a matcher
gate opens. Its enable is set a cycle ahead of the first column of a region
and opens the clock of the four difference trees of both matchers, the
largest switching logic of the lane, from one core cycle to the next. The three lanes run independently, so their
matcher gates can open in the same cycle, and the vectors or the vectorless
activity of the analysis must cover that case and not only an average
activity. With all three ports capturing, every lane searches back to back
(Clocks and gating), so the average activity of the matchers is close to
their activity while they search, in R2 as in R1.
