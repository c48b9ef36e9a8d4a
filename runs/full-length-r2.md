# Full-length runs of the R2 build

`make full` ran on the R2 build (`SEARCH_RELEASE` 2, the default) at commit
417dd63, in a worktree of that commit, with `JOBS=5`:

```
JOBS=5 sh tests/full/run.sh /var/cache/paff/full-r2
```

All eight cases passed, in 251 minutes for the whole run. The cases and their capture conditions are those of release 1.0
(`runs/full-length.md`): 1920 x 1080 with the 1080i timing of SMPTE 274M on all
three ports, drifting pixel clocks, every record compared with the model at
R2. The machine ran place and route, unit and top-level tests beside it (load
12 to 20 on 15 cores), so the wall times are not comparable with release 1.0.
The derived figures are those of the specification (Lane rate and ring fill,
and Full-length figures, in Sizes and margins), written before the run.

The commits after 417dd63 change the requester bridge's read data head
register, which is now cleared on a memory reset (fa91c96), the testbench's
short formats, and the floorplan. The full-length cases have no memory
reset, and they were not run again on the later commits.

## Results

| Case | Outcome | Simulated | Wall |
|---|---|---|---|
| `full_static` | passed | 239.1 ms | 2,944 s |
| `full_vertical` | passed | 341.1 ms | 3,879 s |
| `full_pan` | passed | 341.1 ms | 3,888 s |
| `full_cut` | passed | 341.1 ms | 3,908 s |
| `full_edges` | passed | 341.1 ms | 3,928 s |
| `full_source` | passed | 290.1 ms | 2,656 s |
| `full_ring`, silicon cells | passed | 1,872.8 ms | 4,353 s |
| `full_ring`, board cells, two threads | passed | 1,872.8 ms | 14,468 s |

## Against the derived figures

| Figure | Derived | Measured |
|---|---|---|
| Lane rate with all three ports capturing | 19.6 pictures/s (search-limited) | 19.5 to 19.6 pictures/s from the lane cycles, back-to-back records 50.96 to 50.97 ms apart (19.6 pictures/s) in every case |
| Lane cycles a picture | 2,548,087 and up | 2,548,087 to 2,591,071; the highest is lane 2's first picture |
| Bus share, sequence cases | 74.0 % | 73.54 to 73.82 % mean, 70.35 % lowest steady window (needed 56.8 %) |
| `full_ring` pause | count 21 | count 21 at 700.1 ms, `RING_STATUS` 20 committed and 0 free |
| `full_ring` resume | count 25, about 101.9 ms after lane 0 starts | count 25 at 833.4 ms, two slots read at 801.9 ms, 101.8 ms after lane 0 was enabled |
| `full_ring` missed | 4 | 4, marked in the record of count 25 |
| `full_ring` bus share | about 66 % | 65.07 % mean, 60.77 % lowest, on both cell variants |

The bus figure is the share of memory cycles that move data. In R2 the lanes
wait on their search, not on the bus, so it measures the load and not the
controller's efficiency, which release 1.0 measured at 86.24 % lowest and
89.45 % mean while its lanes waited on the bus.

```
  lane 0: 3 of 6 records under full capture, lane cycles 2548115 to 2548491, mean 2548246 (19.6 pictures/s at 50 MHz, aim 4000000)
  lane 0: 2 back-to-back record intervals, mean 50.97 ms (19.6 pictures/s)
  bus: 16 steady windows of 1250000 cycles, efficiency 73.78 % mean, 70.35 % lowest (needed 56.8 %, aim 61.7 %)
case full_vertical: passed (341050 us simulated, 295065173 steps, 3878.9 s)
  ring of channel 0 full: pause at count 21, 700.1 ms, RING_STATUS 20 committed 0 free
  lane 0 enabled at 700.1 ms, two slots read at 801.9 ms, resume at count 25, 833.4 ms
  ring: 4 pictures skipped while full, marked as missed 4 in the record of count 25
case silicon_full_ring: passed (1872837 us simulated, 1620317458 steps, 4352.7 s)
```

## Repeat at 6a0b219

`make full` ran again at 6a0b219, whose RTL is that of fa91c96 with the
requester bridge fix, in the main build folder with the default six jobs, on
a machine that ran place and route, a synthesis and the test command beside
it. All eight cases passed in 235 minutes, and every figure above came out
the same: lane cycles 2,548,096 to 2,548,491 under full capture (19.6
pictures/s), bus 73.54 to 73.82 % mean and 70.35 % lowest in the sequence
cases, and `full_ring` pausing at count 21, resuming at count 25 with 4
missed on both cell variants (65.07 % mean, 60.77 % lowest).

| Case | Outcome | Wall |
|---|---|---|
| `full_static` | passed | 2,415 s |
| `full_vertical` | passed | 3,461 s |
| `full_pan` | passed | 3,369 s |
| `full_cut` | passed | 3,380 s |
| `full_edges` | passed | 3,355 s |
| `full_source` | passed | 2,965 s |
| `full_ring`, silicon cells | passed | 3,661 s |
| `full_ring`, board cells, two threads | passed | 13,516 s |

```
case full_ring: passed (1872837 us simulated, 1620317458 steps, 13516.0 s)
8 passed, 0 failed
listed misses: 0, unlisted failures: 0, listed but passing: 0
```

The bridge inputs' input delay of 9ddb4d7 came after this run. Its Verilator
model passes the pin through, so the top-level testbench sees the same
design (README known issue 23), and the full-length cases were not run on it.

## Not run or not checked

* A full-size R2 edges case does not exist, so rows -12 and 555 of a
  1080-line picture are reached only by the short `r2_edges` cases.
* None of the full-length sequences moves by 18 to 24 lines a picture, so the
  full-length runs do not show R2's wider search at work, only its rate.

## Full-size R2-only cases

Two cases were added to `make full` for the R2 search at full size. Both are
R2-only (`range R2`), so their records are checked against the model at R2 on
any build, and the testbench fails them when the model's R1 and R2 records of
a picture with a reference are equal.

| Case | Sequence | What it asserts beyond the record compare |
|---|---|---|
| `full_r2_diagonal` | `r2_diagonal_1920x1080`: `diagonal -12 8`, 24 lines up and 16 columns right a picture, seed 47 | model records at R1 and R2 differ in every referenced picture; every device record with a reference differs from the model at R1; lane cycles of every record at least 2,548,087 |
| `full_r2_edges` | `r2_edges_1920x1080`: `edges 12`, 24 lines down a picture with fixed levels on the top and bottom eight rows, seed 43, `clamp first last`, `decision R1 field`, `decision R2 frame` | the same, and the model decides field pair at R1 and frame at R2 on every referenced picture, a used R2 winner of band 0 reads row -12, and the model's search of band 33 wins on row 555 once the predictors sit at the extreme offsets |

In the diagonal case every block has its exact match at the corner of the R2
range (dx -8, dy +12, dyf +6). A count of the model's R2 winners, made with
the model library outside the testbench while the cases were chosen, found
3,927 or more of the 4,080 regions at that vector for each of U, L, T and B.

### Rows -12 and 555

Band 0 of the R2 search covers rows -12 to 27 and band 33 rows 516 to 555
(Hp + 11). A used winner (one whose inter cost is the block's cost) reads row
-12 when U wins at dy = -12, or T or B at dyf = -6 in reference field 0. Row 555
is read only by L at dy = +12 and by T or B at dyf = +6 in reference field 1,
both in band 33.

No winner of band 33 can read row 555 in a 1080-line picture, whatever its
content. The decimated picture has 540 rows, and its padding rows 540 to 543
repeat the last row of each field. Every L candidate from dy = +8 to +12 then
reads eight copies of row 543, and in each reference field the candidates at
dyf = +5 and +6 read only copies of field row 269. Those candidates have equal
SADs, so the smaller offset wins unless its vector cost is higher, which needs
the predictor at the extreme. The predictor is zero at the start of the band and
is the winner of the region before, so by induction no winner of band 33 goes
beyond dyf = +5 or dy = +8, and the deepest row that a winner reads is 553
(Hp + 9). The edges case therefore checks the bottom edge in two ways. The
`clamp last` key requires winners of band 33 on rows that only R2 reaches
(552 and 553). The testbench also runs the model's search of band 33 again with
the predictors of L, T and B at dy = +12 and dyf = +6, where the tie goes to
the extreme offset, and requires some block to win there. That second check
shows that the model's search reads row 555, but it is a check of the model. A
design whose clamp is wrong only for rows 554 and 555 is caught only if the
wrong rows give a lower cost than the tie and so move a winner.

The short `r2_edges_256x64` case behaves the same way at its bottom edge. Its
winners read rows up to 42 of 43 (Hp + 10).

`self_edge_rows` (a stand-in self-test) runs the edge row check on
`r2_edges_256x64` as committed, which passes, and on `static_256x64` with both
clamp keys set, which must fail on both rows. It passed:

```
  model at R2: row -12 read by 5 winners of the first band in 2 pictures, used winners of the last band read rows up to 42, row 43 read by 4 blocks of the last band with the predictors at the extremes
  model at R2: row -12 read by 0 winners of the first band in 0 pictures, used winners of the last band read rows up to 31, row 43 read by 0 blocks of the last band with the predictors at the extremes
case self_edge_rows: passed (0 us simulated, 0 steps, 0.0 s)
```

### Runs on the R2 build

The RTL is that of e94af62. The device testbench (board cells) was built with
the testbench of d625d4e before `self_edge_rows` was added, which changes no
full-length case. The sequences were generated as `tests/full/run.sh` does, and
both cases ran side by side, beside an R1 build and its run, on a machine at a
load of 4.5 to 6.3:

```
python3 tools/seqgen.py --out build/full/cases --case tests/cases/r2_diagonal_1920x1080.case --case tests/cases/r2_edges_1920x1080.case
timeout 43200 build/full/tb/device/tb --case full_r2_diagonal --cases build/full/cases
timeout 43200 build/full/tb/device/tb --case full_r2_edges --cases build/full/cases
```

| Case | Outcome | Simulated | Wall |
|---|---|---|---|
| `full_r2_diagonal` | passed | 341.1 ms | 3,227 s |
| `full_r2_edges` | passed | 341.1 ms | 3,210 s |

| Figure | Derived or required | `full_r2_diagonal` | `full_r2_edges` |
|---|---|---|---|
| Records a channel | 6 | 6 | 6 |
| Lane cycles, every record | 2,548,087 and up | 2,548,087 to 2,591,071 | 2,548,087 to 2,591,071 |
| Lane rate under full capture | 19.6 pictures/s | 19.5 to 19.6 pictures/s | 19.5 to 19.6 pictures/s |
| Back-to-back record spacing | 50.96 ms | 50.97 ms | 50.97 ms |
| Bus share, mean and lowest steady window | 74.0 % | 73.78 %, 70.35 % | 73.78 %, 70.35 % |
| Model R1 and R2 records differ | every referenced picture | 5 of 5 | 5 of 5 |
| Device records differ from the model at R1 | every referenced picture | 5 of 5 a channel, 20,078 regions | 5 of 5 a channel, 20,022 regions |
| Decision at R1 and R2 | edges case: field pair at R1, frame at R2 | field pair at both (no key) | field pair at R1, frame at R2 |
| Band 0 winners on row -12 | edges case: at least one | not checked (no `clamp` key) | 6, in 4 of 5 pictures |
| Deepest row of a band 33 winner | 553 at most | not checked | 553 |
| Band 33 blocks on row 555, predictors at the extremes | edges case: at least one | not checked | 29 |

```
  model records at R1 and R2 differ in 5 of 5 pictures with a reference, field pair in 5 at R1 and 0 at R2, R2-only rows in 21 winners of the first band and 13 of the last
  model at R2: row -12 read by 6 winners of the first band in 4 pictures, used winners of the last band read rows up to 553, row 555 read by 29 blocks of the last band with the predictors at the extremes
  channel 0: 5 of 5 records with a reference differ from the model at R1, in 20022 regions
  lane 2: 3 of 6 records under full capture, lane cycles 2548150 to 2591071, mean 2562629 (19.5 pictures/s at 50 MHz, aim 4000000)
  bus: 16 steady windows of 1250000 cycles, efficiency 73.78 % mean, 70.35 % lowest (needed 56.8 %, aim 61.7 %)
case full_r2_edges: passed (341050 us simulated, 295065173 steps, 3210.4 s)
```

The timing figures of the two cases are the same to the cycle, and the same as
those of `full_vertical` at 417dd63, because the lanes are held by the search
and the picture content does not change the bus traffic. The lowest lane cycle
count, 2,548,087, is the derived floor exactly, so the floor that
`full_sequence` now checks on every record of every sequence case has no
margin at the last record of lanes 1 and 2. The floor was not checked on the
six older sequence cases, which were not run again.

### `full_r2_diagonal` on an R1 build

The same case ran once on an R1 build of the device testbench (`RANGE=R1`,
board cells, the same sources as the R2 build) to show that it fails there:

```
timeout 43200 build/full-r1/tb/device/tb --case full_r2_diagonal --cases build/full/cases
```

It failed as it must, in 2,122 s. Every record with a reference differs from
the model at R2, starting with the first one (picture count 1), and the
testbench stopped the run at 211.2 ms after more than ten failures, so the last
pictures were not recorded. Each record's lane cycles (1,764,761 to 1,857,831)
are below the R2 floor, and every device record with a reference equals the
model's record at R1, so the comparison with R1 fails too (0 of 4, 0 of 4 and
0 of 3 records differ on the three channels).

```
  records checked against the model at R2, the design is built for R1
  104745.023 us: channel 0 record with picture count 1 (source picture 1): region 1 (rx 1, by 0) frame cost is 2795, the model gives 504
  211243.498 us: channel 0: picture count 0 took 1764773 lane cycles, below the 2548087 of the R2 search
  211243.498 us: channel 0: the record of picture count 1 equals the model's at R1
  channel 0: 0 of 4 records with a reference differ from the model at R1, in 0 regions
case full_r2_diagonal: failed (211243 us simulated, 182761022 steps, 2122.3 s)
```

`full_r2_edges` was not run on the R1 build. Its model records at R1 and R2
differ in every referenced picture, as for the diagonal case, and on the R2
build the device's records differ from the model at R1 in 20,022 of 20,400
region costs a channel.

### Not run or not checked

* `make full` as a whole was not run with the two new cases. It now runs eight
  sequence cases beside the two ring runs, so at the default six jobs two of
  them wait for a free job.
* The lane cycle floor of every sequence case was seen only on the two new
  cases, where the lowest count equals it.
* No winner can read rows 554 and 555 of a 1080-line picture (see Rows -12 and
  555), so the row clamps of the field trees at dyf = +6 and of the frame tree
  at dy = +9 to +12 in band 33 are checked on the device only through costs that
  they would lower.
* The silicon cell variant did not run the new cases.
