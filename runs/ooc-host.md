# Out-of-context timing of the host link

The host link (`paff_host` with its crossing cells and the trace store) was
placed and routed alone to check the core side against 67 MHz and the fifo
side against 80 MHz, a third above their 50 and 60 MHz clocks. The memories
are the board cells. The I/O cells are the silicon variants, because nextpnr
packs no IOLOGIC without a constrained pin, and the tristate of `usb_d` is
turned into logic, because an out-of-context run has no I/O buffer to carry
it. Both steps only remove the pin registers from the run, whose timing
belongs to the bridge budget in the host link chapter of the specification.

```
sed 's|rtl/cells/board/cell_io_|rtl/cells/silicon/cell_io_|' rtl/cells/board.f > cells.f
yosys -p "read_slang -f cells.f -f rtl/host/host.f --top paff_host -G VERSION=131330 -D SYNTHESIS; hierarchy -top paff_host; \
    proc; tribuf -formal; synth_ecp5 -nowidelut -top paff_host -json paff_host.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --json paff_host.json --pre-pack clocks.py --report report.json --seed 1
```

From release 2.1 on, `paff_host` takes `VERSION` from the top level and has
no default, so the command above gives it (131330 is 0x00020102; the runs below were made before,
when it had one).

`clocks.py` holds `ctx.addClock("core_clk", 67)` and
`ctx.addClock("fifo_clk", 80)`. The flow's `flow/ooc.sh` was not used,
because it gives every clock one frequency and keeps the board I/O cells:

```
ERROR: Failed to pack flipflop 'phy.strobe_outputs.bit_register[2].output_register' with 'syn_useioff' set into IOLOGIC.
ERROR: cell type '$_TBUF_' is unsupported (instantiated as 'usb_d_$_TBUF__Y_6')
```

## First run

The first synthesis mapped the trace dump length (`5 + 9 * count`) to a
MULT18X18D. It was rewritten as a shift and an add before routing.

The first routed run met the core side with room and the fifo side by 10 ps.
The critical path started at the output of the stream FIFO's EBR, which has no
output register, and ran through the framer's valid logic and the PHY's byte
select into the data pin register:

```
Info: Max frequency for clock 'fifo_clk': 80.05 MHz (PASS at 80.00 MHz)
Info:   clk-to-q  5.05  5.05 Source stream_crossing.storage.memory.0.0.DOB8
Info:    routing  1.59  6.64 Net stream_out_data[8] (64,46) -> (70,57)
Info: 6.50 ns logic, 5.99 ns routing
```

## Fix

The stream word now passes a register between the FIFO and the framer, at the
cost of one word every second fifo cycle, which is the PHY's write rate
anyway. The PHY keeps two bytes ahead of the pins, so a byte taken at an edge
is replaced from its own register instead of straight from the framer. The
testbench passed with both cell variants after the change, and the five
planted faults of `tests/unit/host/mutants.sh` were each caught.

## Result

| Run | core_clk (67 MHz) | fifo_clk (80 MHz) | LUT4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| first | 107.25 MHz | 80.05 MHz | 2,775 | 2,158 | 25 | 0 |
| registered stream and PHY bytes | 114.14 MHz | 116.85 MHz | 2,845 | 2,177 | 25 | 0 |

No hold violation was reported. The longest routed delay between the two
domains was 2.45 ns in each direction, against the 16.67 ns bound for fifo and
core crossings. The 25 EBRs are the 24 of the trace store and one for the
stream FIFO. The new critical path of the fifo side runs from the receiver's
byte buffer through the parser to the PHY's skid counter (8.56 ns, 2.12 ns of
it logic).

Only seed 1 was run. The pin registers, the input delay of the bridge inputs
and the pad timing were not part of this run.
