# Difference tree area

The packed full design used 65,855 of the 83,640 TRELLIS_COMB positions (78 %),
and the twelve difference trees (`paff_matcher_tree`, four per lane) took about
25,000 of them. A tree alone was measured with these commands, the board cell
files added to `read_slang` once the tree used them:

```
yosys -p "read_slang rtl/lane/paff_matcher_tree.sv --top paff_matcher_tree; \
    synth_ecp5 -nowidelut -top paff_matcher_tree -json t.json"
python3 flow/carry_trim.py t.json t_trim.json
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json t_trim.json --out-of-context --pack-only --log pack.log
```

## Cause

Each tree had 64 subtractors, 512 LUT4s for the conditional inversion of the
differences and 64 adders, every subtractor and adder its own carry chain. The
packer puts a feed-in CCU2C in front of each of the 128 chains, so a tree
packed into 2,096 positions, 256 of them feed-ins and 512 the inversion LUTs.

## Fix

Each column of a tree is now the library cell `cell_sad_column`. The silicon
variant keeps the arithmetic as it was. The board variant is built from CCU2C
cells only and puts the 16 adders of a column in one chain. Between two adders
a half with zero propagate passes the carry out of the first to its sum and
starts the next adder with its generate, which also carries the borrow that the
next adder adds back. The pair adders take the four inputs of both differences
(bits and inverted borrows) and use the parity of all four as their LUT. Their
generate, the LUT quarter with C and D low, is then the first operand, as the
carry needs, so both inversions cost nothing. The sums stay inverted up to the
last adder of the column, which turns them back. The trees now have 8 chains
each and no LUT4.

```
carry_trim: 663 CCU2C, 128 unread COUT cut          before
Info:         TRELLIS_COMB:    2096/  83640     2%
carry_trim: 614 CCU2C, 8 unread COUT cut            after
Info:         TRELLIS_COMB:    1246/  83640     1%
```

The carry input of the first CCU2C of each chain is tied to 0, and nextpnr
adds a feed-in cell in front of it as in front of any chain, 16 of the 1,246
positions. Leaving the input open in the source does not help, because abc9 in
`synth_ecp5` ties it to 0 again. The first half of each chain has zero
propagate and never uses its carry input, so the tie could be cut in the
netlist like the unread carry outputs, which would give 1,230. That is not done
here.

## Results

Tree alone, packed after `carry_trim.py`:

| Source | CCU2C | LUT4 | FF | TRELLIS_COMB |
|---|---|---|---|---|
| behavioral tree | 663 | 512 | 1,277 | 2,096 |
| column cells | 614 | 0 | 1,273 | 1,246 |

The four flip-flops fewer are upper bits of partial sums that are always 0. The
tree alone, placed and routed at 67 MHz, reached 185.91 MHz, its worst path
5.38 ns along one column chain from a stage register into the running sum.

Search unit out of context, `flow/ooc.sh` and the R2 parameters of the search
unit's out-of-context record, default seed. The "before" R1 run was repeated on
the parent commit and gave the recorded figures again, and the "before" R2 row
is the recorded one.

| Run | Source | LUT4 | CCU2C | FF | TRELLIS_COMB | Fmax (MHz) | Worst path (ns) |
|---|---|---|---|---|---|---|---|
| R1 | behavioral trees | 5,309 | 3,272 | 10,439 | 14,435 | 111.77 | next-step row compare, 8.95 |
| R2 | behavioral trees | 5,313 | 3,282 | 10,439 | 14,469 | 103.91 | region beat to beat counters, 9.62 |
| R1 | column cells | 3,263 | 3,082 | 10,423 | 10,097 | 108.07 | next-step row compare, 9.25 |
| R2 | column cells | 3,272 | 3,086 | 10,423 | 10,116 | 111.21 | next-step row compare, 8.99 |

```
Info: Max frequency for clock 'clk': 108.07 MHz (PASS at 67.00 MHz)    R1, column cells
Info: Max frequency for clock 'clk': 111.21 MHz (PASS at 67.00 MHz)    R2, column cells
```

The unit shrinks by 4,338 positions in R1, more than the 3,400 of the four trees
alone, because `flow/ooc.sh` does not cut unread carry outputs, so every old
chain also had a feed-out cell. The worst paths stay in the step sequencer, in the
row compares of the next step (`next_below`), which the trees do not touch. The
R1 figure moved by 3.7 MHz on that path with a different placement.

The full design, `make pack` on the parent commit and on the commit with the
new trees, with `carry_trim.py` as in the Makefile:

| Source | LUT4 (yosys) | CCU2C | TRELLIS_FF | TRELLIS_COMB |
|---|---|---|---|---|
| behavioral trees | 34,422 | 12,770 | 54,357 | 65,854 (78 %) |
| column cells | 28,263 | 12,177 | 54,309 | 55,627 (66 %) |

```
Info: 	        TRELLIS_COMB:   65854/  83640    78%      before
Info: 	        TRELLIS_COMB:   55627/  83640    66%      after
```

## Checks

The lint, unit and top-level runs used a clean export of the commit with the
new trees.

- `tests/cells/sad_column_tb.sv` on both variants, and
  `tests/cells/sad_column_netlist.sh` on the synthesized board cell with the
  yosys models: pass (19,204 and 28,806 checks). With the carry input of pairs 1
  to 3 taken from the wrong pixel in a copy, the board run and the netlist run
  failed (4,488 errors in 28,806 checks) and the silicon run passed.
- The new tree against the previous tree, cycle by cycle in Icarus for 5,986
  cycles of random and corner inputs, both cell variants: equal. This check was
  run once and is not in the repository.
- `make -C tests/unit/search variants`: 36 cases pass.
- `flow/lint.sh`: both variants pass.
- `make tb`: 35 cases pass, 24 minutes on three cores.
- `tests/fourstate/run.sh`: passes, 209 s in total against 152 s in its own
  record. The board variant now simulates 96 column cells of CCU2C models, and
  the machine was shared, so the share of each was not measured.
- `make units`: fails in the lane lint, which picks its cells by name
  (`grep 'cell_ram_\|cell_reset_sync'` in `tests/unit/lane/Makefile`) and so
  does not read `cell_sad_column`. With `cell_sad_column` and
  `ecp5_primitives` added to that pattern in the export, every unit target
  passes. The Makefile itself is not changed here.

## Not checked

The pair adders use the D input of the CCU2C as data, which `arith_map` never
does. Their behavior was checked only in simulation against the yosys model of
the CCU2C and the board library's own model, and not on a device. The full
design was packed but not placed and routed with the new trees, and the search
unit was timed on the default seed only.

## Three chains a column

The single chain of 77 CCU2C cells per column routed three times slower than
the behavioral trees (`runs/pnr-4.md`). The board cell now splits each column
into two pair chains and a tail chain (`runs/column-cell.md`), with the same
arithmetic and the same 77 CCU2C cells at a width of 14. Each chain takes its
first carry at CIN, so the start half of the old chain is gone, but the packer
puts a feed-in cell in front of every chain, three a column instead of one.

Tree alone, measured with the commands at the top of this record:

```
carry_trim: 614 CCU2C, 8 unread COUT cut            one chain
Info:         TRELLIS_COMB:    1246/  83640     1%
carry_trim: 611 CCU2C, 24 unread COUT cut           three chains
Info:         TRELLIS_COMB:    1272/  83640     1%
```

| Source | CCU2C | LUT4 | FF | TRELLIS_COMB |
|---|---|---|---|---|
| behavioral tree | 663 | 512 | 1,277 | 2,096 |
| column cells, one chain | 614 | 0 | 1,273 | 1,246 |
| column cells, three chains | 611 | 0 | 1,273 | 1,272 |

The twelve trees grow by 312 positions. The full design of 3efb4ec packs into
55,966 TRELLIS_COMB (66.9 %) against 55,656 (66.5 %) with one chain, so 9,881
of the 10,191 positions saved by the column cells remain.
