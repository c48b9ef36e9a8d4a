# Netlist smoke test

The synthesized netlist of `paff_top` (board cells, `flow/synth.tcl`) is run
through the smoke case of the top-level testbench
(`generated_static_256x64`, three ports, six pictures each, records compared
with the model). The run is

```
sh tests/netlist/run.sh                       # synthesizes rtl/board.f first
sh tests/netlist/run.sh build/synth/paff_top.json
```

The script writes the netlist with `write_verilog -noattr`, builds the
testbench with `make -C tests/tb smoke` and prints the case result. The
netlist is simulated with the cell models of the yosys library
(`lattice/cells_sim_ecp5.v`) for `LUT4`, `CCU2C`, `TRELLIS_FF` and
`TRELLIS_DPR16X4`, and with stand-ins from `tests/netlist/ecp5_models.sv` for
the rest:

| Primitive | Instances | Why a stand-in is needed |
|---|---|---|
| `EHXPLLL` | 1 | no simulation model in the library |
| `MULT18X18D` | 36 | no simulation model in the library |
| `ODDRX1F` | 1 | no simulation model in the library |
| `DP16KD` | 141 | the library module declares parameters only and drives no output |
| `TRELLIS_IO` | 40 | the library model compares `T` with `z`, which Verilator cannot lower to a pin enable |

The PLL stand-in measures the reference period and makes CLKOP at
CLKI x CLKFB_DIV / CLKI_DIV and CLKOS at the VCO divided by CLKOS_DIV, so
25 MHz gives 125 and 50 MHz with the committed settings. The block RAM
stand-in covers the widths the mapping uses (x4, x9, x18 and x36, one width
on both ports, NOREG outputs, byte enables on the low address bits) and stops
the simulation on any other configuration. The multiplier stand-in is
combinational only and stops on a registered mode. `tests/netlist/models_tb.sv`
checks all three against reference values before the netlist is built, and it
failed as expected on a copy whose RAM ignored the byte enables (11 words
reported wrong).

## Runs

The first two runs use a netlist synthesized from commit abfd47d in 605 s (synthesis
statistics: 34,611 LUT4, 12,841 CCU2C, 53,944 TRELLIS_FF, 141 DP16KD, 36
MULT18X18D). Building the netlist testbench takes about 10 minutes and 5.5 GB
of memory in Verilator. The case runs in about 140 s.

### First run, library RAM model

```
  7398.495 us: channel 0: no record for source picture 0 (picture count 0)
  7405.040 us: channel 0: 0 events of code 2, expected at least 1
  7405.040 us: channel 0: 0 pictures analyzed, the case lists 6
case generated_static_256x64: failed (7405 us simulated, 6406566 steps, 139.0 s)
```

The device answered every register access, initialized the SDRAM and did the
debug write and read, but wrote nothing else to the SDRAM and sent no event.
A probe bound into the netlist showed the capture FIFO pointers of port 0
moving exactly as in the RTL while its read data stayed constant, and the
result mover never leaving one state. Every block RAM read returned a
constant, because the library `DP16KD` has no behavior. The stand-in above
was written for it.

### Second run, block RAM stand-in

```
  channel 0: 0 records, 0 field pair, last cycles 0
  channel 1: 1 records, 0 field pair, last cycles 16143
  channel 2: 1 records, 0 field pair, last cycles 16143
  7398.495 us: channel 0: no record for source picture 0 (picture count 0)
  7398.495 us: channel 1: no record for source picture 1 (picture count 1)
  7403.940 us: channel 1 LANE_CYCLES 16144, last record 16143
  7409.440 us: channel 0: 0 pictures analyzed, the case lists 6
case generated_static_256x64: failed (7409 us simulated, 6410374 steps, 393.2 s)
```

With working block RAMs the netlist captures, reads the ring and analyzes.
Channels 1 and 2 each delivered their first record, and the checker found it
equal to the model's. After that no record followed on any channel, and
channel 0 delivered none.

An earlier version of this record compared this result with an RTL run that
delivered six records per channel, and left the cause open. That RTL binary
was built at 14:09 from the working tree, not from abfd47d. Run again, it gives
the records and cycle counts of 12ab3c2 (`last cycles` 16008, 16028, 16077),
so it already carried the arbiter fix of a02669e described below.

### Cause of the second failure

The RTL of abfd47d, with only the MODE bank fix of 12ab3c2 added, was run
through the same case with every register and memory word starting at 0
(Verilator `--x-assign 0 --x-initial 0`) and with the PLL model starting its
outputs on the second reference edge, as the stand-in does. Its result file
is identical to the netlist's, line for line:

```
  channel 0: 0 records, 0 field pair, last cycles 0
  channel 1: 1 records, 0 field pair, last cycles 16143
  channel 2: 1 records, 0 field pair, last cycles 16143
case generated_static_256x64: failed (7409 us simulated, 6410374 steps, 14.8 s)
```

The same RTL fails in the same way, with the same overflow times below, in
every other combination of start-up values (zero or random) and PLL model
(the RTL's or the moved copy), the testbench's own flags included. Neither
the start-up values nor the PLL stand-in decide the outcome. The SDRAM
command trace of the abfd47d netlist (`+sdram_trace`) equals that of this RTL
run for all 6,907 commands up to 1871.3 us, where the netlist run was
stopped.

The fault is in the arbiter of abfd47d. A capture write message was a
candidate whenever the channel had no write open, even with the controller
queue full, so a third burst was pushed into the two-entry queue and lost. A
check of `w_push && !queue_pop && queue_count == QUEUE_DEPTH`, added to a copy
of that RTL, reports

```
721748000 arbiter: controller queue overflow, channel 0
721956000 arbiter: controller queue overflow, channel 1
```

and no record follows on any channel after these two overflows. The path
from the lost bursts to the stall was not traced further. Commit a02669e
admits a write only while the queue has room, and the RTL of 12ab3c2 (a02669e with the MODE bank fix)
delivers six records on every channel in the same zero-start run. The netlist
was a faithful copy of its RTL, and no stand-in, script or synthesis setting
needed a change.

### Third run, netlist of 58b2127

The netlist was synthesized from 58b2127 (34,431 LUT4, 12,767 CCU2C, 54,570
`TRELLIS_FF`, 141 `DP16KD`, 36 `MULT18X18D`, 135 `TRELLIS_DPR16X4`) and
compared register by register with its own RTL. `tests/netlist/probe.py
generate` takes every flip-flop whose output carries a source name (28,489
bits in 620 instance and clock groups, 1,542 names) and writes one probe for
the netlist and one for the RTL, both bound into `paff_top`. Unnamed flip-flops
(26,070), unpacked arrays and the 11 state registers that the FSM pass
recodes are left out. Each probe prints a hash per group every 1024 edges of
its clock and every value inside a window given by `+probe_from` and
`+probe_to` in ns. `probe.py compare` lists the groups whose hashes part after
the start-up period and the bits that part after having been equal.

Both sides were built with all-zero start-up values, and the RTL with a copy
of `cell_pll.sv` whose outputs start on the second reference edge like the
stand-in, so the clocks of both runs line up to the picosecond. The RTL build
needs `-fno-dfg`, because Verilator 5.046 stops with an internal error
(`Non packed vertex has no 'width'`) on the references into
`paff_sdram_controller`. The steps were

```
python3 tests/netlist/probe.py generate build/synth/paff_top.json build/synth/yosys.log <folder>
# netlist: the files of run.sh plus <folder>/probe_netlist.sv
# rtl: rtl/board.f plus <folder>/probe_rtl.sv
# both: --x-assign 0 --x-initial 0 in place of unique
tb --case generated_static_256x64 --cases build/cases +probe_file=<trace> +probe_from=<ns> +probe_to=<ns>
python3 tests/netlist/probe.py compare <folder>/probe.map <netlist trace> <rtl trace>
```

Both runs passed:

```
  channel 0: 6 records, 0 field pair, last cycles 15986
  channel 1: 6 records, 0 field pair, last cycles 16060
  channel 2: 6 records, 0 field pair, last cycles 16201
case generated_static_256x64: passed (3098 us simulated, 2680445 steps, 160.7 s)
```

The RTL gave the same lines in 13.1 s. The hashes part in five groups only.
The first bits that part in each group were traced, and none of them is
used by the design:

| Group | From | Bits | Why it is harmless |
|---|---|---|---|
| `memory.capture[0..2].writer` | start to 245.8 us | `slot_base` | not reset (`asynchronous load value missing`), so the netlist holds other bits than the RTL's 0 until the first take answer loads it, before its first use |
| `memory.arbiter` | start | `*_words`, `winner_burst_words` | pipeline words without reset, read only with their valid bit |
| `memory.arbiter`, `memory` | 660.9 us | `r_write_pointer`, `r_free`, then `answer_slot` | a burst has `s_channel` 3, the channel tables have three entries, the RTL reads 0 and the netlist another entry; used only by channel operations |

### Official run

`sh tests/netlist/run.sh build/netlist-debug/paff_top.json` was run on the
netlist of 58b2127 with the committed script, stand-ins and testbench flags
(random start-up values, no probe):

```
  channel 0: 6 records, 0 field pair, last cycles 15986
  channel 1: 6 records, 0 field pair, last cycles 16060
  channel 2: 6 records, 0 field pair, last cycles 16201
case generated_static_256x64: passed (3098 us simulated, 2680445 steps, 116.5 s)
netlist smoke: 3757 s
PASS netlist smoke
```

The smoke test passes on the netlist of 58b2127, with the cycle counts and
step count of the RTL.

| Run | Netlist or RTL | Records (channel 0, 1, 2) | Result |
|---|---|---|---|
| netlist, library RAM model | abfd47d | 0, 0, 0 | failed, only the debug access reached the SDRAM |
| netlist, RAM stand-in | abfd47d | 0, 1, 1 | failed |
| RTL, MODE bank fix, zero start | abfd47d | 0, 1, 1 | failed, same result file and SDRAM trace as the netlist |
| RTL, zero start | 12ab3c2 | 6, 6, 6 | failed on `LANE_CYCLES` only, fixed in c11a378 |
| netlist with probe, zero start | 58b2127 | 6, 6, 6 | passed, registers equal to the RTL |
| `tests/netlist/run.sh` | 58b2127 | 6, 6, 6 | passed |
| `tests/netlist/run.sh`, DP16KD output register in the stand-in | 5ec21f6 | 6, 6, 6 | passed |

The run on 5ec21f6 used the netlist of the routed seeds of `runs/pnr-5.md`.
Its block RAMs include the descriptor and staging memories with the port B
output register (`REGMODE_B` `OUTREG`), which the stand-in now models
(`tests/netlist/models_tb.sv` checks the one-cycle delay and fails when the
register is left out). The run took 2,433 s end to end on a machine running
other jobs, and the case 136.8 s:

```
case generated_static_256x64: passed (3100 us simulated, 2681655 steps, 136.8 s)
PASS netlist smoke
```

## Time

| Step | Time |
|---|---|
| synthesis | 605 s (abfd47d), 627 s (58b2127) |
| `write_verilog` and library extraction | 30 s |
| stand-in testbench | 20 s |
| Verilator build of the netlist testbench | 10 min with the library RAM, 66 min with the stand-in, 73 min with the probe (5.6 GB), 60 min for the passing run |
| smoke case on the netlist | 140 s with the library RAM, 393 s with the stand-in, 161 s with the probe, 117 s passing |
| `tests/netlist/run.sh` end to end, json given | 3757 s |
| RTL build with the probe, and its smoke case | 2 min, 13 s |

## R2 with the bridge input delay

`make netlist-smoke` on the R2 netlist of 9ddb4d7 (the synthesis of run I in
`runs/pnr-12.md`, 12,388 CCU2C), whose ten bridge inputs pass an input delay
cell, passed with the pass-through stand-in of that cell added to
`tests/netlist/ecp5_models.sv` in 397b724. The machine also ran a full-length
case and the test command.

```
case generated_static_256x64: passed (4334 us simulated, 3749879 steps, 163.4 s)
netlist smoke: 1319 s
PASS netlist smoke
```

## Not checked

Only the smoke case is run on the netlist. The silicon cell variant has no
netlist. Timing is not simulated, because the models carry no delays, so the
run checks the function of the synthesized logic and not its timing.

The register comparison covers 28,489 of the 54,570 flip-flops. Flip-flops
without a source name, unpacked arrays (memory words, line buffers and the
ring tables) and the recoded state registers are not compared, and the block
RAM and multiplier outputs are seen only through the registers they feed. The
abfd47d netlist was not rebuilt with the probe. Its equality with the RTL of
that commit rests on the result file and the SDRAM command trace.
