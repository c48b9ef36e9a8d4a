# Out-of-context timing of paff_memory

The memory subsystem was placed and routed on its own with
`tests/unit/mem/ooc.sh`: Yosys `read_slang` and `synth_ecp5 -nowidelut` through
`flow/synth.tcl`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --placer static`, seed 1. The memory clock is constrained at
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

In runs 4 and 5 both clocks were constrained at 167 MHz, and the memory clock
net carried the name of the forwarded `sdram_clk`.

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

Lines from the report of run 16, the committed state:

```
core_clk                                              67.00       176.43      9.26
memory_clk                                           167.00       107.25     -3.34  FAIL
clk-to-q 0.46 0.46 arbiter.s_channel_TRELLIS_FF_Q.Q
routing 2.56 3.02 arbiter.descriptor_write_TRELLIS_FF_DI_Q[0]
routing 2.33 8.99 arbiter.r_paused_TRELLIS_FF_Q_DI_LUT4_B_Z[1]
setup 0.00 9.32 arbiter.r_grant_TRELLIS_FF_Q.DI
```

## Not met and not checked

The target of 167 MHz is not met, and neither is the 125 MHz that the memory
clock runs at. The best figure is 113.3 MHz (run 12). From run 12 on the
limiting paths have six to eight logic levels, and routing takes about two
thirds of their delay, so the figure moves by several MHz between runs with
the static placer (runs 13 to 16). The committed state reaches 107.3 MHz. The
remaining paths are table reads of the slot pipeline (the R and D stages select
one of three channel entries and act on it in the same cycle) and the
controller's promotion of burst B. Splitting the R stage into a channel
select and a compare, and floorplanning the arbiter next to the controller,
are the next steps.

The I/O register paths, the crossing delays between the clocks and hold times
at the pads are not covered by an out-of-context run. Only seed 1 was run.
