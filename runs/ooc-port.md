# Out-of-context timing of the video port

The video port (`paff_video_port` with its capture FIFO and crossing cells,
board cell variant) was placed and routed alone to check that the pixel
domain has a third of margin over 74.25 MHz before the full design exists.
The pixel clock was constrained at 99 MHz, the memory side at its own
125 MHz and the core side at 50 MHz.

```
yosys -p "read_slang -DCELLS_FABRIC_IO -f rtl/cells/board.f rtl/port/paff_video_port.sv --top paff_video_port; synth_ecp5 -nowidelut -top paff_video_port -json port.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --json port.json --pre-pack constraints/ooc_port_clocks.py --report port_report.json --seed 1
```

`CELLS_FABRIC_IO` builds the input registers from fabric flip-flops, because
nextpnr refuses IOLOGIC without a constrained pin:

```
ERROR: Failed to pack flipflop 'pins.bit_register[9].input_register' with 'syn_useioff' set into IOLOGIC.
```

## First run

The pixel domain passed at 108.4 MHz after routing, but the memory side of
the capture FIFO reached only 133.7 MHz against its 125 MHz. The critical
path ran from the synchronized write pointer through the Gray decode, the
level subtraction and the empty compare into the clock enable of the read
pointer:

```
Info: Max frequency for clock 'memory_clk': 133.65 MHz (PASS at 125.00 MHz)
Info:      logic  0.21  6.56 Source capture_fifo.pop_LUT4_Z.F
Info:    routing  0.92  7.48 Net capture_fifo.pop (65,45) -> (63,42)
Info: 2.49 ns logic, 4.99 ns routing
```

The three-quarter-line threshold (`position * 3 >> 2`) had also been mapped
to a MULT18X18D.

## Fix

`cell_fifo_async` now registers the decoded far pointer on each side and
derives empty and full from an equality with it, so the Gray decode and the
subtraction leave the push and pop paths. This adds one cycle to the lag of
the levels, which stay pessimistic. The threshold is now a shift and an add.
The cell and port testbenches passed again on both variants after the change.

## Result

| Clock | Constraint | Seed 1, first run | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| pixel_clk | 99 MHz | 108.44 MHz | 120.19 MHz | 120.15 MHz | 111.58 MHz |
| memory_clk | 125 MHz | 133.65 MHz | 191.61 MHz | 195.47 MHz | 210.44 MHz |
| core_clk | 50 MHz | 338.98 MHz | 317.97 MHz | 360.10 MHz | 359.58 MHz |

| Resource | First run | After the fix |
|---|---|---|
| TRELLIS_COMB | 603 | 581 |
| TRELLIS_FF | 570 | 592 |
| DP16KD | 2 | 2 |
| MULT18X18D | 1 | 0 |

The pixel domain meets 99 MHz on all three seeds with at least 12 % to spare.
The longest routed paths between the domains were 1.1 to 1.6 ns, all of them
into a `sync_stage0` register.

Not checked here: hold time (nextpnr printed no hold figures for this run),
the input register timing against the receiver, which needs the real pins,
and the 23 input registers, which sit in the fabric in this run and in
IOLOGIC in the full design.

## Decoded edges registered

In the routed full design the video2 pixel clock kept only 0.48 ns on seed 54
of 6ced27c, and seeds 61 and 62 of the behavioral-cell experiment missed the
pixel target by up to 0.98 ns (`runs/pnr-4.md`). The worst pixel path ran from
the fabric stage after the pins through the edge detection, the carry chains
that place a vsync edge against the quarter-line thresholds, and the break
decision of the tracker, into the write side of the capture FIFO. The same
chain was the worst pixel path out of context on all three seeds of the
parent commit (ba4a114), a little over 8.7 ns, with about two thirds of it
routing:

```
Info: Max frequency for clock  'pixel_clk': 112.85 MHz (PASS at 99.00 MHz)
Info:   clk-to-q  0.46  0.46 Source position_TRELLIS_FF_Q_2.Q
Info:    routing  0.64  4.26 Net field1_edge_LUT4_Z_D_LUT4_Z_D (65,55) -> (63,54)
Info:    routing  1.13  7.96 Net abort_acknowledge_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z[3] (62,53) -> (63,48)
Info:      setup  0.00  8.86 Source capture_fifo.storage.write_data_LUT4_Z_30_D_TRELLIS_FF_Q.CE
Info: 2.68 ns logic, 6.18 ns routing
```

The port now registers the decoded events before the tracker sees them: the
field-1 and field-2 vsync edges, the rising and falling edges of `DE`, `DE`
itself, the luma byte and the lost-sync compare. The tracker reads only these
registers. Every one of its inputs from the pins moves a clock later together,
so the FIFO words and their order are unchanged and each word is written one
pixel clock later. The settings and the clock-stop abort reach the tracker
through crossings and were never aligned to a particular pixel clock. The
vsync compares now end in a register next to the position counter, and the
worst pixel path is inside the tracker, from the field line count through the
break decision to the FIFO write side:

```
Info: Max frequency for clock  'pixel_clk': 133.74 MHz (PASS at 99.00 MHz)
Info:   clk-to-q  0.46  0.46 Source field2_vsync_TRELLIS_FF_DI_Q_LUT4_D_C_LUT4_Z_D_LUT4_Z_A_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.48 Source capture_fifo.storage.write_data_LUT4_Z_25_D_TRELLIS_FF_Q.CE
Info: 1.92 ns logic, 5.56 ns routing
```

| Clock | Constraint | ba4a114 seed 1 | seed 2 | seed 3 | Registered edges seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|
| pixel_clk | 99 MHz | 112.85 MHz | 114.69 MHz | 113.71 MHz | 139.31 MHz | 133.74 MHz | 139.06 MHz |
| memory_clk | 125 MHz | 165.32 MHz | 195.16 MHz | 175.75 MHz | 214.55 MHz | 223.36 MHz | 211.06 MHz |
| core_clk | 50 MHz | 323.94 MHz | 411.86 MHz | 367.78 MHz | 354.23 MHz | 293.60 MHz | 375.52 MHz |

| Resource | ba4a114 | Registered edges |
|---|---|---|
| TRELLIS_COMB | 577 | 581 |
| TRELLIS_FF | 604 | 617 |
| DP16KD | 2 | 2 |
| MULT18X18D | 0 | 0 |

The worst pixel path shrank from 8.7 to 8.9 ns to 7.2 to 7.5 ns, and the pixel
clock gained 19 to 26 MHz on every seed. The three seeds of each commit ran
side by side (`SEED=n flow/ooc.sh`), and `flow/timing.py` found no hold
violation in any of the six routed analyses. With the change, and with the
synchronized PLL lock of the clock and reset controller in the same tree, the
port and clock/reset testbenches passed on both cell variants, the top-level
testbench passed all 35 cases (`make tb`) and the four-state run passed on both
variants.

The full design was also placed without routing on seed 54, with the settings
of `flow/pnr.sh` (static placer), once from the netlist of ba4a114 and once
from the same netlist with this change and the synchronized PLL lock. The
netlist of ba4a114 gave the same estimates as seed 54 of `runs/pnr-4.md`.

| Clock after placement, seed 54 | Target | ba4a114 | Registered edges |
|---|---|---|---|
| video0 pixel | 74.25 MHz | 80.30 MHz | 92.19 MHz |
| video1 pixel | 74.25 MHz | 100.84 MHz | 117.59 MHz |
| video2 pixel | 74.25 MHz | 72.28 MHz | 121.29 MHz |
| memory | 125 MHz | 79.38 MHz | 83.63 MHz |
| core | 50 MHz | 46.64 MHz | 55.24 MHz |

Not checked here: the full design was not routed with this change, so the
routed pixel margin on several seeds is still to be shown by the next
full-size runs. The same placement on seed 61 was stopped before it finished,
to free the machine. The memory and core estimates changed as well. Their
worst paths lay outside the port on every earlier seed, so the change is taken
to be placement variation, which was not checked path by path.

## Capture FIFO read through the output register

Commit 5655f92 reads the capture FIFO through the block RAM's output
register: the FIFO is the library's asynchronous FIFO with `OUTPUT_REGISTER`
set, which fetches ahead into four staging registers, and the port holds the
popped word in a register for the cycle after the read enable. The reason was
seed 1 of the full design at 1d405e2 (`runs/pnr-8.md`), whose worst memory
path ran from the unregistered block RAM output of the capture FIFO of port 2
(5.05 ns) over 4.03 ns of routing to the capture writer. Three seeds ran side
by side with `SEED=n flow/ooc.sh`:

| Clock | Constraint | Registered edges, seed 1 | seed 2 | seed 3 | 5655f92, seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|
| pixel_clk | 99 MHz | 139.31 MHz | 133.74 MHz | 139.06 MHz | 134.99 MHz | 137.46 MHz | 134.97 MHz |
| memory_clk | 125 MHz | 214.55 MHz | 223.36 MHz | 211.06 MHz | 210.44 MHz | 198.65 MHz | 205.63 MHz |
| core_clk | 50 MHz | 354.23 MHz | 293.60 MHz | 375.52 MHz | 359.07 MHz | 321.85 MHz | 314.47 MHz |

| Resource | Registered edges | 5655f92 |
|---|---|---|
| TRELLIS_COMB | 581 | 729 |
| TRELLIS_FF | 617 | 814 |
| DP16KD | 2 | 2 |

No hold violation on any seed. The port and cell testbenches passed on both
cell variants and the top-level testbench passed all 47 cases with the
change. The memory clock's out-of-context figure is that of the port alone;
the path that the change removes only appears when the capture writer is
placed far from the FIFO's block RAM, as in the full design.

## Capture at either edge

The port now samples its 11 used pins at both edges of the pixel clock in
`cell_io_in_ddr`, picks one sample by `EDGE` of `PORT_FORMAT` in the fabric
register behind the cells, and carries the bit through the settings crossing,
which grew from 23 to 24 bits. The chroma and low luma pins keep `cell_io_in`.
With `CELLS_FABRIC_IO` the DDR cell is a rising-edge and a falling-edge
fabric register followed by two rising-edge registers, so this run also holds
a half-cycle transfer inside the pixel clock that the full design keeps inside
the I/O cell. Two seeds of each commit ran side by side with
`SEED=n flow/ooc.sh`, the parent commit e94af62 into a separate build folder:

| Clock | Constraint | e94af62, seed 1 | seed 2 | Either edge, seed 1 | seed 2 |
|---|---|---|---|---|---|
| pixel_clk | 99 MHz | 134.99 MHz | 137.46 MHz | 135.39 MHz | 140.37 MHz |
| memory_clk | 125 MHz | 210.44 MHz | 198.65 MHz | 208.68 MHz | 217.25 MHz |
| core_clk | 50 MHz | 359.07 MHz | 321.85 MHz | 337.15 MHz | 312.99 MHz |

| Resource | e94af62 | Either edge |
|---|---|---|
| TRELLIS_COMB | 729 | 748 |
| TRELLIS_FF | 814 | 851 |
| DP16KD | 2 | 2 |

The worst pixel path stays inside the tracker on both seeds, for example from
the field line count into the capture FIFO's write side on seed 1:

```
Info: Max frequency for clock  'pixel_clk': 135.39 MHz (PASS at 99.00 MHz)
Info:   clk-to-q  0.46  0.46 Source field_line_TRELLIS_FF_Q_6.Q
Info: 2.58 ns logic, 4.80 ns routing
```

`flow/timing.py` found no hold violation on any of the four runs. nextpnr
printed a critical path only for rising-to-rising transfers of the pixel
clock, so the half-cycle transfer of the fabric DDR cell was never the worst
one, but its own delay was not read. Of the 37 more flip-flops, 33 are the
DDR cells (four registers a pin where the input register was one) and four
carry the edge bit through the crossing and the port.
