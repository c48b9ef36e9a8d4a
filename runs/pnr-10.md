# Place and route record 10: release launch 2 and the final design

Two full-size runs of `make seeds` from clean clones, with router1 on static
placements, the committed floorplan and the per-seed limit of 90 minutes of
nextpnr, and no `--timing-allow-fail`:

* R, commit 5bd5c14, the place-and-route step of release launch 2
  (`runs/release-1.0.md`), with the reset entry, the local reset
  synchronizers of the memory subsystem, the registered promotion, the
  registered staging fill and the arbiter's ring pick in four levels;
* F, commit 63d3a2c (the RTL of the final design, 1b769a1 adds only its run
  record), with the fixes below and the out-of-context changes of run 64
  (`runs/ooc-memory.md`).

Both ran beside other work on the shared machine (load 15 to 36 on 15 cores).

## Clocks

| Netlist | Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold | result |
|---|---|---|---|---|---|---|---|
| R | 1 | 78.19 | 119.95 | 100.93, 114.80, 89.31 | 92.80 | none | memory missed, 2,224 s |
| R | 2 | 73.23 | 124.60 | 93.79, 114.12, 86.72 | 99.49 | none | memory missed, 2,026 s |
| R | 3 | | | | | | stopped at the limit in strict legalisation, 5,400 s |
| R | 4 | | | | | | stopped at the limit in strict legalisation, 5,400 s |
| F | 1 | 75.45 | 130.36 | 94.35, 118.19, 91.74 | 99.05 | none | met every check, 2,077 s |
| F | 2 | 62.96 | 140.27 | 98.02, 107.53, 90.96 | 86.24 | none | met every check, 2,325 s |
| F | 3 | 77.11 | 132.75 | 91.33, 107.08, 95.14 | 93.04 | none | met every check, 2,003 s |
| F | 4 | 74.22 | 140.49 | 107.26, 109.19, 98.25 | 92.92 | none | met every check, 1,990 s |

The reference clock reached 203.54, 204.67, 201.69 and 217.58 MHz on the
seeds of F. On every seed of F the routed crossing check passed (116 words,
worst margins 3.99, 4.66, 4.29 and 4.47 ns) and so did the I/O check:

```
seeds: the committed seed and 3 other seeds met every check
crossings: 116 words checked against their bounds, worst margin 3.99 ns
io_budget: every SDRAM and bridge pin registered in its I/O cell, routed figures within the budgets
```

`make bitstream` on seed 1 of F gave 2,273,107 bytes with SHA-256
`d224a68b2350d719e88fbdbea6d6f996df2be487ff18e1ccc151eaafe7c18027`.

![Placement of F, seed 1, drawn from its routed netlist](pnr-10-placement-1.png)

## Memory paths

| Netlist, seed | Slack | Worst memory path |
|---|---|---|
| R, 1 | -0.34 ns | the fifo clock monitor's toggle synchronizer at (2, 19) through the increment of its quiet count and the compare with the limit into `running` at (4, 28), 8 LUTs, 8.34 ns |
| R, 2 | -0.03 ns | the controller's `in_valid` at (50, 56) through `burst_accept` at (81, 33) and the issue logic into `issue_mode`'s register at (117, 25), 4 LUTs, 3.29, 1.43 and 1.46 ns nets |
| F, 1 | 0.33 ns | slot B's row register at (80, 53) through the row compare at (108, 20) into `b_row_equal`, 5 LUTs, one net of 3.83 ns |

The clock monitor's path is as old as the monitor, and it became the worst
once the memory subsystem's own paths had been shortened. From 0770228 the
monitor decides its flags from the registered count (the count reaches its
limit only from one below and then holds, so the flags are unchanged, and a
simulation check compares them with the former ones; the cell tests catch a
planted flag decided one count early). `in_valid` was pulled towards the
arbiter because it also enabled the loads of the controller's input fields,
which sit next to their sources; from 0770228 those load under the queue's
copy of the flag, which sits there anyway. The slot B row register of F, 1
is again a register placed far from the compare; it met by 0.33 ns.

## Strict legalisation

Seeds 3 and 4 of R stalled in the strict legaliser as in `runs/pnr-9.md` and
were ended by the limit:

```
pnr: seed 3 NOT MET, stopped at the time limit of 90 min in legalisation after 5400 s, last progress: Info: Strict legalising 56888 cells...
```

Two more floorplans were run on the netlist of R, seeds 3 and 4, beside the
release run:

| Floorplan | Stage reached | Result |
|---|---|---|
| only the pixel-clocked FFs of each port and the LUTs that feed no FF of another clock in the regions (308 and 612 FFs in 5 and 8 control sets, against 1,142 core-clocked FFs of the ports before) | legalisation, stopped by hand after 7.5 minutes in it | stall on both seeds |
| no regions | routed | memory 112.13 and 122.55 MHz, not met |

Taking the core-clocked port cells out of the regions did not end the stall,
so the stuck cells are not only those named in `runs/pnr-9.md`; they were not
read on these runs. All four seeds of F, with the committed floorplan, left
the strict legaliser and routed.

## Not run or not checked

* The worst paths of F, 2 to 4 were not read.
* The stuck cells of the two stalls with the pixel-only floorplan were not
  read with the probe of `runs/pnr-9.md`.
* F was not run through the full-length cases, coverage or the netlist smoke
  test; those ran on R in release launch 2.
