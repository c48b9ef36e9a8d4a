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
