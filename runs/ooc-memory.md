# Out-of-context timing of paff_memory

The memory subsystem was placed and routed on its own with
`tests/unit/mem/ooc.sh`: Yosys `read_slang` and `synth_ecp5 -nowidelut` through
`flow/synth.tcl`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --placer static`, seed 1 up to run 16 and seeds 1 to 3 side by
side from run 18 on (`make ooc UNIT=memory SEED=n` with one build folder per
seed). The memory clock is constrained at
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
| 32 | run 31 repeated at ba4a114 | 148.4 / 124.8 / 151.3 | 185.9 / 186.4 / 173.8 | as run 31; seed 2 is D's reclaim through the interlock into the capture winner, seven LUTs |
| 33 | every term of the choice registered a cycle ahead, descriptor memory and staging buffers through the DP16KD output register in the 36-bit mode | 123.3 / 106.3 / 117.6 | 175.4 / 169.5 / 176.8 | descriptor memory: the low half of a 36-bit word leaves through port A without a register (4.85 ns) into the saturating add of `lost` |
| 34 | registered memories in the 18-bit mode, read on port B only | 150.5 / 146.3 / 153.7 | 173.7 / 187.9 / 161.7 | slot base table of a capture writer, six LUTs |
| 35 | D decides from selects decoded in R, slot base table as an or of the decoded slots | 154.0 | 177.1 | decimated write data FIFO into the arbiter, block RAM read and routing only (seed 1 only) |
| 36 | S finds its winners from their one-hot channels, slot base table split by the top slot bit | 154.9 / 159.7 / 151.7 | 167.0 / 172.5 / 181.7 | controller command choice (seeds 1 and 2), S choice into `s_channel` (seed 3), six LUTs each |
| 37 | winners keep apart the channels that S may take, S checks only the queue, a waiting capture write keeps its queue entry | 161.8 / 156.0 / 159.6 | 189.0 / 171.3 / 171.9 | decimated write data FIFO (seeds 1 and 3), bus window end compare on a 33-bit carry chain (seed 2) |
| 38 | bus window end from an equal compare | 158.5 / 156.7 / 158.6 | 182.5 / 154.9 / 172.3 | decimated write data FIFO on every seed |
| 39 | run 38 with the decimated write data FIFOs read through the output register (a change to `cell_fifo_async`, not in the repository) | 159.3 / 160.8 / 152.0 | 163.3 / 176.3 / 138.8 | controller command choice into the command pipeline or the row compare, six LUTs, every seed |
| 40 | committed state at 2e61647, seeds 1 to 4 | 160.3 / 156.4 / 159.1 / 158.1 | 183.9 / 167.6 / 174.3 / 168.8 | decimated write data FIFO (seeds 1 to 3), controller command flags into the read issue, six LUTs (seed 4) |
| 41 | committed state at f968592, seeds 1 to 4 | 158.4 / 154.7 / 158.4 / 157.0 | 164.4 / 172.2 / 169.5 / 173.0 | decimated write data FIFO (seeds 1, 3, 4), controller command flags through the command encode into `command_pipe_address` (seed 2) |
| 42 | one registered candidate per command, issue flags and operands in the first command stage (9269702) | 156.7 / 158.5 / 159.3 / 160.1 | 170.8 / 168.1 / 160.5 / 185.2 | decimated write data FIFO on every seed |
| 43 | write data FIFOs read ahead at the pointer that follows the pop | 142.3 / 166.2 / 164.4 / 161.1 | 186.8 / 200.1 / 184.1 / 173.3 | fetch decode through the pop into the block RAM address, four LUTs |
| 44 | write data FIFOs read ahead into four staging registers | 166.8 / 163.5 / 163.0 / 166.4 | 179.6 / 181.4 / 181.3 / 188.7 | read data FIFO push into the block RAM (seed 1), completion token sum (seeds 2, 3), controller timer compares (seed 4) |
| 45 | full registered in `cell_fifo_async`, token sum registered, timer flags in the controller | 165.2 / 167.5 / 162.5 / 152.0 | 199.8 / 196.5 / 182.4 / 174.4 | controller timer flag behind the load (seed 1), fetch through the pop into the enable of 32 output flip-flops (seeds 3, 4) |
| 46 | write data FIFO shows its oldest word and is popped in the cycle after the fetch | 154.4 / 167.4 / 164.1 / 171.5 | 182.3 / 166.6 / 171.1 / 183.3 | controller initialization counter (seed 1), arbiter lane winner fields (seed 3) |
| 47 | initialization ends flagged a cycle ahead, committed state | 158.9 / 170.7 / 160.9 / 165.3 | 169.2 / 171.4 / 177.1 / 190.2 | arbiter: S choice into `burst_selected` (seeds 1, 4), lane winner fields into `offer_burst_address` (seed 3), write data multiplexer (seed 2) |
| 48 | arbiter of 74166ba on the working tree of 9b9ca6b before its reset synchronizer change | 172.5 / 178.4 / 165.7 / 171.6 | 181.9 / 172.1 / 189.2 / 209.0 | arbiter: interlock through the capture round-robin into `blocked_after` (seed 3), `queue_free` through `burst_selected` into `queue_free` (seed 4) |
| 49 | requester fields sampled per group and merged a cycle later, lane burst flagged a cycle ahead when it is the only winner | 172.5 / 169.6 / 173.1 / 172.0 | 177.5 / 168.7 / 172.6 / 186.3 | read data FIFO push (seed 1), capture writer decision (seed 2), controller precharge flags (seed 3), interlock into `blocked_after` (seed 4) |
| 50 | committed state at 9b9ca6b | 165.7 / 151.8 / 168.2 / 174.4 | 186.4 / 187.0 / 194.1 / 176.7 | arbiter: turn counter into `offer_burst_address` (seeds 1, 3), `queue_free` through `burst_selected` (seed 2), write completion into `blocked_after` (seed 4) |
| 51 | run 49 on 9b9ca6b | 163.1 / 151.1 / 168.1 / 159.7 | 178.1 / 196.4 / 178.8 / 169.0 | arbiter: interlock through the candidates into the lane burst flag, six LUTs (seed 1), `s_channel` into the descriptor read address (seed 2), write data multiplexer (seed 4) |
| 52 | lane burst flag split from a flag for no winner above it, descriptor read from S registers, write data source one-hot | 176.7 / 175.1 / 163.9 / 170.4 | 185.6 / 162.0 / 172.0 / 190.0 | arbiter: interlock through the capture round-robin into `blocked_after`, six LUTs (seeds 3, 4) |
| 53 | last pick of each round-robin group one-hot | 175.8 / 178.4 / 164.5 / 179.4 | 192.7 / 190.5 / 155.2 / 186.4 | capture writer decision (seeds 1 to 3), request words of a reference reader into its eligibility compare (seed 4) |
| 54 | run 53 with the debug source decoded without `inside` | 174.5 / 170.6 / 180.0 / 158.5 | 199.8 / 170.9 / 178.2 / 194.7 | arbiter: table write-back enable of `reading`, three LUTs with two 2.1 ns nets (seed 4), capture writer decision (seeds 1, 3) |
| 55 | 0cbf5c3: arbiter of run 54, controller `burst_ready` from a register | 161.5 / 174.5 / 187.1 / 180.1 | 167.8 / 180.8 / 185.9 / 184.9 | controller: activate flag through `activate_bank` into the precharge timer, five LUTs (seed 1) |
| 56 | f29daf4: activate, precharge, read and write flags registered per bank | 172.95 / 166.14 / 172.32 / 172.83 | 186.4 / 190.7 / 204.6 / 186.3 | controller: `a_column_ready` through `a_busy_next` into the per-bank activate flag, five LUTs (seed 2), capture writer decision (seeds 1, 3, 4) |
| 57 | 09ab1c3: controller input register ahead of slot B, on the RTL of 9b9ca6b | 167.76 / 166.22 / 175.93 / 168.07 | 180.6 / 165.2 / 179.8 / 174.7 | controller capture mask into `fetch_keep` (seed 1), arbiter interlock into `winner_capture_write` (seeds 2, 4), turn counter into `offer_burst_address` (seed 3) |
| 58 | a3c9a40: run 57 with the arbiter of run 54 and the per-bank flags of run 56 | 168.12 / 177.59 / 175.28 / 171.73 | 183.1 / 178.8 / 188.3 / 185.2 | controller capture mask into `fetch_keep` (seed 1), activate timer into the per-bank activate flag (seed 2), `b_precharge_ready` into `sdram_initialized` (seed 3), capture writer decision (seed 4) |

In runs 4 and 5 both clocks were constrained at 167 MHz, and the memory clock
net carried the name of the forwarded `sdram_clk`. From run 18 on the figures
are given per seed. Run 19 delivered wrong offers in the unit testbench (the
descriptor was registered at the end of S, before it was read), so only its
timing counts. No hold violation was reported in any run.

## Causes and fixes

The first placements failed on the I/O cells, so the out-of-context flow got
its own script with register stand-ins, which `flow/ooc.sh` now calls for this
unit.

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

## Runs 32 to 40

In the full device the memory clock misses on the arbiter's release choice,
from the channel operation in D through the interlock into the release winner
(`runs/pnr-4.md`), and run 32 shows the same structure out of context on seed
2. Every term of the candidates is now a register formed one cycle ahead from
the state that the tables will have when the winners are formed: the channels
in R, D and W, `hold` of the next cycle, the limits of `writes_open` and
`reads_open`, the slot flags of an offer, the readiness of each message and the
eligibility of each lane requester. A candidate is one LUT behind these
registers. R decodes the operation, the grant and the read flag into one select
per table field, so D only selects. The cycle-level changes that this brings
are listed in the bridge arbiter part of the memory section.

The DP16KD output register takes 0.84 ns from the clock against 5.05 ns
without it (port B at speed grade 7, Trellis timing database). Yosys does not
infer it, so the board variants of `cell_ram_dp` and `cell_ram_sp` instantiate
DP16KD when `OUTPUT_REGISTER` is set. The descriptor memory and the staging
buffers use it in place of the register that followed them, so no latency
changes. Run 33 placed them in the 36-bit mode, in which the low half of the
word leaves on port A's data pins under `REGMODE_A`. The cell now uses at most
the 18-bit mode, which costs five more block RAMs.

S checked each winner against the operation chosen one cycle before, five to
six LUTs between the winners and the S registers (run 36, seed 3). A channel
named by any winner that S chooses from is now kept out of the next winners,
so S only tests the queue. In the first version of this, lane bursts took the
queue entries that capture writes had waited for, and the longest capture burst
service in the unit testbench rose from 378 to 818 cycles with 65 words in a
capture FIFO. S now takes no lane burst in the cycle after a capture write was
held back by the queue, and the figures are 384 cycles and 52 words. The slot
base table of the capture writer became six LUTs through the set and reset
inputs of its flip-flops, so it is written as an or of decoded slots and split
by the top slot bit. The bus counters find the end of a window with an equal
compare, because the count never falls below one before the window ends.

Lines from the report of run 40, seed 1:

```
memory_clk                                           167.00       160.33     -0.25  FAIL
clk-to-q  5.05  5.05 Source lane[0].decimated.write_side.data_fifo.storage.inferred.memory.0.0.DOB0
 routing  1.19  6.24 Net decimated_data[18] (71,46) -> (76,45)
   setup  0.00  6.24 Source arbiter.decimated_data_held_TRELLIS_FF_Q_19.M
```

| | Run 32 (ba4a114) | Run 40 (2e61647) |
|---|---|---|
| memory_clk, seeds 1 / 2 / 3 / 4 (MHz) | 148.4 / 124.8 / 151.3 / not run | 160.3 / 156.4 / 159.1 / 158.1 |
| core_clk, seeds 1 / 2 / 3 / 4 (MHz) | 185.9 / 186.4 / 173.8 / not run | 183.9 / 167.6 / 174.3 / 168.8 |
| LUT cells and flip-flops | 7,005 and 7,522 | 6,723 and 7,131 |
| block RAMs | 14 | 19 |
| bus efficiency in the memory testbench | 92.2 % | 93.0 % |
| longest capture burst service, fullest capture FIFO | 378 cycles, 52 words | 384 cycles, 52 words |

Runs 33 to 39 were made on the controller of 8924a89. Run 40 is the committed
state at 2e61647, whose controller also closes the banks after a board reset.

## Runs 41 to 47

Run 41 repeats the committed state at f968592 on seeds 1 to 4 as the starting
point. On seed 2 the controller limits from a command flag through the
priority encode of the command and the address multiplexer into
`command_pipe_address`, and the other seeds end on the decimated write data
FIFO.

The controller now has one registered candidate per command. Each candidate
folds in the initialization state, the refresh request and the order of A's
commands, so an issue flag is the candidate and `quiet`, a single register that
replaces the two settle registers. The first command stage registers the one-
hot issue flags with the bank, row and column, and the pin code, bank and
address are formed from them into the second stage, so the pin latency stays
four cycles. The last-column compare and the word mask are registered ahead,
every timer keeps a flag for a count of one or zero, and the ends of the power-
up wait, the early precharge and the last initial refresh are flagged a cycle
ahead. Runs 45 and 46 each showed one controller path that was still five or
six LUTs deep (a timer flag formed behind its load, then the initialization
counter), and both were taken apart in the same way. The commands do not
change. A harness outside the repository ran the previous and the new
controller side by side in both unit testbenches and compared every controller
output in every cycle, with no difference in the controller run, the memory run
with its memory reset in mid-traffic and the efficiency run. It reported
differences at once on a copy with `T_RCD` one longer.

The write data FIFO first read its block RAM ahead at the pointer that
follows the pop (run 43). That put the fetch decode and the pop on the block
RAM address, four LUTs with 2 ns routes, so the FIFO now reads ahead from
pointers alone into four staging registers and shows the oldest staged word
(first word fall through). The requester pops a fetched word in the next
cycle, in which the FIFO shows it, so the word still reaches the arbiter's
register one cycle after the fetch and the arbiter and the controller see no
change. In run 45 the pop still drove the enable of a 32-bit output register
from a fetch decode placed far away. The patch of run 39 would have delayed
the decimated write data by one cycle: the memory testbench failed with 34,862
errors on it, every reference word one word late.

Two paths of the plain FIFO and the requester followed. The write side of a
read data FIFO drove the block RAM write enable from a compare of the write
pointer. `write_full` is now registered from the gray pointers of the next
cycle, with both outcomes of a push compared ahead, and equals the previous
combinational flag in every cycle. A random-traffic comparison of the old and
new cell outside the repository, at four clock ratios with resets on both
sides, found no difference, and it found 14,323 on a copy that ignored the
push. The completion tokens of a decimated writer are summed one cycle before
the compare, with one token more kept free.

Lines from the report of run 41, seed 2:

```
memory_clk                                           167.00       154.73     -0.47  FAIL
 routing  0.56  4.91 Net controller.command_code_LUT4_Z_1_D_LUT4_Z_D[2] (48,36) -> (48,36)
   setup  0.00  6.46 Source controller.command_pipe_address_TRELLIS_FF_Q_37.DI
1.71 ns logic, 4.76 ns routing
```

Lines from the report of run 47, seeds 2 and 1:

```
memory_clk                                           167.00       170.71      0.13
clk-to-q  0.46  0.46 Source arbiter.fetch_tag_arrived_TRELLIS_FF_Q.Q
   setup  0.00  5.86 Source controller.phy_dq_out_TRELLIS_FF_Q.DI

memory_clk                                           167.00       158.86     -0.31  FAIL
clk-to-q  0.46  0.46 Source arbiter.burst_selected_LUT4_D_Z_TRELLIS_FF_DI.Q
 routing  0.87  5.22 Net arbiter.burst_chosen (69,61) -> (71,59)
   setup  0.00  6.30 Source arbiter.burst_selected_LUT4_D_Z_TRELLIS_FF_DI.DI
1.71 ns logic, 4.59 ns routing
```

| | Run 41 (f968592) | Run 47 |
|---|---|---|
| memory_clk, seeds 1 / 2 / 3 / 4 (MHz) | 158.4 / 154.7 / 158.4 / 157.0 | 158.9 / 170.7 / 160.9 / 165.3 |
| core_clk, seeds 1 / 2 / 3 / 4 (MHz) | 164.4 / 172.2 / 169.5 / 173.0 | 169.2 / 171.4 / 177.1 / 190.2 |
| limiting path, seeds 1 / 2 / 3 / 4 | FIFO / controller / FIFO / FIFO | arbiter / write data multiplexer / arbiter / arbiter |
| LUT cells and flip-flops | 6,744 and 7,134 | 7,301 and 7,710 |
| block RAMs | 19 | 22 |
| bus efficiency, memory testbench and controller testbench | 92.9 % and 90.7 % | 92.9 % and 90.7 % |
| longest capture burst service, fullest capture FIFO | 384 cycles, 52 words | 384 cycles, 52 words |

The staging registers of the three write data FIFOs take 384 flip-flops and
their multiplexers, and the 18-bit mode of the registered block RAM takes one
more block RAM per FIFO. The memory testbench counted 232,290 data cycles in
its efficiency window against 232,267 before, because a write requester's
level and reserved words now fall in the same cycle.

At 271d4df the memory unit tests pass 20 of 20, the cell testbenches and the
lint pass on both variants, and the top-level testbench passes 47 of 47 cases.
The cell testbench failed on each of four planted faults of the staged FIFO
(five words staged, two words staged, the empty flag of the plain FIFO, the
wrong staging register shown), and the requester's check stopped the memory
testbench on a copy that staged one word. The whole board design of 271d4df
synthesizes to 149 block RAMs (146 at f968592) and 55,375 flip-flops, and its
crossing check (1,531 bits, all through library cells) and clock plan check
pass. It was not placed and routed for this record.

## Not met and not checked

The target of 167 MHz is met on seed 2 only (170.7 MHz in run 47). Seeds 1, 3
and 4 reach 158.9, 160.9 and 165.3 MHz, each limited by the arbiter: the
choice of S from the capture winner through the lane winner into
`burst_selected`, and the lane winner's fields into `offer_burst_address`,
five to six LUTs with 0.5 to 1.5 ns of routing per net. The same RTL without
the initialization flags met on seeds 2 and 4 (run 46), which shows how much
placement moves these figures. nextpnr reports only the worst path of each
clock, so the margin of the controller and the requesters in run 47 is known
only to be above that of the arbiter.

The I/O register paths, the crossing delays between the clocks and hold times
at the pads are not covered by an out-of-context run. The DP16KD instantiation of the board cells is not simulated in the
repository. The DP16KD stand-in of the netlist smoke test rejects output
registers, so `make netlist-smoke` stops at the descriptor memory until it
models them. A check outside the repository simulated the synthesized board
cells (four dual-port and two single-port configurations) against the silicon
cells with that stand-in extended by an output register, and found them equal
on 149,259 words. It failed as expected on a copy with the byte enables of the
18-bit mode cut to one and on a copy without the output register. The staged
FIFO of runs 44 to 47 was not part of that check. No hold violation was
reported in any run.

## Runs 48 to 54

Runs 48 and 50 repeat the arbiter of 74166ba, first on the working tree that
became 9b9ca6b and then on 9b9ca6b itself. The arbiter limits them on three
paths of five or six LUTs with 0.4 to 1.3 ns per net: the turn counter of the
lane requesters through the ten-way multiplexer of their fields into
`offer_burst_address`, the loop from `queue_free` through `capture_found`,
`burst_chosen` and `burst_selected` back into `queue_free`, and the interlock
loop from `selected` and `blocked` through the candidates and the round-robin
into `blocked_after`.

Each fix is a retiming that leaves every output of the arbiter unchanged in
every cycle, so neither the requesters, the lanes nor the controller see a
change and no document changes. The fields of the requester in turn are
sampled per group with the one-hot turn, the other groups at zero, and are
merged by an or in the cycle in which the winner's fields were copied before.
Each step is two LUTs deep. The lane winner is now registered only in cycles
that do not follow a capture write held back by the queue, and a second flag
is set when no capture, ring or release winner exists, so `burst_chosen` and
`burst_selected` are one LUT each behind `queue_free`. `winner_capture_write`
can only be set together with `winner_capture_valid`, because it is formed
from the capture pick, and it now has a reset. In runs 49 and 51 a single flag
carried both conditions, and its input became six LUTs deep (run 51, seed 1).

Run 51 showed two more arbiter paths. The descriptor memory was addressed by
`read_pointer[s_channel]` behind the S registers, and on seed 2 that address
took 3.05 ns on one net after two LUTs. The read address and enable are now
registered as S is loaded, from the ring winner. The interlock leaves the
channel's read pointer unchanged from two cycles before S until its operation
reaches W, so the address is the one at the read pointer in S. The source of
the write data is decoded one-hot from `fetch_tag`, so the write data
multiplexer is an and-or of registers. The interlock loop then limited seeds 3
and 4 of run 52. The last pick of each round-robin group is now kept one-hot,
so each pick tests its candidate against each of the two others with one flag
of the order.

The arbiter checks every equivalence in every cycle of a simulation. It keeps
the previous lane winner flag and `capture_waiting` for the checks only and
compares both choices with their previous form, compares the picks with the
previous round-robin on the binary last pick, checks the descriptor read
against the operation and the read pointer in S, the turn counter against its
one-hot form, and the write data sources for exactly one. The memory
testbench stopped on each check on a copy with a planted fault: the lane burst
flag without the held capture write, the flag for no winner above it without
the releases, the capture write flag taken from the message kinds alone, the
queued choice without the capture writes, the one-hot turn reset one place
off, one order flag of the round-robin swapped, the binary last pick stored in
the one-hot register, the descriptor address taken at the capture winner's
pointer, the read enable without the capture priority and the debug source
decoded one tag short. A harness outside the repository ran the arbiter of
9b9ca6b beside the new one in the memory testbench and compared all 30 outputs
in every cycle. It found no difference in the silicon, board and efficiency
runs, and it stopped on `burst_words` on a copy that gave the debug port two
words.

Runs 53 and 54 have the same logic. Run 54 decodes the debug source without
`inside`, which Icarus does not support, and its netlist is placed
differently. Seed 3 moved from 164.5 to 180.0 MHz and seed 4 from 179.4 to
158.5 MHz. The arbiter limits seed 4 in run 54 on the enable of `reading` in the
table write-back, decoded from `w_channel` in three LUTs, of which two nets
take 2.10 and 2.23 ns. On seeds 1 and 3 the capture writer's decision limits,
a carry chain from the staging buffer's write pointer, and on seed 2 the
interlock loop at 170.6 MHz.

Lines from the report of run 50, seed 1, and of run 54, seed 4:

```
memory_clk                                           167.00       165.70     -0.05  FAIL
  clk-to-q  0.46  0.46 Source arbiter.burst_lead_TRELLIS_FF_Q.Q
     setup  0.00  6.03 Source arbiter.offer_burst_address_TRELLIS_FF_Q_13.DI
1.50 ns logic, 4.53 ns routing

memory_clk                                           167.00       158.48     -0.32  FAIL
   routing  2.10  3.32 Net arbiter.d_channel_operation_TRELLIS_FF_DI_Q[2] (56,44) -> (46,64)
   routing  2.23  5.76 Net lane[1].offer_crossing.request_LUT4_D_1_Z_LUT4_D_1_Z[1] (46,64) -> (56,47)
     setup  0.00  6.31 Source arbiter.w_new_reading_TRELLIS_FF_DI.CE
1.08 ns logic, 5.23 ns routing
```

| | Run 50 (9b9ca6b) | Run 53 | Run 54 |
|---|---|---|---|
| memory_clk, seed 1 (MHz) | 165.7 | 175.8 | 174.5 |
| memory_clk, seed 2 (MHz) | 151.8 | 178.4 | 170.6 |
| memory_clk, seed 3 (MHz) | 168.2 | 164.5 | 180.0 |
| memory_clk, seed 4 (MHz) | 174.4 | 179.4 | 158.5 |
| core_clk, seeds 1 / 2 / 3 / 4 (MHz) | 186.4 / 187.0 / 194.1 / 176.7 | 192.7 / 190.5 / 155.2 / 186.4 | 199.8 / 170.9 / 178.2 / 194.7 |
| limiting path, seeds 1 / 2 / 3 / 4 | arbiter / arbiter / arbiter / arbiter | writer / writer / writer / requester | writer / arbiter / writer / arbiter |
| LUT cells and flip-flops | 7,336 and 7,712 | 7,326 and 7,820 | 7,297 and 7,820 |
| block RAMs | 22 | 22 | 22 |
| bus efficiency, memory testbench and controller testbench | 92.9 % and 90.7 % | as run 54 | 92.9 % and 90.7 % |
| longest capture burst service, fullest capture FIFO | 384 cycles, 52 words | as run 54 | 384 cycles, 52 words |

Runs 48 and 49 were made on a working tree between 74166ba and 9b9ca6b and
runs 51 to 54 on the sources of 9b9ca6b, each with the arbiter change not yet
committed. Most of the 108 added flip-flops hold the requester fields sampled
per group. With the sources of run 54 the memory unit tests pass 21 of 21, the
lint passes on both variants, the four-state run passes on both variants with
its two planted faults caught, and the top-level testbench passes 47 of 47
cases.

### Not met and not checked

The target of 167 MHz is met in run 54 on seeds 1, 2 and 3, and in run 53 on
seeds 1, 2 and 4. The other seed misses by 0.09 ns (run 53, capture writer)
and by 0.32 ns (run 54, table write-back enable). The interlock loop is still
five to six LUTs from `selected` and `blocked` into `blocked_after` and is the
deepest path left in the arbiter. The equivalences are checked in simulation
and by the side-by-side harness, not proved formally, so a state that no
testbench reaches is not covered. The whole board design was not placed and
routed for this record.

## Runs 55 and 56

The arbiter of run 54 was committed as ada6a9f. The full-size routes of the
next commits (`runs/pnr-7.md`) moved `burst_ready` into a register in the
controller, and run 55 repeats the out-of-context run on 0cbf5c3 with it. The
arbiter no longer limits any seed, but seed 1 misses at 161.5 MHz on the
controller's bank timers. The issue flags were combined with `a_select` and
`b_select` into `activate_bank`, and the precharge timer's next value took
that and its own `at_least` choice, five LUTs from the activate candidate.

```
memory_clk                                           167.00       161.47     -0.20  FAIL
  clk-to-q  0.46  0.46 Source controller.a_activate_ready_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
     setup  0.00  6.19 Source controller.precharge_wait_next_LUT4_Z_1_B_LUT4_Z_D_TRELLIS_FF_Q_1.DI
1.50 ns logic, 4.69 ns routing
```

In f29daf4 the controller registers the activate, precharge, read and write
flags per bank with the other candidates, so a bank's timers load from one
LUT behind `quiet`. A bank select changes only at a new burst or a
promotion, which are followed by a cycle without a command, so the per-bank
flags equal the issue flags and selects of the issue cycle. The controller
checks them against those in every simulated cycle, and the memory unit tests
stop on that check with a planted fault (`plant-bank-flags`). Run 56 meets
the target on seeds 1, 3 and 4. Seed 2 misses by 0.03 ns on the candidate
side, from `a_column_ready` through `a_busy_next` into the per-bank activate
flag of slot B.

| | Run 54 (ada6a9f) | Run 55 (0cbf5c3) | Run 56 (f29daf4) |
|---|---|---|---|
| memory_clk, seeds 1 / 2 / 3 / 4 (MHz) | 174.5 / 170.6 / 180.0 / 158.5 | 161.5 / 174.5 / 187.1 / 180.1 | 172.95 / 166.14 / 172.32 / 172.83 |
| core_clk, seeds 1 / 2 / 3 / 4 (MHz) | 199.8 / 170.9 / 178.2 / 194.7 | 167.8 / 180.8 / 185.9 / 184.9 | 186.4 / 190.7 / 204.6 / 186.3 |
| seeds meeting 167 MHz | 1, 2, 3 | 2, 3, 4 | 1, 3, 4 |
| LUT cells and flip-flops | 7,297 and 7,820 | 7,334 and 7,821 | 7,341 and 7,837 |

With the sources of run 56 the memory unit tests pass 23 of 23 and the lint
passes on both variants. No hold violation was reported in runs 55 and 56.

The arbiter of runs 51 to 56 and the controller changes of runs 55 and 56
missed the memory clock of the full device on the committed seed
(`runs/pnr-7.md`), and 62db93a returned both to their form of 9b9ca6b. The
committed design therefore has the figures of run 50.


## Runs 57 and 58

The full-size routes of 9b9ca6b and of the three commits after it
(`runs/pnr-7.md`) were limited by the burst queue's pop. `burst_ready` came
from the controller's slot B state at the SDRAM pins, and slot B's registers
took the queue head next to the lanes, so some path held both ends whatever
was registered. In 09ab1c3 the controller takes each burst into an input
register, loaded whenever it is empty, and hands it to slot B in the next
cycle in which B is empty and the controller runs. `burst_ready` is the
inverse of the input register's valid flag, and B's enables depend on
controller state and that flag only. A burst that finds B empty waits one
cycle more, and a burst behind B none. The ring models are unchanged, because
they treat the controller as an in-order queue per requester with free
completion times (ring section of the specification). One more lane burst can
now wait ahead of a capture write, so the memory section derives its worst
service interval again (526 cycles).

Run 57 is this change alone on the RTL of 9b9ca6b. It meets 167 MHz on
seeds 1, 3 and 4, and misses on seed 2 by 0.03 ns in the arbiter's interlock
loop, which run 50 also showed. Run 58 adds back the arbiter of run 54 and the
per-bank flags of run 56 (a3c9a40) and meets on all four seeds. Its limits
are spread over the controller's fetch mask, a bank timer, the initialization
flag and a capture writer, four to five LUTs each.

```
run 57, seed 2
memory_clk                                           167.00       166.22     -0.03  FAIL
  clk-to-q  0.46  0.46 Source arbiter.selected_TRELLIS_FF_Q_2.Q
     setup  0.00  6.02 Source arbiter.winner_capture_write_TRELLIS_FF_Q.DI
1.71 ns logic, 4.31 ns routing

run 58, seed 1
memory_clk                                           167.00       168.12      0.04
  clk-to-q  0.46  0.46 Source controller.capture_mask_TRELLIS_FF_Q_7.Q
     setup  0.00  5.95 Source controller.fetch_keep_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI.DI
1.29 ns logic, 4.66 ns routing
```

| | Run 50 (9b9ca6b) | Run 57 (09ab1c3) | Run 58 (a3c9a40) |
|---|---|---|---|
| memory_clk, seeds 1 / 2 / 3 / 4 (MHz) | 165.7 / 151.8 / 168.2 / 174.4 | 167.76 / 166.22 / 175.93 / 168.07 | 168.12 / 177.59 / 175.28 / 171.73 |
| seeds meeting 167 MHz | 3, 4 | 1, 3, 4 | 1, 2, 3, 4 |
| core_clk, seeds 1 / 2 / 3 / 4 (MHz) | 186.4 / 187.0 / 194.1 / 176.7 | 180.6 / 165.2 / 179.8 / 174.7 | 183.1 / 178.8 / 188.3 / 185.2 |
| LUT cells and flip-flops | 7,336 and 7,712 | 7,314 and 7,753 | 7,331 and 7,877 |
| bus efficiency, memory testbench and controller testbench | 92.9 % and 90.7 % | 92.8 % and 90.7 % | 92.8 % and 90.7 % |
| longest capture burst service, fullest capture FIFO | 384 cycles, 52 words | 409 cycles, 52 words | 409 cycles, 52 words |

The service figures are those of the memory run, as in the earlier tables.
The efficiency run at 1920 x 64 saw 428 cycles against 392 before. The
memory unit tests pass 21 of 21 on the sources of run 57 and 22 of 22 on
those of run 58, whose extra case is the planted fault of the per-bank
flags. No hold violation was reported in either run.

## Run 59: the input valid flag in two flops

Commit 49fa8cc keeps the controller's input valid flag in two flops with
the same next state, one for the queue's pop and one for slot B's load,
because on seed 1 of the full design at 5655f92 the single flag sat next to
the arbiter and its path through `burst_accept` back to itself crossed the
die twice (`runs/pnr-8.md`). Four seeds ran side by side with
`tests/unit/mem/ooc.sh` from a worktree of 49fa8cc. Run 57 was first
repeated from a worktree of 1d405e2, whose memory sources are those of
09ab1c3, on seeds 1 and 4, and gave the same figures (167.76 and 168.07 MHz).

| | Run 57 (09ab1c3) | Run 59 (49fa8cc) |
|---|---|---|
| memory_clk, seeds 1 / 2 / 3 / 4 (MHz) | 167.76 / 166.22 / 175.93 / 168.07 | 169.61 / 166.00 / 172.41 / 165.65 |
| seeds meeting 167 MHz | 1, 3, 4 | 1, 3 |
| core_clk, seeds 1 / 2 / 3 / 4 (MHz) | 180.6 / 165.2 / 179.8 / 174.7 | 183.79 / 181.23 / 186.57 / 177.37 |
| LUT cells and flip-flops | 7,314 and 7,753 | 7,301 and 7,754 |
| longest capture burst service, fullest capture FIFO (memory run) | 409 cycles, 52 words | 409 cycles, 52 words |

Seeds 2 and 4 miss by 0.04 and 0.05 ns. On seed 2 the worst path runs from
the write pointer synchronizer of lane 1's request FIFO through its empty
flag and `request_pop` into the FIFO's own pointer enable, on seed 4 from a
registered choice of the arbiter through `capture_found` and `burst_chosen`
into `burst_selected`, both inside the arbiter's side and both about 6 ns.
The duplicated flag is not on either path; the change in figures is
placement variation, which was not checked path by path. No hold violation
was reported. The memory unit tests pass 22 of 22 at 49fa8cc, among them a
planted fault in the queue's copy of the flag, caught by the simulation check
that compares the copies.

## Runs 60 to 62: ring pick, interlock and release check

In the full device the arbiter's ring pick into `winner_reclaim` ran 8 LUTs
between two registers, from the acknowledge synchronizer of a lane's offer
cell through `offer_ready`, the ring candidates and the round-robin, with 5.1
to 5.3 ns of routing (`runs/pnr-8.md`, memory paths). Run 59 was first
repeated from a worktree of 8ff9670, whose memory sources are those of
49fa8cc, and gave the same figures on all four seeds. Its two misses are the
loop from `queue_free` through `capture_found`, `burst_chosen` and
`burst_selected` back into `queue_free` in the arbiter (seed 4, 6 LUTs) and
the pop of lane 1's request FIFO in its requester bridge (seed 2, 4 LUTs).

On the netlist of 49fa8cc out of context the ring pick reached `winner_ring`
in four LUTs and `winner_reclaim` in five, and `blocked` in six. The depth
came from the gates behind the picks. The channels that the ring winner keeps
out were or-ed with the other winners and the channels in R, D and W into
`blocked`, and `winner_reclaim` was the or of the pick and the reclaim
readiness. The arbiter now keeps a channel out by three registers,
`selected` for S, `winner_ring_hot` for the ring winner and `excluded` for the
rest, and `release_blocked` takes `excluded` with `hold`, so every pick ends
in its winner register. The readiness for a reclaim is registered beside the
one-hot ring winner, and S selects it with the winner. On the synthesized
netlist the ring pick is four LUTs from the offer cell's request and
acknowledge flops to `winner_ring` and `winner_ring_hot`, and
`winner_reclaim_ready` is one LUT. The depths were counted from the Yosys
netlist with a script outside the repository. S decides from the winners
alone whether a burst goes to the queue, and `queue_free` gates that decision
last, so `queue_free` no longer waits on the choice of the group. The fields
of the lane requester in turn are an and-or of the one-hot turn instead of a
case on the binary turn, which had limited seeds 1 and 3 of run 60 at five
LUTs.

Each form is a retiming or a rewrite with the same value in every cycle, so
no port of the arbiter changes and the ring models are unchanged. The former
forms are kept in simulation and compared with the new ones in every cycle:
the channels kept out and the releases held back, the candidates and picks of
all three groups, the reclaim flag, the queue decision, the requester fields
and the one-hot turn. The memory unit tests stop on these comparisons with
planted faults in the ring candidates (the ring winner not kept out), the
reclaim flag (not selected by the winner), `excluded` (without the release
winner), the queue decision (without `queue_free`) and the debug word count
of the requester fields. The existing plant of `queue_free` follows its
rewritten line and is caught by the registered-count check as before.

The release check compared the slot copied at S with the read pointer at W.
A core reset that starts between the release winner and S empties the release
cell, S copies slot 0, and the release still goes through and frees the slot
at the read pointer. The arbiter now carries no slot for a release. In
simulation the slot is sampled from the cell in the cycle in which the
release wins and follows the release to W. A case of the memory unit tests
starts the core reset half a cycle after a release of channel 0 or 2 with a
nonzero slot has won, while channel 1 holds a read slot. It passes, and with
the former check it stops on the first such release.

```
release-check-at-s (former check, core reset between winner and S)
%Error: paff_arbiter.sv:1047: Assertion failed in tb_memory.dut.arbiter: release of slot 0, the read pointer is at 6

offer-slot (offer carries the slot after the read pointer)
%Error: paff_arbiter.sv:1047: Assertion failed in tb_memory.dut.arbiter: release of slot 1, the read pointer is at 0
```

Runs 60 to 62 were made side by side, three at a time, from the working
tree. Run 60 has the interlock with `selected` still or-ed into `excluded`, the
reclaim flag at S, the queue decision and the release change, run 61 adds the
requester fields from the one-hot turn, and run 62 keeps `selected` apart and
folds `release_blocked` into the interlock. Run 62 is the committed state at
532ccab, whose synthesized netlist is identical to the one routed.

| Run | Change | memory_clk, seeds 1 / 2 / 3 / 4 (MHz) | Limiting path, seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| 59 | 49fa8cc, repeated at 8ff9670 | 169.61 / 166.00 / 172.41 / 165.65 | arbiter into the enable of the descriptor read register, 2 LUTs and 5.01 ns of routing (1), request FIFO pop of lane 1 (2), arbiter turn into `offer_burst_address`, 5 LUTs (3), arbiter `queue_free` loop, 6 LUTs (4) |
| 60 | ring pick, reclaim flag, queue decision, release slot | 167.87 / 181.23 / 167.34 / 170.71 | arbiter turn into `offer_burst_address`, 5 LUTs (1, 3), write data into `phy_dq_out` (2), capture writer 2 (4) |
| 61 | requester fields from the one-hot turn | 175.90 / 168.55 / 173.67 / 165.67 | arbiter `queue_free` through the choice into `excluded`, 5 LUTs (1), write data (2), capture writer 0 (3), bus window length into the bus counters, 5 LUTs (4) |
| 62 | `selected` kept apart, releases held back through the interlock | 172.77 / 176.27 / 172.89 / 166.39 | bus window length, 5 LUTs (1), capture writer 1 (2), controller `capture_mask` into `read_last`, 5 LUTs (3), capture writer 2 (4) |

Lines from the reports of run 59, seed 4, and of run 62, seeds 4 and 1:

```
run 59, seed 4
memory_clk                                           167.00       165.65     -0.05  FAIL
  clk-to-q  0.46  0.46 Source arbiter.burst_selected_LUT4_D_Z_TRELLIS_FF_DI.Q
     setup  0.00  6.04 Source arbiter.burst_selected_LUT4_D_Z_TRELLIS_FF_DI.DI
1.72 ns logic, 4.34 ns routing

run 62, seed 4
memory_clk                                           167.00       166.39     -0.02  FAIL
  clk-to-q  0.46  0.46 Source capture[2].writer.staging_write_TRELLIS_FF_Q_5.Q
   routing  1.80  2.26 Net capture[2].writer.fifo_read_enable_LUT4_Z_C_LUT4_B_Z_LUT4_Z_1_D_LUT4_Z_A_TRELLIS_FF_Q_DI_LUT4_Z_B[2] (62,48) -> (47,45)
     setup  0.00  6.01 Source capture[2].writer.fifo_read_enable_LUT4_Z_C_LUT4_B_Z_LUT4_Z_1_D_TRELLIS_FF_Q.DI
2.38 ns logic, 3.61 ns routing

run 62, seed 1
memory_clk                                           167.00       172.77      0.20
  clk-to-q  0.46  0.46 Source window_crossing.sync_capture_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_Z_2_D_LUT4_Z_1_D_LUT4_Z_D_TRELLIS_FF_Q.Q
     setup  0.00  5.79 Source window_crossing.sync_capture_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI.DI
1.51 ns logic, 4.29 ns routing
```

| | Run 59 (49fa8cc) | Run 62 (532ccab) |
|---|---|---|
| memory_clk, seeds 1 / 2 / 3 / 4 (MHz) | 169.61 / 166.00 / 172.41 / 165.65 | 172.77 / 176.27 / 172.89 / 166.39 |
| seeds meeting 167 MHz | 1, 3 | 1, 2, 3 |
| core_clk, seeds 1 / 2 / 3 / 4 (MHz) | 183.79 / 181.23 / 186.57 / 177.37 | 159.34 / 169.26 / 188.18 / 187.83 |
| arbiter on the limiting path | seeds 1, 3 and 4 | none |
| LUT cells and flip-flops | 7,301 and 7,754 | 7,272 and 7,753 |
| block RAMs | 22 | 22 |
| hold violations | 0 | 0 |

Seed 4 of run 62 misses by 0.02 ns in capture writer 2, from the staging
buffer's write pointer through a carry chain and one LUT into one of the
writer's registers, with a first net of 1.80 ns. The same
chain limited seed 4 of run 60 at 170.71 MHz. The capture writer, the bus
counters and the controller were not changed for this record, and the
request FIFO pop of run 59 did not limit any seed of runs 60 to 62.

With the sources of run 62 the memory unit tests pass 30 of 30 (7 min 18 s
beside the top-level testbench), among them the eight new cases above. The
lint passes on both variants, the four-state run passes on both variants with
its two planted faults caught, and the top-level testbench passes 47 of 47
cases. The checks without a plant in the unit tests
were each seen to stop a copy run by hand with the same script: the releases
held back (`release_blocked` without `hold`), the capture candidates (without
`selected`), the release candidates (without `selected`) and the one-hot turn
(reset one place off). A copy whose release candidates ignore the ring winner
passed. That fault is equivalent, because an offer is picked only for a
channel without a read slot, which has no release waiting, and a reclaim only
while `hold` holds the releases back. No hold violation was reported in runs
60 to 62.

### Not met and not checked

The target of 167 MHz is met on seeds 1, 2 and 3 of the committed state and
on all four seeds of run 60, whose arbiter limited two seeds at five LUTs.
The arbiter's remaining deepest paths on the netlist of run 62 are five LUTs,
the S choice from `winner_capture_write` and `capture_found` into `selected`
and the S fields, the capture pick into `winner_capture_write` and the R
decode of the take grant, and none of them limits a seed.

The four levels of the ring pick hold for the out-of-context netlist only. The
full-device netlist of the sources of 532ccab (`make synth`, 28,707 LUT4 and
56,016 flip-flops, crossing and clock plan checks passing) was counted the same
way. There the ring pick is five LUTs into `winner_ring` and `winner_ring_hot`,
as it was at 8ff9670, where `winner_reclaim` was eight LUTs (the figure of
`runs/pnr-8.md`) and `blocked` six. `winner_reclaim_ready` is one LUT, and the
arbiter's deepest paths are six LUTs into `winner_capture_write`, `selected`
and `queue_free` (seven, six and six at 8ff9670). ABC9 maps a path that it does
not see as critical for area, and the flow gives it no delay target, so the
depth of a cone depends on the rest of the design. The four-level target is
therefore not met in the full device. The equivalence of the new forms is
checked in simulation, on the memory unit tests and the top-level testbench,
and not proved formally. `make model` was not run, because the arbiter's ports
behave as before in every cycle and the pipeline model is unchanged. The whole
board design was not placed and routed for this record.

## Run 63: reset entry, local reset synchronizers and the registered promotion

Commit 4685ed4 adds the reset entry of the SDRAM controller (a drain request
through a synchronizer, one PRECHARGE ALL and a drained flag), gives every
block of the memory subsystem its own reset synchronizer fed by the domain
reset, keeps the reset synchronizers from being merged by synthesis, and
registers the promotion of slot B to slot A with its next state. The arbiter
is that of 49fa8cc, without the changes of runs 60 to 62. Four seeds ran side
by side with `tests/unit/mem/ooc.sh` from a worktree of 4685ed4, three at a
time, each in its own output folder.

| | Run 59 (49fa8cc) | Run 63 (4685ed4) |
|---|---|---|
| memory_clk, seeds 1 / 2 / 3 / 4 (MHz) | 169.61 / 166.00 / 172.41 / 165.65 | 165.15 / 167.73 / 166.56 / 168.24 |
| seeds meeting 167 MHz | 1, 3 | 2, 4 |
| core_clk, seeds 1 / 2 / 3 / 4 (MHz) | 183.79 / 181.23 / 186.57 / 177.37 | 179.44 / 177.94 / 177.15 / 168.58 |
| LUT cells and flip-flops | 7,301 and 7,754 | 7,405 and 7,904 |
| longest capture burst service, fullest capture FIFO (memory run) | 409 cycles, 52 words | 410 cycles, 52 words |

Seeds 1 and 3 miss by 0.07 and 0.02 ns, both inside the arbiter. On seed 1
the path runs from a `blocked_after` register through `capture_pick` and the
take of lane 0's full-resolution requester back into `blocked_after`, six LUTs
within (46, 48) to (47, 51), and on seed 3 from a `writes_open` register at
(71, 57) through `capture_pick` into `blocked_after` at (63, 64), five LUTs.
Seed 4 meets through the same loop as seed 1, and seed 2 is limited by
capture writer 2, from its `capture_stop` register through `decide_line` into
`decide_consume`, six LUTs around (78, 47).

```
run 63, seed 1
memory_clk                                           167.00       165.15     -0.07  FAIL
  clk-to-q  0.46  0.46 Source arbiter.blocked_after_TRELLIS_FF_DI_2.Q
     setup  0.00  6.05 Source arbiter.blocked_after_TRELLIS_FF_DI_1.DI
1.71 ns logic, 4.35 ns routing

run 63, seed 3
memory_clk                                           167.00       166.56     -0.02  FAIL
  clk-to-q  0.46  0.46 Source arbiter.writes_open_next_LUT4_Z_4_B_LUT4_C_Z_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI.Q
     setup  0.00  6.00 Source arbiter.blocked_after_TRELLIS_FF_DI_2.DI
1.50 ns logic, 4.50 ns routing
```

No worst path of the four seeds holds a reset net, the controller or a slot A
enable. The worst paths are logic levels with short nets, and the arbiter is
not changed here, so the figures are placement variation around the 150
added flops, which was not checked path by path. nextpnr reports only the
worst path of each clock, so the margin of the controller and of the reset
nets is known only to be above that of the arbiter. No hold violation was
reported.

The synthesized full design of 4685ed4 was read for its reset nets: every
asynchronous reset input of a flop was traced back through LUTs to flops. At
49fa8cc the memory domain synchronizer drove 959 flops directly and 272
through four LUTs (the capture FIFO read sides and the window, resume and
count crossings), and the core synchronizer 1,105 flops through ten LUTs (the
status, count and debug crossings of the memory subsystem, the requester
bridges, the host link crossings and the port crossings). At 4685ed4 the
memory synchronizer drives 68 flops, all directly (the local synchronizers,
the clock monitors and the drain request synchronizer), and the core
synchronizer drives 4,542 flops directly and 6 through a LUT, the two stages
of the search reset synchronizer inside each lane. The fifo and pixel
synchronizers still reach the crossing cells of the host link and of each port
through the LUT of each cell, all inside the block that the synchronizer
serves. The enables of slot A's burst registers now come from the `promote`
register itself, and those of `a_block` and `a_last_command` from one LUT on
`quiet`, `go_column` and `promote`, where at 49fa8cc they were one and two
LUTs behind the slot flags and the issue choice. These reads used a script
outside the repository and are not a check of the test command. The full
design was not placed and routed for this run.

Full-size place and route of 4685ed4 was started on seeds 1 and 2. Both
stayed in the static placer's strict legalisation, which took under four
minutes at 49fa8cc, for 47 and 17 minutes until they were stopped. A copy of
4685ed4 without the keep attribute on the reset synchronizers left the strict
legalisation within minutes and was stopped in its annealing placement, so
commit 430be24 keeps only the local synchronizers (`cell_reset_sync` with
`LOCAL` set) and lets synthesis merge those inside the crossing cells again.
The stall itself was not traced further. At 430be24 the synthesized design
has 56,104 flip-flops (56,025 at 49fa8cc, 56,273 at 4685ed4). Its memory
synchronizer drives 68 flops, all directly, and its core synchronizer 4,542
directly and 2 through a LUT (the search reset synchronizer of one lane), read
with the same script as above.

Seeds 1 and 3 were run out of context again at 430be24, one after the other.

| | Run 63 (4685ed4) | 430be24 |
|---|---|---|
| memory_clk, seed 1 (MHz) | 165.15 | 179.37 |
| memory_clk, seed 3 (MHz) | 166.56 | 162.87 |
| LUT cells and flip-flops | 7,405 and 7,904 | 7,364 and 7,794 |

On seed 1 the worst memory path runs from the read register of lane 1's
reference request FIFO into the take logic of lane 0's decimated writer, 5.57
ns, inside the arbiter's side. Seed 3 misses by 0.15 ns in the arbiter, from
`burst_lead` at (61, 50) through the offer's word count into
`offer_burst_address` at (64, 61), five LUTs with nets of up to 1.26 ns.
Seeds 2 and 4 were not run again at 430be24.

Seed 1 of the full design at 430be24 was started after the synthesis above and
had been in the strict legalisation for more than ten minutes when this record
was written, so the kept local synchronizers alone may still hold the placer
there. A full-size run that routes was not reached for either commit, and
whether the keep attribute or placement variation causes the stall is open.

A further copy of 430be24 in which only the local synchronizers of the memory
subsystem are kept, and those of the video ports and the host link may be
merged, left the strict legalisation of seed 1 within about three minutes and
was stopped in its annealing placement for lack of time, while 430be24 itself
was still in the strict legalisation after 18 minutes. Commit 4bdcce4 takes
that form (56,090 flip-flops, crossing and clock plan checks passing, memory
synchronizer 62 flops all direct, core synchronizer 4,534 direct and 2 through
a LUT). The simulations of 430be24 (memory unit tests 26 of 26, top-level
testbench 47 of 47, cell and clock/reset testbenches) were not run again on
4bdcce4, whose change is a keep attribute that no simulation sees, and
4bdcce4 was not routed.

## Run 64: R decode, table write enables, read word mask and write data

At 90248a6 the memory subsystem missed 167 MHz on seeds 1 and 4 out of
context (158.30 / 170.97 / 171.12 / 164.23 MHz). On seed 1 the path ran from
`s_channel` at (73, 40) through the R decode of the take grant and the read
flag into `r_missed_total_select`, five LUTs with nets of 1.80 and 1.57 ns.
Each select of R took the operation, the channel number, `grant_ready` and
`reading` of the selected channel, twelve inputs with a 3:1 selection ahead
of the decode. On seed 4 it ran from a bit of `w_channel` (named after a lane's
offer cell by synthesis, its D input is `d_channel`) at (72, 43) through the
channel decode at (102, 43) into the clock enable of `reading`, three LUTs with
nets of 1.92 and 2.16 ns. The same decode enabled every table field of the
channel, and its LUT at (102, 43) was placed far from both ends.

Commit 8e5a68d keeps a take and a reclaim as one-hot channel flags at S
(`s_take_hot`, `s_reclaim_hot`) and an abort and a release as flags of their
own. They are loaded with `s_operation` and hold with it, so R's decode is
an and-or of these flags with `grant_ready` and `reading`, at most thirteen
inputs without a selection. D registers three write enables per channel
(`w_table_hot`, already used by the candidate terms, `w_write_state_hot` and
`w_read_state_hot`), and W writes each channel's table under its own enable.
Counted on the out-of-context netlists, `r_missed_total_select` is four LUTs
deep (five at 90248a6), `r_take_granted` and `r_take_refused` two (three),
`r_missed_select` three (four), and `r_free_up_select` and `r_read_advance`
stay at four and three, because the mapper chains the shared terms for area
rather than building the two-level and-or. The enables of the table fields
now come straight from the `w_table_hot` flops (two LUTs before), and the
`reading` flags are one LUT from registers (an enable three LUTs deep before).
With that alone, seeds 1 to 3 met (182.58 / 175.90 / 171.97), and seed 4
missed at 160.31 MHz in the controller, from `capture_mask` through the
8-way selection by `capture_word` into `bus_word`, five LUTs with a last net of
1.73 ns. The same path limited seed 1 of runs 57 and 58.

Commit 1c3f259 shifts the read word mask out as the words arrive, as the
write side already does, so the keep flag is `capture_active` and bit 0 of a
register, and the last-word flag uses bit 1. `capture_keep` is one LUT deep
(four before) and the D input of `read_last` two (five). This is a change to
the controller. Seed 4 then met at 178.32 MHz, and seed 3 missed at 156.01 MHz in
the arbiter's write data multiplexer, from `fetch_tag_arrived` through the tag
decode and three LUTs of the 7:1 selection into `phy_dq_out`, with nets of
1.81, 1.30 and 1.17 ns. The same multiplexer limited seed 2 of runs 47 and 60.
Commit dad81fc decodes the tag one cycle ahead into one-hot selects, clears
each decimated word and the debug word in its register next to the source
unless it is fetched, and gates the capture words with a registered select, so
`write_data` is an or of seven sources, two LUTs deep (four before). With it
all four seeds meet.

Every former form is kept in simulation and compared with the new one in every
cycle: the R decode from `s_operation` and `s_channel`, the table write
enables from `w_valid`, `w_channel_operation`, `w_channel` and the state
selects, the read word keep and last flags from the selection by the word
count, and the write data from the binary tag. Each comparison has a planted
fault in the memory unit tests that stops the run with the comparison's own
message:

```
r-decode (take flag of every channel from the kind of channel 0)
%Error: paff_arbiter.sv:1214: Assertion failed in tb_memory.dut.arbiter: R decode 010110 differs from its former form 000000
table-enables (state write enable from the read state select)
%Error: paff_arbiter.sv:1220: Assertion failed in tb_memory.dut.arbiter.unnamedblk24: table write enables 100 of channel 0 differ from their former form
write-data (decimated words not cleared)
%Error: paff_arbiter.sv:1032: Assertion failed in tb_memory.dut.arbiter: write data c4d7f4fe of tag 1, former multiplexer 4007e03c
read-keep (word mask loaded one place off)
%Error: paff_sdram_controller.sv:848: Assertion failed in tb_memory.dut.controller: read word keep 0 and last 0, former 1 and 0
```

The plants `abort-not-missed` and `written-flag` follow their rewritten lines
(the missed select without the abort flag, the written flag cleared) and are
caught as before.

| Stage | memory_clk, seeds 1 / 2 / 3 / 4 (MHz) | Limiting path, seeds 1 / 2 / 3 / 4 |
|---|---|---|
| 90248a6 | 158.30 / 170.97 / 171.12 / 164.23 | R decode into `r_missed_total_select`, 5 LUTs (1), table enable of `reading`, 3 LUTs (4) |
| 8e5a68d | 182.58 / 175.90 / 171.97 / 160.31 | capture writer 1 decision, 5 LUTs (1), controller `capture_mask` into `bus_word`, 5 LUTs (2, 4), request words of lane 0's full-resolution reader through its eligibility compare, a carry chain and 3 LUTs (3) |
| 1c3f259 | 177.49 / 180.57 / 156.01 / 178.32 | write data multiplexer into `phy_dq_out`, 4 LUTs (1, 3), controller `b_row` into `b_row_equal`, 5 LUTs (2), controller activate flag through `activate_bank` into `precharge_wait_next`, 5 LUTs (4) |
| dad81fc | 173.37 / 176.40 / 181.59 / 169.20 | controller activate flag through `activate_bank` into `precharge_wait_next`, 5 LUTs (1), request words of lane 0's reference reader through its eligibility compare, a carry chain and 3 LUTs (2), controller `issue_read` into `precharge_wait_next`, 5 LUTs (3), arbiter `excluded` through the capture pick into `winner_capture_write`, 5 LUTs (4) |

Lines from the reports of 90248a6, seeds 1 and 4, of 1c3f259, seed 3, and of
dad81fc, seed 4:

```
90248a6, seed 1
memory_clk                                           167.00       158.30     -0.33  FAIL
  clk-to-q  0.46  0.46 Source arbiter.s_channel_TRELLIS_FF_Q.Q
     setup  0.00  6.32 Source arbiter.r_missed_total_select_TRELLIS_FF_Q.DI
1.50 ns logic, 4.82 ns routing

90248a6, seed 4
memory_clk                                           167.00       164.23     -0.10  FAIL
  clk-to-q  0.46  0.46 Source lane[0].offer_crossing.request_LUT4_D_Z_LUT4_Z_D_TRELLIS_FF_Q_1.Q
     setup  0.00  6.09 Source arbiter.w_new_reading_TRELLIS_FF_DI.CE
1.08 ns logic, 5.01 ns routing

1c3f259, seed 3
memory_clk                                           167.00       156.01     -0.42  FAIL
  clk-to-q  0.46  0.46 Source arbiter.fetch_tag_arrived_TRELLIS_FF_Q_1.Q
     setup  0.00  6.41 Source controller.phy_dq_out_TRELLIS_FF_Q_20.DI
1.29 ns logic, 5.12 ns routing

dad81fc, seed 4
memory_clk                                           167.00       169.20      0.08
  clk-to-q  0.46  0.46 Source arbiter.excluded_after_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
     setup  0.00  5.91 Source arbiter.winner_capture_write_TRELLIS_FF_Q.DI
1.50 ns logic, 4.41 ns routing
```

| | 90248a6 | dad81fc |
|---|---|---|
| memory_clk, seeds 1 / 2 / 3 / 4 (MHz) | 158.30 / 170.97 / 171.12 / 164.23 | 173.37 / 176.40 / 181.59 / 169.20 |
| seeds meeting 167 MHz | 2, 3 | 1, 2, 3, 4 |
| core_clk, seeds 1 / 2 / 3 / 4 (MHz) | 192.98 / 201.94 / 182.32 / 191.86 | 184.88 / 184.88 / 200.28 / 198.89 |
| LUT cells and flip-flops | 7,283 and 7,814 | 7,308 and 7,862 |
| hold violations | 0 | 0 |

The four seeds of each commit ran side by side with `tests/unit/mem/ooc.sh`,
three at a time, each into its own folder. The netlists synthesized from
clean worktrees of 8e5a68d, 1c3f259 and dad81fc are identical to the ones
routed. Seed 4 of dad81fc meets by 0.08 ns through the capture pick into
`winner_capture_write`, one of the arbiter's five-LUT paths that run 62
named, and no seed of dad81fc is limited by the R decode, the table write
enables, the read word mask or the write data multiplexer. No hold violation
was reported in the twelve runs of the three commits or in the four of
90248a6.

With the sources of dad81fc the memory unit tests pass 39 of 39, among them
the four new plants. The top-level testbench passes 48 of 48 cases, whose
builds carry the same comparisons. The lint passes on both variants, the
four-state run passes on both variants with its two planted faults caught,
and `make synth` gives 28,717 LUT4 and 56,150 flip-flops (28,749 and 56,102 at 90248a6) with
1,533 crossing bits through library cells and the seven clocks of the clock
plan. The memory unit tests were not run on 8e5a68d and 1c3f259 alone. The
equivalence of the new forms is checked in simulation only and not proved
formally. `make model` was not run, because no port of the arbiter changes in
any cycle. The whole board design was not placed and routed for this record,
so whether the full-device netlist keeps these paths shorter is not known.
The LUT depths above were counted on the synthesized netlists with a script
outside the repository and are not a check of the test command.

## Run 65: the final design

Commit 1b769a1 adds to run 64 the controller's input fields loaded under the
queue's copy of the valid flag (0770228). The four seeds, each from a clean
worktree into its own folder with `tests/unit/mem/ooc.sh`, beside the
full-size runs of `runs/pnr-10.md`:

| Seed | Run 59 (49fa8cc) | 90248a6 | Run 64 (dad81fc) | Run 65 (1b769a1) | Worst path in run 65 |
|---|---|---|---|---|---|
| 1 | 169.61 | 158.30 | 173.37 | 175.35 | the arbiter's burst selection into the queue, 5 LUTs |
| 2 | 166.00 | 170.97 | 176.40 | 181.23 | a read word of lane 1's reference request FIFO, 5 LUTs |
| 3 | 172.41 | 171.12 | 181.59 | 180.15 | the arbiter's burst selection, 5 LUTs |
| 4 | 165.65 | 164.23 | 169.20 | 170.24 | capture writer 0's `multiply_busy`, 6 LUTs |

Every seed meets 167 MHz, with no hold violation. The paths were read from
the critical path reports only to their start and depth.

## Release 2.1: the memory paths of the routed 2.0 netlist

Release 2.1 must meet the memory clock by at least 0.5 ns (133.3 MHz) on eight
seeds of the full device. The memory critical path of each seed was read from
`report.json` of the routed 2.0 netlist: seeds 1 to 4 from the release run of
edade3c, and seeds 5 to 8 from `flow/pnr.sh` on the same netlist and
floorplan, four side by side. Seeds 5, 6 and 7 did not meet the memory clock
at all, which run H (an earlier netlist, `runs/pnr-12.md`) had not shown. The
reports give the worst path of each clock only, so paths other than the worst
within 0.5 ns were not listed.

| Seed | memory (MHz) | Slack | Worst memory path | LUT4 | Routing |
|---|---|---|---|---|---|
| 1 | 145.92 | +1.15 ns | synchronized write pointer of port 2's capture FIFO through its Gray decode | 7 | 4.94 ns |
| 2 | 149.72 | +1.32 ns | controller `write_sequence_tag` through the arbiter's fetch decode into capture writer 1's staging block RAM | 2 | 5.50 ns |
| 3 | 140.41 | +0.88 ns | bus window handshake (`window_crossing`) of the bus counters | 6 | 5.41 ns |
| 4 | 127.39 | +0.15 ns | `b_row` at (70, 74) into `b_row_equal` at (107, 21) | 4 | 6.56 ns |
| 5 | 122.96 | -0.13 ns | arbiter `w_push` at (22, 69) through the queue pop into the enable of `queue_entry[0]` | 2 | 7.26 ns |
| 6 | 113.96 | -0.78 ns | controller `in_valid` through `burst_accept` into the enable of `b_tag` at (58, 74) | 1 | 8.11 ns |
| 7 | 115.47 | -0.66 ns | controller `running` at (121, 27) into `memory_alive` at (11, 86) | 0 | 8.20 ns |
| 8 | 147.25 | +1.21 ns | the same net | 0 | 6.33 ns |

```
seed 5 NOT MET, nextpnr exited with status 1 in timing analysis after 1489 s, last progress: ERROR: Max frequency for clock '$glbnet$memory_clk': 122.96 MHz (FAIL at 125.00 MHz)
  routing  3.65  4.11 Net memory.controller.read_last_..._TRELLIS_FF_DI_Q[0] (22,69) -> (53,35)
  routing  0.98  5.30 Net memory.controller.read_last_..._LUT4_A_2_Z[0] (53,35) -> (53,26)
  routing  2.63  8.13 Net memory.arbiter.burst_write_TRELLIS_FF_Q_CE (53,26) -> (56,60)
seed 6
  routing  3.11  3.57 Net memory.drain_sync.sync_stage0_..._CE_Q[0] (100,71) -> (122,44)
  routing  5.00  8.77 Net memory.controller.burst_accept (122,44) -> (58,74)
seed 7
  routing  8.20  8.66 Net memory.controller_ready (121,27) -> (11,86)
```

The cell names are those that yosys gave the flip-flops after other nets; the
source lines of the cells name the registers (the seed 5 start is `w_push` of
`paff_arbiter.sv`, read from the LUT cone before its D input, and the seed 6
start is `in_valid`). Together with the pop of port 2's capture FIFO into its
popped word register (7.55 ns, 6.47 ns of routing, run H seed 2), these are
the causes that the RTL changes below remove. Every one except the decode
chain is a net across the die followed by the enable or data of flip-flops
that the placer put far from the gate or register that drives them.

### Fixes

| Commit | Cause | Fix |
|---|---|---|
| ecefce4 | capture FIFO decode, seven LUT4 | `cell_fifo_async` decodes each synchronized pointer over two registers, group parities of four bits and then the parities of the groups above, so no register bit has more than four inputs. With the output register, empty is a register formed with both outcomes of a read compared ahead |
| b63a5ae | pop into the popped word register | the capture writer's read enable is a register, high also while the FIFO is empty, and the port registers the FIFO head in every cycle, so the enable, the empty flag and the word each leave a flop. The writer decodes the tag as it loads the word and decides by an and-or of the tag flags |
| 0623b1f | `b_row`, `burst_accept` into B | B's fields load while B is empty, so their enable is B's valid flag, and a reset copy of B's row feeds the compare, the open rows and the command stage at the pins |
| d8aaa34 | queue entry enable | the controller queue is a ring with a one-hot write enable registered in D, and a pop moves only the read slot |
| adeb2d3 | `controller_ready` into `memory_alive` | the ready flag passes two registers on its way to the writers and the core |

The decoded pointers of every `cell_fifo_async` reach their side one cycle
later. A late pointer only hides words that are already written from the
reader, and free space that is already read from the writer, and full does not
use the decoded pointer. The new cell cases fill each variant to full and drain
it to empty at both clock ratios and check every word, and the planted pointer
one ahead and full one write late are caught there:

```
plant-fifo-pointer-ahead
FAIL 15928000: registered fifo, fast writer: read word 16, which was never written
plant-fifo-full-late
FAIL 15652000: registered fifo, fast writer: accepted word 16 with 16 unread
plant-fifo-empty-held
ERROR: build/mem/unit/plant-fifo-empty-held/cell_fifo_async.sv:233: cell_fifo_async: registered empty 0, staged words and read pointer give 1
```

Each changed form is compared in simulation with its former form in every
cycle (decoded pointers, registered empty, B's fields, the queue head, the
capture reads and the writer's decision), and each comparison has a plant in
`tests/unit/mem/run.sh` that it catches.

### LUT4 levels

Counted with `tools/logic_depth.py` on `build/synth/paff_top.json` of
`make synth` at edade3c (the release run's netlist) and at adeb2d3 (stamp
`4e14a302...1a457d`). The selections are the register names, or the source
line of the `always_ff` block and a cell name where yosys lost the name.

| Register | edade3c | adeb2d3 |
|---|---|---|
| capture FIFO 2, decoded write pointer | 7 into DI, from the synchronizer | 3 into DI of either register |
| capture FIFO 2, read pointer (`read_gray[10]`) | 3 into CE | 1 into CE, from the writer's read request |
| port 2, popped word register | 3 into CE, 2 into DI | no enable, 2 into DI from the staged words |
| capture writers, decision (12 flip-flops) | 6 | 5 |
| queue entries | 2 into CE and DI, from `w_push` | none, enable and data from W's flops |
| `b_tag` (B's fields) | 1 into CE, from `in_valid` | none, from `b_valid` |
| `b_row_equal` | 4, from `b_row[6]` | 5, from `bank_row` |
| `memory_alive` | 0, from `running` | 0, from `controller_ready_seen` |

The row compare is a LUT4 level deeper at adeb2d3 because ABC maps the cone
for area. Its sources now hold no load away from the pins, so its long net
(5.20 ns on seed 4) is gone if the placer keeps the copy with its loads, but
that was not checked on a placed design.

### Out of context

Four seeds side by side with `tests/unit/mem/ooc.sh`, each into its own
folder. The routed netlists of adeb2d3 are byte-identical to one synthesized
from `git archive` of that commit.

| Seed | e94af62 (RTL of edade3c) | first 2.1 form | adeb2d3 | Worst path at adeb2d3 |
|---|---|---|---|---|
| 1 | 167.56 | 160.31 | 182.25 | capture writer 0's `multiply_busy` into `burst_address`, 4 LUT4 |
| 2 | 186.39 | 167.59 | 174.76 | bus window handshake of the bus counters, 5 LUT4 |
| 3 | 181.62 | 178.00 | 174.37 | controller `b_activate_ready` into `precharge_wait`, 5 LUT4 |
| 4 | 172.83 | 172.77 | 181.36 | the same controller path, 5 LUT4 |
| core (67) | 184.67 to 194.70 | 181.72 to 194.86 | 186.67 to 203.09 | |

The first 2.1 form (every fix but the writer's decision) missed 167 MHz on
seed 1 at 160.31 MHz in capture writer 0's decision, six LUT4 from
`multiply_busy` with 4.53 ns of routing, the path that limited e94af62 at
167.56 MHz. The tag flags and the and-or decision of b63a5ae took it to five
levels. No hold violation was reported in any of the twelve runs.

```
adeb2d3, seed 3
memory_clk                                           167.00       174.37      0.25
core_clk                                              67.00       199.00      9.90
hold violations: 0
```

### Tests

At adeb2d3 the memory unit tests pass 46 of 46 (seven new plants among them,
bus efficiency 92.9 % against 92.8 % at edade3c), the cell testbenches and
plants pass on both variants, the lint passes on both variants, and
`make synth` gives 28,836 LUT4, 12,388 CCU2C and 56,403 flip-flops (28,752,
12,388 and 56,150 at edade3c) with 1,533 crossing bits through library cells,
the seven clocks of the clock plan and the reset tree check passing (12,932
flops with an asynchronous reset, 11 kept synchronizers). The top-level
testbench (`make tb-build tb BUILD_JOBS=4 JOBS=3`) passes 57 of 57 cases with
no listed miss, and the four-state run passes on both variants with both of
its plants caught (193 s). `make checks`, `make faults` and `make model` were
not run, because no tool, constraint or port of the ring protocol changed. The capture
writer's FIFO reads are the same in every cycle as before, and the other
changes alter no port of the memory subsystem except that `memory_ready`
rises one memory cycle later and a capture read enable may be high while the
FIFO is empty.

### Not run or not checked

* The full device was not placed and routed with these sources. Whether every
  seed of eight now meets the memory clock by 0.5 ns, and whether other
  clocks and hold are still met, is not known from this record.
* Only the worst memory path of each seed was read. The bus window
  handshake (seed 3, 0.88 ns of slack) is in the bus counters and was not
  changed, and the write tag path of seed 2 (1.32 ns) was not changed.
* The fetch decision of the capture FIFO's output register
  (`fetch_pointer != write_pointer_seen` and the staged count) is six LUT4
  deep into the enable of `fetch_pointer`, as at edade3c. It was not the worst
  path of any seed.
* The arbiter's W register of seed 5 sat at (22, 69), next to port 0. Its
  reset net is shared with the ports' memory-side flops (known issue 19),
  which may have drawn it there; this was not tested.
* The new forms are compared with the former ones in simulation only and not
  proved equal.
* `flow/floorplan.py` is unchanged. Each of its name patterns and its three
  pinned pop LUTs match cells of the netlist of adeb2d3, counted with a script
  outside the repository, but the floorplan itself was not run on it.
* The tests were run at adeb2d3 only, not at each of the commits before it.

## After the merge into main (2e0968b)

The memory fixes of adeb2d3 were merged into main (0c8ede6) beside the
bus counter of c6d022d, and 2e0968b then enables the capture writers'
staging memories in every cycle, so a fetch steps only the read pointer
(the fetch decoded from the controller's write pop had been the staging
memory's read enable, a cause of `runs/memory-paths-2.0.md`). Four seeds
side by side with `tests/unit/mem/ooc.sh build/mem/ooc21/seed$s $s` at
2e0968b:

| Seed | memory (167) | core (67) | Worst memory path |
|---|---|---|---|
| 1 | 186.25 (+0.62 ns) | 192.01 | capture writer 1's answer flag into `message_kind`, 5 logic cells, 3.87 ns routing |
| 2 | 182.95 (+0.52 ns) | 177.12 | decimated writer 1's request FIFO read pointer into its synchronizer's source register, 3 logic cells, 4.38 ns routing |
| 3 | 177.56 (+0.36 ns) | 188.08 | bus window handshake of the bus counters, 5 logic cells, 4.13 ns routing |
| 4 | 169.98 (+0.11 ns) | 197.39 | controller `a_block` through the carry chain into `a_next_last`, 1.03 ns first route |

Every seed meets 167 MHz, a third above the memory clock, with no hold
violation; seed 4 has the least margin (0.11 ns) in logic of the controller
that no change touched. In the same state of main the memory unit tests pass
46 of 46 and the top-level testbench 61 of 61 (`make -j6 test`, which passed
in 15 min 6 s).


## After the controller copies of the 2.1 routings (43e75c9, 6b45286)

The same command, four seeds side by side, on the RTL of 43e75c9 (B's
fields under a copy of B's valid flag, beside a release launch, at a lower
priority) and of 6b45286 (also the input register's fields under a third
copy of its valid flag, the write sequence's issues split and the ports'
memory reset synchronizers kept, which lie outside this unit). The worst
paths were not read.

| Seed | memory (167), 43e75c9 | memory (167), 6b45286 | core (67), 6b45286 |
|---|---|---|---|
| 1 | 180.80 (+0.46 ns) | 189.04 (+0.70 ns) | 199.64 |
| 2 | 177.84 (+0.36 ns) | 179.05 (+0.40 ns) | 183.65 |
| 3 | 179.95 (+0.43 ns) | 180.60 (+0.45 ns) | 194.97 |
| 4 | 186.08 (+0.61 ns) | 178.25 (+0.38 ns) | 186.15 |

Every seed meets 167 MHz, a third above the memory clock, with no hold
violation, on both commits.


## After the capture writer's flush input (e7855d8)

The same command, four seeds side by side, on the RTL of e7855d8, in which
each capture writer takes its port's pixel reset through a synchronizer of
its own and keeps a flush until the slot it holds or has asked for is
aborted. The run shared the machine with eight seeds of the full device.

| Seed | memory (167) | core (67) |
|---|---|---|
| 1 | 174.64 (+0.26 ns) | 186.71 |
| 2 | 181.23 (+0.47 ns) | 185.46 |
| 3 | 187.97 (+0.67 ns) | 179.34 |
| 4 | 192.05 (+0.78 ns) | 169.46 |

Every seed meets 167 MHz with no hold violation. The worst path of seed 1
runs in the arbiter, from `excluded_after` through the capture pick into
lane 0's release crossing (four LUT levels, 4.23 ns of routing), which the
change does not touch. The worst paths of seeds 2 to 4 were not read.

## After the controller's issue, pop and queue copies (9738559, 6bb0f7d, 74e42af)

The same command, four seeds side by side, on three commits of the change
that gives the controller's issue logic a register for a new burst
(9738559), the fetching requesters registered pops of their own (ad9c55f,
run at 6bb0f7d, which removes a simulation check only) and the input
register a copy of the queue's valid flag (74e42af). Each run shared
the machine with eight seeds of the full device, the last also with the
coverage run and the netlist smoke test.

| Seed | memory (167), 9738559 | memory (167), 6bb0f7d | memory (167), 74e42af | core (67), 74e42af |
|---|---|---|---|---|
| 1 | 172.24 (+0.18 ns) | 181.16 (+0.47 ns) | 185.43 (+0.59 ns) | 206.78 |
| 2 | 175.47 (+0.29 ns) | 175.53 (+0.29 ns) | 176.77 (+0.33 ns) | 191.35 |
| 3 | 179.18 (+0.41 ns) | 183.55 (+0.54 ns) | 173.70 (+0.23 ns) | 177.12 |
| 4 | 175.99 (+0.31 ns) | 170.77 (+0.13 ns) | 187.51 (+0.65 ns) | 166.69 |

Every seed meets 167 MHz with no hold violation on each commit. The
worst paths were not read.
