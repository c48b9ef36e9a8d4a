# Search unit out of context

The search unit (`paff_search`) was synthesized alone and placed and routed out of context on the LFE5U-85F, speed 7, CABGA554, against 67 MHz, a third above the 50 MHz core clock. Every run used the board cell variant, with these commands (R2 adds `-G RANGE_FRAME_Y=12 -G RANGE_FIELD_Y=6` to `read_slang`):

```
yosys -p "read_slang -f files.f --top paff_search -D SYNTHESIS; hierarchy -top paff_search; \
    synth_ecp5 -nowidelut -top paff_search -json paff_search.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 67 \
    --json paff_search.json --report report.json --log nextpnr.log --timing-allow-fail
```

`files.f` lists `rtl/cells/board/cell_ram_dp.sv` and the five search files. `--timing-allow-fail` only lets the report be written on a miss, and no run missed. The default nextpnr seed was used for every run.

## Results

| Run | Source | LUT4 | CCU2C | FF | TRELLIS_COMB | EBR | Fmax (MHz) | Worst path (ns) |
|---|---|---|---|---|---|---|---|---|
| R1 | first unit | 6,248 | 3,303 | 10,325 | 15,472 | 20 | 103.50 | loader gate to descriptor enables, 9.66 |
| R2 | first unit | 6,272 | 3,306 | 10,341 | 15,490 | 20 | 80.55 | step end to next-step enables, 12.42 |
| R1 | gate and step flags registered | 6,259 | 3,302 | 10,343 | 15,467 | 20 | 94.67 | region beat to shadow enables, 10.56 |
| R2 | borrows as carry inputs | 5,335 | 3,306 | 10,419 | 14,573 | 20 | 103.68 | vector distance, 9.64 |
| R1 | rows staged before the shadow buffer | 5,334 | 3,299 | 10,499 | 14,554 | 20 | 107.92 | vector distance, 9.27 |
| R1 | distance in two stages (final) | 5,309 | 3,272 | 10,439 | 14,435 | 20 | 111.77 | next-step row compare, 8.95 |
| R2 | distance in two stages (final) | 5,313 | 3,282 | 10,439 | 14,469 | 20 | 103.91 | region beat to beat counters, 9.62 |

No run used a multiplier, and no hold violation was reported. The first R1 netlist held two LUT RAMs (TRELLIS_DPR16X4) for the loader's burst descriptors. They were rewritten as packed registers before the first R2 run, so that no memory is inferred outside the cell library.

LUT4 and CCU2C are counted by yosys, where a CCU2C holds two LUT4s. TRELLIS_COMB is the placed count of nextpnr.

## Limiting paths and fixes

The first R1 run reached 103.5 MHz. Its worst path ran from the loader's region progress compare (`read_regions >= gate_regions`) through the request handshake into the enables of the burst descriptors, 9.66 ns. The R2 run, whose source differed only in the descriptor registers, reached 80.6 MHz, limited by the step sequencer: `column == 23` decided the step end, the region start and the move of the next step, which drives the enables of about 100 registers, 12.4 ns.

```
Info: Max frequency for clock 'clk': 103.50 MHz (PASS at 67.00 MHz)    R1, first run
Info: Max frequency for clock 'clk': 80.55 MHz (PASS at 67.00 MHz)     R2, first run
```

The loader gate was made a register, closed for one cycle after every request so that it never opens for the position the walker has just left. The last column and last step of a step are now registered flags, and the start conditions of the next region are folded into one register, so the step move is two LUT levels from flip-flops. The next worst path was the region beat handshake driving the enables of all 1,024 shadow buffer flip-flops (10.56 ns, 8.65 ns of it routing). The rows now pass one register with a registered one-hot row enable. After that the vector distance (`|dx - px| + |dy - py|` from the column tag) was worst at 9.27 ns, and it was split into the two offsets and their sum in the next stage, which the 24-cycle slack of the cost loop allows.

The last two paths were left as they are, with 5.3 ns of slack or more. If the full design needs it, `region_ready` can be registered and the next-step row compares moved one cycle later, both with room in their timing.

The difference trees, the window outputs and the slice rotation never limited a run. Their window outputs are registered in the fabric directly behind the EBRs, so the spread of the 20 EBRs costs routing only on a flip-flop to flip-flop path.

## Second release growth

The final R2 netlist has 4 more LUT4s (0.1 %), 10 more CCU2Cs (0.3 %) and 34 more placed TRELLIS_COMB (0.2 %) than R1, with the same 10,439 flip-flops and 20 EBRs. The window already holds 40 rows in R1, so R2 changes only the step counters, the row offsets and the predictor compares. The growth is far inside the tenth that the second release allows.

Against the requirements' estimate for the two matchers (3,200 + 5,600 LUTs a lane), the unit takes 11,853 LUT4s by yosys count (LUT4 plus two per CCU2C) and 14,435 TRELLIS_COMB placed. Most of it is the four difference trees, 1,838 LUT4s each by yosys count (7,352 together), whose 256 absolute differences per cycle follow from the 24-cycle step. Three lanes then need about 35,600 LUT4s for the search units instead of 26,400.

## Not checked

Only the default placer seed was run. Out of context, the unit has the device to itself, so routing is shorter than in the full design with three lanes, and the full-device run must confirm the margin.

## Matcher clock gate

The operand registers, the four difference trees, the SAD registers and the cost pipeline now run on the gated `matcher_clk`, whose enable is a register set a cycle ahead from `region_start` and the column flags. On the board the gate passes the core clock and every gated register takes the enable as its clock enable, except the trees, whose column cells have no enable. The run used `SEED=1 flow/ooc.sh <dir> search` on commit ad12073, R1, column cells. The "before" row is the R1 column-cell run of the matcher area record on the same seed.

| Run | TRELLIS_COMB | FF | EBR | Fmax (MHz) | Worst path (ns) |
|---|---|---|---|---|---|
| before, seed 1 | 10,097 | 10,423 | 20 | 108.07 | next-step row compare, 9.25 |
| after, seed 1 | 10,103 | 10,425 | 20 | 99.28 | column tag to `best_x` clock enable, 10.07 |

```
Info: Max frequency for clock 'clk': 99.28 MHz (PASS at 67.00 MHz)
```

The new worst path runs from the column tag of stage 5 through `dx_5` and the frame cost compare into the clock enables of the frame winners, which now also take the gate enable. It has 4.85 ns of slack at 67 MHz, so it was left as it is. No hold violation was reported. R2 and other seeds were not run with the gate.

## R2 with the clock gates, four seeds

The search unit and the lane were run at R2 on seeds 1 to 4 at commit 417dd63, with the matcher clock gate in the search unit and the lane's gates and divided cost clock, both on the board cell variant:

```
for seed in 1 2 3 4; do SEED=$seed RANGE=R2 flow/ooc.sh build/ooc search; SEED=$seed RANGE=R2 flow/ooc.sh build/ooc lane; done
```

`flow/ooc.sh` passes `-G RANGE_FRAME_Y=12 -G RANGE_FIELD_Y=6` to `read_slang` for R2, synthesizes each unit once and places and routes each seed from the same netlist. The target is 67 MHz for both.

| Unit | TRELLIS_COMB | FF | EBR | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| search unit | 10,364 | 10,425 | 20 | 109.79 | 114.72 | 110.17 | 117.98 |
| lane | 15,378 | 14,192 | 32 | 79.62 | 79.33 | 83.19 | 81.53 |

Every run met 67 MHz with no hold violation. The search unit's worst path on seed 1 runs from the picture's region count through the loader's chunk-close compare towards `next_below`, and the lane's from the intra estimator's row registers through the DC sum's carry chains into `dc`, 12.56 ns with 13 logic cells. Neither path belongs to the step sequencer or the cost loop, which R2 widens.

```
Info: Max frequency for clock 'clk': 109.79 MHz (PASS at 67.00 MHz)    search, seed 1
Info: Max frequency for clock 'clk': 79.62 MHz (PASS at 67.00 MHz)     lane, seed 1
```
