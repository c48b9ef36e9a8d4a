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

The netlist was synthesized from commit abfd47d in 605 s (synthesis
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

The smoke test does not pass, and the cause is not found. Two differences are
known. `LANE_CYCLES` one above the last record's cycle count is an RTL fault of
that commit: the RTL, run with the same case and the SDRAM bank fault patched,
delivered all six records per channel and failed on the same comparison
(`LANE_CYCLES 16009, last record 16008`). It no longer appears at f6a5695,
where all 26 design cases pass.
The missing records are a difference between the netlist and the RTL, and can
come from the stand-ins, from the start-up values (every netlist flip-flop and
RAM word starts at 0, where Verilator gives the RTL random values), or from the
synthesis. Yosys reported 121 variables of `paff_arbiter`,
`paff_capture_writer`, `paff_sdram_controller` and `paff_search` that an
asynchronous reset process assigns only outside reset (`asynchronous load
value missing`), and these are candidates.

| Run | Records (channel 0, 1, 2) | Result |
|---|---|---|
| RTL of the same time, bank fault patched | 6, 6, 6 | failed on `LANE_CYCLES` only |
| netlist, library RAM model | 0, 0, 0 | failed, only the debug access reached the SDRAM |
| netlist, RAM stand-in | 0, 1, 1 | failed |

The netlist was not synthesized again from f6a5695, where the RTL
passes all its cases, because one netlist build took 66 minutes on the shared
machine (against 10 minutes for the first build, which had the empty library
RAM). `sh tests/netlist/run.sh` must be run again on the release commit.

## Time

| Step | Time |
|---|---|
| synthesis | 605 s |
| `write_verilog` and library extraction | 30 s |
| stand-in testbench | 20 s |
| Verilator build of the netlist testbench | 10 min with the library RAM, 66 min with the stand-in |
| smoke case | 140 s with the library RAM, 393 s with the stand-in |

## Not checked

Only the smoke case is run on the netlist. The silicon cell variant has no
netlist. Timing is not simulated, because the models carry no delays, so the
run checks the function of the synthesized logic and not its timing.
