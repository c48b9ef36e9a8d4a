# Lane out of context

The lane (`paff_lane`, R1, board cells) was synthesized with `read_slang` and
`synth_ecp5 -nowidelut`, then placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 67`.
The script is `tests/unit/lane/ooc/ooc.sh` (`make -C tests/unit/lane ooc`). It
fails when the log has no clock figure or the figure is below 67 MHz. It passes
`--timing-allow-fail` to nextpnr only so that a failing run still writes its
report. Runs marked "stand-in" replace the search unit by the small
synthesizable stand-in in `tests/unit/lane/ooc`, which keeps the lane's own
logic live and adds a few hundred cells.

## Intra estimator

The first full-lane run met 67 MHz with little margin, limited inside the
intra estimator:

```
Info: Max frequency for clock 'clk': 73.98 MHz (PASS at 67.00 MHz)
  start intra.field_block_TRELLIS_FF_Q
  end   intra.sad_dc_field_TRELLIS_FF_Q_10   13.52 ns
```

The estimator formed five row SADs (40 absolute differences and five adder
trees) in one cycle, with the DC value select in front of them. It has about
430 cycles per region and needs far fewer, so it now forms one row SAD per
cycle (five cycles per row, about 100 per region) with the prediction select
in its own register stage.

| Run | LUT4 cells | FFs | EBR | DSP | Fmax (MHz) |
|---|---|---|---|---|---|
| `paff_intra`, five SADs per cycle | 3,870 | 1,682 | 1 | 0 | 72.48 |
| `paff_intra`, one SAD per cycle | 2,419 | 1,834 | 1 | 0 | 79.77 |
| lane with search, before | 20,996 | 14,060 | 32 | 12 | 73.98 |
| lane with search, after | 19,448 | 14,176 | 32 | 12 | 81.87 |

## Figures

| Module | LUT4 cells | FFs | LUTRAM | EBR | DSP | Fmax (MHz) |
|---|---|---|---|---|---|---|
| `paff_lane` with `paff_search` | 19,448 | 14,176 | 24 | 32 | 12 | 81.87 |
| `paff_lane`, stand-in | 5,136 | 3,897 | 24 | 12 | 12 | 85.17 |
| `paff_filter` | 762 | 579 | 24 | 2 | 8 | 115.25 |
| `paff_filter_staging` | 169 | 195 | 0 | 1 | 0 | 148.26 |
| `paff_intra` | 2,419 | 1,834 | 0 | 1 | 0 | 79.77 |
| `paff_cost` | 892 | 596 | 0 | 0 | 4 | 149.66 |
| `paff_result_buffer` | 126 | 131 | 0 | 8 | 0 | 244.20 |

LUT4 cells are nextpnr's `TRELLIS_COMB` count, which includes carry halves.
The lane's own 12 EBRs are the staging buffer (1), the filter history (2), the
intra line buffer (1) and the result buffer (8). The 24 LUTRAM cells hold the
filter's carry and even-row memories. The 12 multipliers are the filter's
eight tap products and the four 16 x 16 decision products.

The limiting path of the full lane is now the intra DC value of the lower frame
block (`intra.row_seven` to `intra.dc[1]`, 12.2 ns, 33 elements).

## Lane cycles

The Verilator lane test (`make -C tests/unit/lane full`, 1920 x 1080, board
cells, real search unit) counts the lane cycles of each record against the
search alone (4,080 regions of 432 cycles, 1,762,560 cycles). The first run
gave 2,087,045 cycles, 18 % above it. The intra result waited in the estimator
until the cost unit took the search result, so the next region reached the
search unit's shadow buffer only after the search had finished, about 80
cycles late at every region. With a result register in the estimator:

| Run | Lane cycles | Against search alone |
|---|---|---|
| before | 2,087,045 | 1.184 |
| after | 1,764,804 | 1.001 |

## Clock gates and the divided cost clock

The matchers, the intra estimator and the filter pipeline now sit behind
`cell_clock_gate` instances with registered enables, and the cost unit runs on
a `cell_clock_divider` with a ratio of 4 (lane chapter of the specification).
Both were placed with `SEED=1 flow/ooc.sh <dir> lane`, the "before" run on the
parent commit 6a0a3ae and the "after" run on ad12073, on a machine running
other place-and-route jobs.

```
Info: Max frequency for clock 'clk': 84.37 MHz (PASS at 67.00 MHz)    before
Info: Max frequency for clock 'clk': 84.06 MHz (PASS at 67.00 MHz)    after
```

| Run | TRELLIS_COMB | FFs | EBR | DSP | Fmax (MHz) | Worst path (ns) |
|---|---|---|---|---|---|---|
| before, seed 1 | 15,295 | 14,160 | 32 | 12 | 84.37 | `intra.row_seven` to `intra.dc[1]`, 11.85 |
| after, seed 1 | 15,103 | 14,192 | 32 | 12 | 84.06 | `intra.row_seven` to `intra.dc[1]`, 11.90 |

The worst path is the same intra DC sum in both runs. The enables added 32
flip-flops and no path of their own to the top of the report, because each
enable is a register and the board gate passes it to the clock enables
unchanged.

The first silicon top-level run of the change (`make -C tests/tb
DESIGN_LIST=rtl/silicon.f device`, case `generated_static_256x64`) failed with
`channel 2 RECORD_COUNT 7, 6 records received`, while the board run and the
parent commit on silicon passed. The core reset is low from power-up, so it
has no falling edge, and Verilator applies an asynchronous reset that never
falls only on a clock edge. The cost unit's divided clock and the gates were
closed during the reset, so the cost unit kept a random `record_done` and
counted one record when the divided clock started. The gate enables now reset
to 1 and the silicon divider's gate is open while its reset is asserted. With
that change the case passes on silicon, and so does `generated_pan_384x96`.

The lane unit testbench did not see it, because it started every register at
zero. With random start values (`--x-initial unique`) and the reset held low
from the first evaluation for four edges, its silicon run failed on the
committed RTL (`record holds 695 regions but its N field says 3724`) and
passed with the fix. The same setting left the reset synchronizer in front of
the search stub random at its first edge, so the stub was called with no
picture. The testbench now keeps the random start values and lets the reset
fall after the first evaluation, as an asynchronous reset acts in silicon. A
reset without a falling edge is therefore covered only by the silicon
top-level case.

## Not checked

The silicon cell variant was not synthesized, only simulated. The figures come
from one seed of the static placer. R2 was simulated but not placed.
