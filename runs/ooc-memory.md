# Out-of-context timing of paff_memory

The memory subsystem was placed and routed on its own with
`tests/unit/mem/ooc.sh`: Yosys `read_slang` and `synth_ecp5 -nowidelut` through
`flow/synth.tcl`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --placer static`, seed 1 up to run 16 and seeds 1 to 3 side by
side from run 18 on. The memory clock is constrained at
167 MHz (a third above 125 MHz) and the core clock at 67 MHz (a third above
50 MHz) by `tests/unit/mem/ooc/clocks.py`. The board cells are used except for
the I/O cells, because nextpnr places no I/O logic and no tristate buffer
without pins. The out-of-context run uses the silicon `cell_io_out` and two
stand-ins in `tests/unit/mem/ooc/` (a registered `cell_io_bidir` without the
tristate and a registered `cell_io_clock_out`). The I/O register paths are
therefore not timed here, and the I/O budget of the memory section covers them.

## Runs

| Run | Change | memory_clk (MHz) | core_clk (MHz) | Limiting path |
|---|---|---|---|---|
| 1 | `flow/ooc.sh memory` as written | none | none | pack fails: I/O logic needs a pin-constrained PIO |
| 2 | silicon I/O cells | none | none | `$_TBUF_` of the bidirectional cell is not supported |
| 3 | stand-in bidirectional cell | none | none | nextpnr was terminated from outside during placement |
| 4 | same, repeated | 44.6 | 170.4 | read FIFO level, read credit, ten-way choice, FIFO pops |
| 5 | requester eligibility registered | 57.3 | 151.8 | ten-way round-robin built from integer modulo arithmetic |
| 6 | round-robin on bits, clocks constrained apart | 73.8 | 165.2 | S choice, take, request FIFO pop into the memory enable |
| 7 | interlock registered, head popped after the take | 74.0 | 146.9 | candidates, round-robin and field multiplexers into `s_address` |
| 8 | group winners registered one cycle ahead of S | 80.6 | 179.9 | controller: B's row hit, command choice, command pipeline |
| 9 | controller conditions registered with look-ahead timers | 87.6 | 172.3 | ten-way round-robin of the lane requesters |
| 10 | lane requesters offered in turn | 97.0 | 163.2 | slot base arithmetic on the answer path of the capture writer |
| 11 | slot base from a table, one cycle after the answer | 103.5 | 146.2 | descriptor memory output (5.05 ns) into the missed-count adder |
| 12 | every memory output registered, four-stage command pipeline | 113.3 | 147.9 | read FIFO write level plus reserved words plus burst length |
| 13 | requester levels summed into registers | 109.6 | 167.6 | priority chain forming the lane winner's fields from the scan position |
| 14 | lane winner's fields by a parallel case | 105.9 | 149.8 | controller: command choice, last-column compare, promotion of B, enables of A |
| 15 | last column kept in a register, B promoted one cycle after A ends | 98.3 | 147.9 | D stage: free count against the resume level, grant, 32-bit missed total |
| 16 | grant and missed total plus one formed in R | 107.3 | 176.4 | R stage: channel select, free count against the resume level, into the grant |
| 17 | committed state (reclaim reads the descriptor, early precharge, inverted SDRAM clock) | none | none | elaboration fails: the clock stand-in has no `INVERT` |
| 18 | stand-in takes `INVERT` | 106.2 / 103.8 / 102.8 | 155.5 / 163.7 / 152.0 | descriptor memory output into the saturating add of `lost` |
| 19 | flags for the slot states at the pointers, grant and missed total per channel ahead of R, takes registered | 114.8 / 112.4 | 163.8 / 171.8 | controller: burst state, command choice, timers (ten levels) |
| 20 | descriptor registered at the end of R, one flag per command of the bursts | 116.7 / 120.4 | 159.5 / 165.0 | writer: domain enable into the word decision and the burst address |
| 21 | writer enable and stop registered, refresh tick and request registered, winners one-hot | 112.8 / 121.6 / 121.9 | 168.2 / 171.5 / 189.5 | controller write mask into the fetch decode and the FIFO pop |
| 22 | winners without busy or held channels, write pops shifted out, commands as flags | none | none | `read_slang`: `w_reclaim` used before its declaration |
| 23 | same, declaration moved | 124.8 / 125.9 / 119.5 | 159.6 / 155.6 / 146.4 | writer decision into the burst address, choice into the S field enables |
| 24 | S copies every winner's fields, completions registered, core reset copied, row compares a cycle ahead | 133.6 / 135.6 / 129.4 | 179.4 / 182.0 / 169.9 | choice, burst group, take registers of the lane requesters |
| 25 | takes from the S registers, writer decision registered, activate and precharge flags per bank | 133.7 / 129.7 / 137.7 | 179.4 / 183.8 / 179.5 | choice into the queue count, table write-back into the capture winner |
| 26 | queue counted from S, capture operation decoded at S, chosen channel one-hot | 136.8 / 128.5 / 131.3 | 177.6 / 172.9 / 167.3 | D stage: operation and grant into the new counters |
| 27 | missed and lost plus one per channel ahead of R | 127.2 / 137.8 / 136.8 | 170.2 / 172.0 / 180.8 | bus counters: window length compare into the count crossing |
| 28 | last cycle of the bus window registered a cycle ahead | 145.4 / 131.1 | 169.9 / 186.4 | writer state into the set input of the slot base, D stage read flag into the new table fields |
| 29 | new counts and pointers per channel ahead of R, slot base looked up from the answer | 132.8 / 127.1 | 157.7 / 170.5 | answer slot through the slot base table, message kind through the capture check into the choice |
| 30 | slot base looked up a cycle after the answer, message kinds copied into the arbiter | 137.2 / 134.8 / 146.1 | 186.1 / 175.0 / 161.8 | bus counters: window end compare (carry chain), table write-back into the ring winner |
| 31 | cycles left in the bus window counted down | 148.4 / 124.8 / 151.3 | 185.9 / 186.4 / 173.8 | controller command flags into the command pipeline (seed 1), table write-back through `hold` into the ring winner (seed 2), slot base table (seed 3) |

In runs 4 and 5 both clocks were constrained at 167 MHz, and the memory clock
net carried the name of the forwarded `sdram_clk`. From run 18 on the figures
are given per seed. Run 19 delivered wrong offers in the unit testbench (the
descriptor was registered at the end of S, before it was read), so only its
timing counts. No hold violation was reported in any run.

## Causes and fixes

The first placements failed on the I/O cells, so the out-of-context flow got
its own script with register stand-ins. `flow/ooc.sh` still fails for this
unit, which is reported to its owner.

Every early limit was one long combinational chain from the state of one
requester through the arbiter's choice into the state of another: FIFO levels
to the credit test, the choice of S, the take, and the pop of a request FIFO.
The fixes cut this chain into registered steps. Eligibility is registered in
each requester, the round-robin winner of each group is registered one cycle
ahead of S and checked again there, and a request FIFO is popped in the cycle
after the take. The pre-selection sees the tables one cycle late, so the
channel interlock lasts one cycle longer than the ring protocol section
states. This adds a stall and no bypass.

The SDRAM controller's command choice compared rows and timers of the bank in
use and the next bank in one cycle. Its conditions are now registered with the
timers taken one cycle ahead, and every change of the banks or the bursts is
followed by one cycle without a command, and B moves up one cycle after A's
last column command. The controller testbench measures 90.6 % efficiency on
the random burst mix afterwards, against 91.4 % before.

Block RAM outputs take about 5 ns from the clock at this speed grade, so any
logic behind them fails at 167 MHz. The descriptor memory, the staging buffers
and the write data FIFOs are registered before any logic, and the command
pipeline grew from three to four stages to keep commands and write data
aligned at the I/O cells.

From run 18 on, the limiting paths were the table reads of the R stage, the
command choice of the controller, the capture writer's word decision and the
arbiter's choice, six to ten LUTs deep, with 0.5 to 2 ns of routing per net.
Each fix takes a decision from registers formed one cycle earlier. None adds a
bypass, and the stalls they add are stated in the memory section.

In the arbiter the slot states at the two pointers are kept as flags, because
ring order fixes them from the flags and the free and committed counts. The
full slot table is kept in simulation only, and the flags are checked against
it in every cycle. The take grant and the missed total, missed count and lost
count plus one are formed for every channel one cycle before R, which the
longer interlock allows. Winners are chosen only among channels that will not
be busy or held, registered one-hot, and S checks them only against the
operation chosen one cycle before and the queue. S copies the fields of all
winners and R selects, the takes are formed from the S registers, completions
and the core reset are registered before use, and the queue counts an entry
from S.

Run 18 showed a latent fault. The descriptor memory was read while an
operation was in S and its output used in D, so an offer or reclaim of another
channel chosen right behind it would have replaced the descriptor. It is now
registered at the end of R. A probe in the unit testbench counted no such pair
of operations, so the fault had not shown there.

In the controller every condition, together with the burst's valid flag, the
precedence of A over B and a due refresh, is registered as one flag per
command and one per bank, so a command comes from one flag and the settle
state. The row compares are registered one cycle before the conditions, and
every activate, promotion and new burst is followed by two cycles without a
command. The controller testbench measures 90.7 % efficiency (90.6 % before)
and the memory testbench 92.2 % (unchanged). A `T_RCD` one short can no
longer violate tRCD, so that planted fault was replaced by a model with a
tRCD of 4 cycles, which fails at the first column command 3 cycles after an
activate.

The capture writer registers its enable and stop, and registers its decision,
which acts in the next cycle, in which no decision is taken. A word now takes
four cycles (31.3 M words per second against 18.6 M), and the fullest capture
FIFO in the unit testbench held 52 words, against 53 before. The free space of
the staging buffer is registered with one word to spare, and the slot base of a
granted slot is looked up from the registered answer and loaded one cycle
later, in which no word is taken. The arbiter keeps a copy of each writer's
message kind, which is current for every winner that can be chosen because a
message does not change before its take. The controller's write mask is
shifted out, so a fetch comes from a register, and the bus counters count the
cycles left in a window down, so that its last cycle is known one cycle ahead
from a compare with a constant.

Lines from the report of run 31, seed 1:

```
core_clk                                              67.00       185.94      9.55
memory_clk                                           167.00       148.37     -0.75  FAIL
clk-to-q 0.46 0.46 Source controller.running_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_A_Z_LUT4_D_Z_TRELLIS_FF_CE_1_Q_TREL
routing 0.71 5.37 Net controller.command_code[1] (71,67) -> (72,67)
setup 0.00 6.74 Source controller.command_pipe_address_TRELLIS_FF_Q_14.DI
1.71 ns logic, 5.03 ns routing
```

The committed state uses 7,005 LUT cells and 7,522 flip-flops, against 6,962 and
7,028 in run 18, and the same 14 block RAMs.

Lines from the report of run 18, the limit of every block RAM read in the
memory clock:

```
clk-to-q 5.05 5.05 Source arbiter.descriptors.memory.0.0.DOB7
routing 1.10 6.15 Net arbiter.descriptors.memory.0.0_DOB7[1] (40,46) -> (39,47)
logic 0.21 6.36 Source arbiter.descriptors.read_register_LUT4_Z_16.F
```

## Not met and not checked

The target of 167 MHz is not met. The best figure is 151.3 MHz (run 31, seed
3, the committed state). The same netlist reaches 148.4 MHz on seed 1 and
124.8 MHz on seed 2, so the placement moves the figure by more than the gain
of the last five runs. Every seed met the 125 MHz of the board in runs 24 to
30, and seed 2 of run 31 misses it by 0.2 MHz. The core clock meets 67 MHz in
every run.

Two things bound the figure. The remaining paths have five to seven LUTs, and
routing takes 4.5 to 6 ns of their 7 ns. And a block RAM of the board library
(`cell_ram_dp`) is read without its output register, 5.05 ns from the clock,
and Yosys places a LUT behind it that returns the old word when one address is
written and read in one cycle. A register right behind it is reached after
about 6.4 ns, which bounds every memory read in the memory clock (descriptor
memory, staging buffers) to about 155 MHz whatever the logic. Reaching 167 MHz
needs the output register of the block RAM in the library cell, with one more
cycle of read latency in its users.

The I/O register paths, the crossing delays between the clocks and hold times
at the pads are not covered by an out-of-context run. Runs 19, 20, 28 and 29
were placed on two seeds only, and the whole design was not placed and routed
with these changes.
