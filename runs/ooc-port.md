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
