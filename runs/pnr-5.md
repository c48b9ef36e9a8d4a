# Full-size place and route with the registered memory and port paths

Two netlists were routed at full size after the memory subsystem took every
term of the arbiter's choice from registers formed a cycle ahead
(`runs/ooc-memory.md`), the video port registered its sync and DE decisions
(`runs/ooc-port.md`), the lanes gained their clock gates and divider, and the
board column cell was split into three chains (`runs/column-cell.md`). Each
netlist was synthesized from a worktree of its commit and routed with
`flow/pnr.sh`, router1 on a static placement. The seeds below used
`--timing-allow-fail` so that a seed that misses a clock still writes its
report. Seed 1 of 5ec21f6 was also routed without it, and nextpnr then stopped
with `ERROR: Max frequency for clock '$glbnet$memory_clk': 122.35 MHz (FAIL at
125.00 MHz)` after the same placement and routing, line for line. The machine
ran other jobs throughout (load 8 to 45 on 15 cores), so the wall times are
not comparable between runs.

| Netlist | Commit | Difference from the one before | Floorplan |
|---|---|---|---|
| E | 972d2d1 | registered arbiter choice, registered port decisions, clock gates and divider, column cell in three chains, RAM output registers | ports only (seeds 1, 2), ports and memory controller, PHY and arbiter (seed 3) |
| F | 5ec21f6 | E with `queue_free` registered from the next queue count and the Gray decode of `cell_fifo_async` in prefix form | ports only, committed in `flow/floorplan.py` |

## Floorplan

The placers were tried first without routing on the netlist of deaf37c, seed
1, static placer unless named. The estimates are nextpnr's after placement.

| Floorplan | Outcome | core / memory / pixel 0, 1, 2 / fifo MHz estimated |
|---|---|---|
| none | placed | 46.0 / 90.6 / 56.3, 78.6, 75.1 / 82.2 |
| SDRAM controller and PHY at x 100 to 125, ports, host PHY at the top edge | placed | 49.2 / 56.7 / 85.6, 103.1, 90.7 / 61.6 |
| the same, heap placer | `ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_398$CCU2_COMB0'` | |
| the whole memory subsystem at x 80 to 125, ports, host | `Strict legalising 55157 cells...` without progress for 7.5 minutes, stopped | |

Regions hold only the logic cells that are not in a carry chain and not part
of a distributed RAM, because the static placer stalled and the heap placer
failed on regions that held them (`runs/pnr-3.md`, `runs/pnr-4.md`). The port
regions raised the pixel estimates by 10 to 30 MHz. A region for the memory
controller lowered the memory estimate from 90.6 to 56.7 MHz and the host
region the fifo estimate from 82.2 to 61.6 MHz, because the controller's paths
to the arbiter and the requesters, which stay near the lanes, became longer
than the fabric arcs into the I/O registers that the region shortened. The
routed seed 3 of E with a memory region confirms it (memory 106.6 MHz against
117.0 and 119.8 without, and a pixel 2 miss). The committed floorplan has the
port regions only. Every SDRAM and bridge pin is registered in its I/O cell,
so the memory and host units need no region to meet their interface budgets.

## Clocks

| Netlist | Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold | placement / routing |
|---|---|---|---|---|---|---|---|
| E | 1 | 69.34 | 117.04 | 97.46, 115.42, 101.62 | 101.56 | none | 2,685 s / 1,225 s |
| E | 2 | 65.10 | 119.76 | 95.70, 103.66, 87.50 | 101.09 | none | 2,503 s / 1,304 s |
| E | 3, memory region | 66.45 | 106.61 | 98.15, 112.23, 71.96 | 100.70 | none | 1,842 s / 1,697 s |
| F | 1 | 70.53 | 122.35 | 106.17, 109.33, 95.17 | 87.31 | none | 1,268 s / 829 s |
| F | 2 | 70.23 | 109.66 | 117.55, 92.74, 99.80 | 103.75 | none | 1,405 s / 593 s |
| F | 3 | 72.89 | 114.64 | 110.36, 112.74, 93.77 | 94.05 | none | 1,429 s / 732 s |
| F | 4 | 74.60 | 121.91 | 104.41, 106.12, 83.47 | 97.48 | none | 1,376 s / 928 s |

Every clock but memory meets its target on every seed of F, the pixel clocks
with 1.49 ns of slack or more. Router1 finished every seed in 10 to 28
minutes, against 63 minutes for the single-chain column cell of
`runs/pnr-4.md`. The memory clock misses by 0.17 ns on seed 1 and by 0.20,
0.72 and 1.12 ns on the others.

## Memory paths

Each seed of E and F ends on a different memory path.

| Netlist, seed | Slack | Worst memory path |
|---|---|---|
| E, 1 | -0.54 ns | `s_queued` through `queue_free` to `selected` in the arbiter, 8 LUTs with 2.0 ns from one hop across 23 rows |
| E, 2 | -0.35 ns | Gray decode of a capture FIFO's write pointer, 10 LUTs in a chain |
| F, 1 | -0.17 ns | SDRAM controller command choice, `a_write` through the precharge and column readiness to `refresh_due_next`, 7 LUTs |
| F, 2 | -1.12 ns | memory reset from `memory_reset_sync` through one LUT to `command_pipe_code` of the controller, 6.05 ns of routing from x 31 to x 121 |
| F, 3 | -0.72 ns | the same reset net, 3.0 and 4.7 ns of routing from x 5 to x 93 |
| F, 4 | -0.20 ns | arbiter R stage, `s_channel` to the take grant of a capture writer at x 3 and back to `r_missed_total_select` |

The paths of E led to the two changes of F, and neither path appears in F.
The deepest logic into a register of the capture FIFO fell from 10 to 7 LUTs in the
synthesized netlist of F. The reset net of F seeds 2 and 3 fans out from the
synchronizer in the clock and reset unit to every memory flop, and the
controller sits at the SDRAM pins on the right edge while the synchronizer is
placed with the rest of the memory domain near the lanes. The fix that
followed gives the controller a reset synchronizer of its own, so that the
wide fanout is local (netlist G, below).

## Utilization (F, seed 1)

| Resource | Used | Available |
|---|---|---|
| `TRELLIS_COMB` (LUT positions) | 55,834 | 83,640 (66.8 %) |
| `TRELLIS_FF` | 54,610 | 83,640 (65.3 %) |
| `DP16KD` | 146 | 208 (70.2 %) |
| `MULT18X18D` | 36 | 156 (23.1 %) |
| `TRELLIS_IO` | 145 | 365 (39.7 %) |
| `IOLOGIC` and `SIOLOGIC` | 90 and 13 | 224 and 141 |

## Crossings and I/O

The routed crossing check passes on every seed of F, with a worst margin of
3.66 to 4.83 ns over 114 bounded words. The routed I/O check
(`tools/io_budget.py` on the delays that `flow/io_delays.py` writes after
routing) passes on every seed:

```
sdram: 57 pins registered in their I/O cells on the memory clock
  the timer and the pip delays take the global clock network as ideal, so the skew budget stays assumed
  setup margin at the SDRAM 1.90 ns, hold margin 2.60 ns
  read delay y 3.10 to 4.70 ns (window 1.8 to 6.1 ns)
  slowest fabric arc into TXDATA0: 5.276 ns (sdram_dq[30]), timed on the memory clock
bridge: 13 pins registered in their I/O cells on the FIFO clock
  clock pin to I/O registers, pip sum 0.100 to 0.100 ns, clock pin to output pin 3.60 ns with 3.5 ns register to pad (assumed), budget 6.0 ns
```

nextpnr gives the global clock network no delay, in its timer and in the
pips of the routed nets alike, so the clock delay and skew at the I/O
registers cannot be read from the routed design. The skew of the SDRAM budget
(0.3 ns) and the register-to-pad figures stay the assumed ones of the memory
and host link sections of the specification, and the check uses them. What
the routed design does show is that every SDRAM and bridge pin has its
register in the I/O cell on its interface clock, that `sdram_clk` leaves
through an output DDR cell, and that the fabric arcs into the I/O registers
(up to 5.75 ns) are timed inside the memory clock.

## Netlist G: the controller's own reset synchronizer

Netlist G is commit f968592 (routed from a worktree of 53e07ec with the same change to `paff_memory`), F with the column cell order of 3efb4ec
(`runs/column-cell.md`) and a `cell_reset_sync` of the SDRAM controller's own
in `paff_memory`, so the wide reset fanout of the controller starts next to it.
Its four seeds were routed on a machine running the test command alongside.

| Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold | placement / routing |
|---|---|---|---|---|---|---|
| 1 | 75.56 | 126.34 | 101.11, 116.14, 98.29 | 95.43 | none | 906 s / 745 s |
| 2 | 71.67 | 108.24 | 95.25, 105.62, 103.85 | 95.51 | none | 859 s / 669 s |
| 3 | 67.02 | 119.95 | 94.43, 108.87, 109.89 | 99.31 | none | 803 s / 567 s |
| 4 | 73.68 | 100.59 | 114.68, 115.63, 100.80 | 95.68 | none | 676 s / 746 s |

Seed 1, the committed seed, meets every clock, the memory clock with 0.09 ns
of slack, with no hold violation, the routed crossing check (worst margin
4.98 ns) and the routed I/O check passing. It was routed again with
`flow/pnr.sh` and no `--timing-allow-fail`, on the same netlist: nextpnr
finished without error after the same placement and routing (2,222 s), and
every check of the script passed (exit status 0). Seeds 2 to 4 miss the memory
clock by 0.34 to 1.94 ns. The reset path is gone from every seed, and each
now ends in the SDRAM controller's command choice, 7 to 9 LUTs from
`sdram_initialized`, `row_changed` or `running` into `command_pipe_address`
or `refresh_due_next` (9.94 ns on seed 4). That choice was also the limit of
F seed 1 and of the memory subsystem out of context (`runs/ooc-memory.md`).
Its terms must come from registers formed a cycle earlier, as the arbiter's
already do, before the memory clock meets on more than one seed in four.

| Clock of G seed 1 | Worst path |
|---|---|
| memory | 7.91 ns, 9 LUTs, controller command choice into `command_pipe_address` |
| core | 13.23 ns, 16 LUTs, intra estimator DC sum of lane 0 |
| pixel 0, 1, 2 | 9.89, 8.61 and 10.17 ns, 12, 9 and 11 LUTs, port picture tracking |
| fifo | 10.48 ns, 10 LUTs, bridge skid buffer into the answer framer |

The utilization of G seed 1 is 55,853 LUT positions (66.8 %), the other
resources as for F.

## Open

- The release bar asks for the committed seed and one of three others.
  Only the committed seed of G meets every clock; seeds 2 to 4 miss the
  memory clock.
- Seeds 5 to 8 of G were started and stopped during placement, to free the
  machine for the timing of the test command, so G has four routed seeds.
- Router2 was not tried on F or G. It did not converge on the three-chain
  column cell (`runs/column-cell.md`).

The placement pictures are seed 1 of F (`pnr-5-placement-1.png`) and seed 1
of G (`pnr-5-placement-g1.png`).
