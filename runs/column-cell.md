# Board column cell in three carry chains

The board variant of `cell_sad_column` builds each column of the frame and
field-pair difference trees from CCU2C cells only. Since 3efb4ec a column is
three carry chains instead of one. Each of two pair chains holds two pair
adders, each between its two subtractors, and the tail chain holds the column
adder between the two half adders, followed by the running sum. The
arithmetic is unchanged: the pair adders still take both differences and both
borrows as four LUT inputs, and the sums stay inverted up to the running sum
(`runs/area-matcher.md`).

## Cause

The single chain of 77 CCU2C cells filled about 20 tiles of one row, with the
eight subtractors in its western half and the pair adders after them. Every
stage register fed an adder further east along the same row, so the 72
differences and borrows crossed up to 14 tiles eastward, and the pair sums,
half sums and column sum followed in the same direction. Router1 took 3,788 s
on seed 54 of the netlist then committed, against 1,104 s and 1,422 s for the
behavioral trees (`runs/pnr-4.md`).

The routed seed 54 of that record shows where the demand sat. The table counts
the interconnect wires (H01, H02, H06 and their vertical twins) bound to nets,
by the tile that holds the wire, and the LUT inputs in use. The script that
counted them was run once and is not in the repository.

| Tiles | Count | LUT inputs (of 32) | H02 east (of 8) | H02 west (of 8) | H06 east (of 4) | H06 west (of 4) |
|---|---|---|---|---|---|---|
| holding column cells | 1,938 | 17.2 | 7.3 | 3.7 | 3.6 | 0.8 |
| other logic tiles | 8,083 | 12.9 | 5.4 | 4.2 | 2.6 | 1.4 |

The eastward horizontal wires in the rows of the chains were close to full
while the westward ones were mostly free, and the LUT inputs of those tiles
were little more than half used. The four-input pair adders were therefore not
the limit, and a three-input form was not built. It would need one magnitude
formed ahead of each pair adder, about 8 LUT positions a pair or 3,000 for the
design.

## Fix

The column was split into two pair chains of 27 slices and a tail chain of 23
(width 14). Each chain takes its first carry at CIN, 1 for a pair chain and
the registered borrow of pixel 1 for the tail chain, which removes the start
half of the old chain. The packer feeds each CIN through a feed-in cell, so a
column costs two LUT positions more than before at widths 11 and 13 and four
more at 12 and 14.

Two orders were routed. In b44bd70 each pair chain ran even subtractor, odd
subtractor and pair adder, twice, which shortened every path but still sent
all operands east. In 3efb4ec each pair adder sits between its two
subtractors and the column adder between the two half adders, so one operand
of each adder comes from the west and one from the east. Both orders have the
same cells.

| Figure | One chain | Three chains |
|---|---|---|
| CCU2C per column, width 14 | 77 | 77 |
| feed-in cells per column | 1 | 3 |
| longest chain (slices) | 77 | 27 |
| TRELLIS_COMB of one tree | 1,246 | 1,272 |

The twelve trees add 312 positions. After the pack step of the runs below the
full design used 55,656 TRELLIS_COMB (66.5 %) with one chain, 55,909 (66.8 %)
with b44bd70 and 55,966 (66.9 %) with 3efb4ec. Yosys mapped the rest of the
design into 27,928 LUT4 for the one-chain and 3efb4ec netlists and 27,867 for
b44bd70, which accounts for the difference between the two orders.

## Results

Every run used `flow/pnr.sh` with the static placer, router1 and
`--timing-allow-fail`, which lets nextpnr write its report when a clock is
missed and is never used for a release. The netlists were synthesized from
worktrees of 69df853 (one chain), b44bd70 and 3efb4ec, whose other design files
are the same. Other work shared the 15 cores, with a load average between 10
and 49, so the wall times are not comparable between runs. Router1 repeats
itself exactly on one placement: the same-day run of the one-chain cell
matched the recorded seed 54 line for line up to iteration 460,000 at 2.3 to
3.3 times its wall time, and was stopped there.

Router1 prints no overuse figure. For every 1,000 arcs it logs how many were
routed with rip-up and how many arcs are left. The arcs left at a given
iteration do not depend on the load, and they are the fairest comparison.

| Netlist | Seed | Arcs left at iteration 100,000 / 200,000 / 300,000 | Iterations | Routed with rip-up | Routing time |
|---|---|---|---|---|---|
| one chain (`runs/pnr-4.md`) | 54 | 185,554 / 141,643 / 96,260 | 553,432 | 145,040 | 3,788 s |
| behavioral trees (`runs/pnr-4.md`) | 61 | 187,798 / 125,487 / 66,848 | 437,029 | 88,439 | 1,104 s |
| b44bd70 | 54 | 182,738 / 110,321 / 46,933 | 399,135 | 67,944 | 1,162 s |
| b44bd70 | 55 | 192,745 / 135,882 / 74,950 | 475,749 | 100,347 | 3,519 s |
| b44bd70 | 56 | 175,295 / 102,955 / 35,283 | 370,163 | 67,475 | 1,649 s |
| 3efb4ec | 54 | 175,772 / 97,288 / 30,279 | 352,541 | 52,275 | 594 s |
| 3efb4ec | 55 | 173,844 / 95,016 / 27,972 | 351,907 | 53,409 | 1,272 s |
| 3efb4ec | 56 | 191,378 / 116,883 / 51,617 | 386,398 | 65,531 | 704 s |

The behavioral netlist has 260,650 arcs to route, the others 250,851 to
251,586. Over its three seeds 3efb4ec needed 352,000 to 386,000 iterations and
52,000 to 66,000 rip-ups, b44bd70 370,000 to 476,000 and 67,000 to 100,000,
and the single chain 553,000 and 145,000 on its one completed seed. On seed 56
alone b44bd70 was ahead at equal iterations and needed 16,000 fewer.

Seed 55 of b44bd70 spent 1,100 s between 2,000 and 3,100 s on about 600 arcs
(one batch of 1,000 arcs took 331 s) and then finished in 450 s. Seed 55 of
3efb4ec stalled in the same way at 23,600 arcs for two batches of 130 s and
140 s. The busiest windows of 5 by 5 tiles of the routed seed 55 of b44bd70 (X
60 to 79, Y 66 to 76) hold the ports' capture synchronizers, lane control, the
filter and the trace store, and no column cell.

In the nets that start and end inside one column cell, the routed wires
follow the order of the chain:

| Netlist | Seed | Wires | East | West | Vertical |
|---|---|---|---|---|---|
| one chain | 54 | 50,775 | 26,032 | 5,895 | 18,848 |
| b44bd70 | 54 | 30,601 | 14,504 | 4,328 | 11,769 |
| b44bd70 | 55 | 30,708 | 14,973 | 4,645 | 11,090 |
| b44bd70 | 56 | 29,937 | 14,402 | 4,436 | 11,099 |
| 3efb4ec | 54 | 27,314 | 9,805 | 8,813 | 8,696 |
| 3efb4ec | 55 | 27,584 | 9,942 | 8,581 | 9,061 |
| 3efb4ec | 56 | 27,620 | 9,753 | 9,431 | 8,436 |

The placement picture of seed 54 of 3efb4ec (`runs/column-cell-placement.png`,
colours as in `runs/pnr-3.md`) shows lane 0 on the left, lane 2 along the top
and lane 1 in the middle, with the memory subsystem in the lower right next to
the SDRAM pins. In the tiles holding column cells of that seed, H02 east is
5.5 of 8 and H06 east 2.4 of 4, against 4.6 and 2.1 in the other logic tiles.

| Clock | Target MHz | One chain, 54 | b44bd70, 54 | b44bd70, 55 | b44bd70, 56 | 3efb4ec, 54 | 3efb4ec, 55 | 3efb4ec, 56 |
|---|---|---|---|---|---|---|---|---|
| core | 50.00 | 65.72 | 72.84 | 71.94 | 79.18 | 61.94 | 54.70 | 71.81 |
| memory | 125.00 | 116.52 | 97.66 | 95.36 | 122.52 | 107.76 | 112.80 | 108.05 |
| video0 pixel | 74.25 | 87.43 | 87.29 | 67.54 | 84.01 | 79.90 | 89.37 | 75.40 |
| video1 pixel | 74.25 | 92.10 | 83.98 | 69.45 | 72.53 | 87.86 | 76.60 | 70.11 |
| video2 pixel | 74.25 | 77.01 | 67.43 | 61.49 | 68.15 | 77.64 | 70.23 | 80.66 |
| fifo | 60.00 | 99.11 | 76.82 | 98.33 | 92.75 | 96.80 | 98.97 | 93.91 |

No run met every clock. No hold violation was reported, and the crossing check
and the I/O budget check pass on every routed seed of the new cell. No critical
path in the timing reports of the routed seeds passes through a column cell. The worst paths are the port's decision chain from the sync edges to the
capture FIFO word enables, the memory controller and arbiter, the intra
estimator and the reference loader:

```
video2  14.83 ns  channels[2].port.hsync_in -> field1_edge -> capture_fifo write data    b44bd70, 54
memory  10.24 ns  memory.controller.row_changed -> command_code -> command_pipe_address  b44bd70, 54
core    13.73 ns  channels[2].lane.intra.row_seven -> dc[1]                              b44bd70, 54
memory   9.28 ns  memory.controller.row_changed -> issue_write -> command_address        3efb4ec, 54
core    16.15 ns  channels[0].lane.search.loader.closes_chunk (120,67)
                  -> memory.lane[0].reference.request_fifo.push (104,60) -> (15,61)      3efb4ec, 54
core    18.28 ns  channels[2].lane.search.picture_regions (110,40) -> loader.queue_chunk_end
                  (24,50) -> loader.closes_chunk (76,38) -> (13,52), 16.57 ns routing    3efb4ec, 55
```

The core clock of seeds 54 and 55 of 3efb4ec is limited by the reference
loader's chunk logic, whose cells the placer spread across the device, with
1.72 ns of margin on seed 55. On seed 56 the worst core path runs from the
decimated picture FIFO of the memory subsystem to the lane's strip writer
(13.93 ns), and the core reaches 71.81 MHz. Whether the order of the chains
moves the loader was not traced.

## Router2

Router2 was run once, on seed 54 of b44bd70, which gives the same placement
as its router1 run. It did not converge and was stopped at iteration 46, 57
minutes after the start of the run:

```
Info:     iter=1 wires=1102967 overused=72049 overuse=83000 archfail=NA
Info:     iter=10 wires=1173931 overused=3095 overuse=3107 archfail=NA
Info:     iter=25 wires=1187366 overused=1111 overuse=1112 archfail=NA
Info:     iter=46 wires=1214669 overused=5738 overuse=5810 archfail=NA
```

The overuse fell to 1,111 wires at iteration 25 and then rose at every
iteration. On the one-chain netlist router2 had not gone below about 7,000
(`runs/pnr-4.md`), and on the behavioral trees it had come within 234 before
diverging in the same way (`runs/pnr-3.md`). Router2 was not run on 3efb4ec.

## Checks

- `sh tests/cells/run.sh` passes on b44bd70 and on 3efb4ec, including
  `tests/cells/sad_column_netlist.sh` (19,204 checks on each variant and
  28,806 on the synthesized cells at widths 11 and 14).
- Planted faults in copies, each failing the board run and the netlist run:
  on b44bd70 the tail chain's CIN taken from the
  borrow of pixel 3 instead of pixel 1 (4,764 and 2,382 errors) and the CIN of
  the second pair chain tied to 0 (19,204 and 9,602 errors), on 3efb4ec the
  carry into the second half adder taken from the borrow of pixel 1 instead of
  pixel 3 (4,764 and 2,382 errors).
- `flow/lint.sh` passes on both variants with both orders. The search unit
  testbench (`make -C tests/unit/search run`, board cells, R1) passes its
  nine cases on both orders.

## Not checked

The top-level testbench, the four-state run and the R2 search cases were not
run on either order. No seed met every clock, so none is a release run, and
the one-chain cell has one completed seed against six of the new cell. Like the single chain, the split
chains use the D input of the pair adders as data and were checked only in
simulation against the yosys model of the CCU2C and the board library's
model.
