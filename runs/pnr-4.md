# Full-size place and route after the area, crossing and memory fixes

Three netlists followed the first routed design (`runs/pnr-3.md`). Each was
synthesized from a clean checkout of its commit and passed through
`flow/carry_trim.py`, and every run used `flow/pnr.sh` with
`--timing-allow-fail`, so that a run that misses a clock still writes its
report. Release runs never use it.

| Netlist | Commit | Contents | TRELLIS_COMB packed |
|---|---|---|---|
| A | 306f739 | column cells in the difference trees | 55,627 (66.5 %) |
| B | 66dd860 | A with the synchronizer flops and the fabric stage after the video inputs | 55,672 (66.6 %) |
| C | 6ced27c | B with the memory subsystem's timing fixes (`runs/ooc-memory.md`) | 55,656 (66.5 %) |
| D | 97ad909 (the design files of 6ced27c), board file list changed | C with the silicon variant of `cell_sad_column` on the board, an experiment outside the committed configuration | 65,847 (78.7 %) |

## Placement estimates and routing

| Seed | Netlist | Placer | Router | core / memory / pixel 0, 1, 2 MHz after placement | Routing |
|---|---|---|---|---|---|
| 31 | A | static | router1 | 51.0 / 58.0 / 64.9, 76.6, 67.0 | 148,006 of 251,428 arcs left after 2,880 s, stopped |
| 32 | A | static | router1 | 50.9 / 52.8 / 69.8, 64.1, 67.1 | 38,932 left after 7,794 s, stopped |
| 33 | A | static | router2 | 45.9 / 65.2 / 70.5, 64.6, 63.5 | 7,700 overused wires at iteration 20, stopped |
| 34 | A | static | router2 | 50.1 / 68.7 / 72.6, 71.0, 65.7 | 10,540 overused wires at iteration 18, stopped |
| 35 | A | heap, memory floorplan | router1 | 63.4 / 60.4 / 48.5, 52.2, 58.0 | 137,482 left after 1,573 s, stopped |
| 44 | B | heap, beta 0.7 | router1 | 58.9 / 67.7 / 99.9, 90.7, 91.0 | 104,007 left after 2,932 s, stopped |
| 51 | C | static | router1 | 47.4 / 84.4 / 90.7, 90.1, 76.8 | 62,077 left after 4,684 s, stopped once seed 54 had routed |
| 52 | C | heap, beta 0.7 | router1 | 52.6 / 90.7 / 75.1, 73.5, 82.0 | 135,496 left after 1,759 s, stopped |
| 53 | C | static | router1 | 46.5 / 89.7 / 86.1, 81.2, 94.3 | 43,231 left after 4,761 s, stopped once seed 54 had routed |
| 54 | C | static | router1 | 46.6 / 79.4 / 80.3, 100.8, 72.3 | routed, 3,788 s |
| 61 | D | static | router1 | 46.8 / 68.2 / 66.4, 57.4, 57.9 | routed, 1,104 s |
| 62 | D | static | router1 | 42.4 / 58.1 / 79.3, 57.4, 77.6 | routed, 1,422 s |

The memory floorplan of seed 35 (`flow/floorplan.py` reduced to the arbiter,
controller and PHY in x 90 to 125) placed with the heap placer but did not
raise the memory estimate, because the paths that limit the memory clock run
between the arbiter and the lane-side requesters and capture writers, which
stay next to their lanes. The fabric stage after the video inputs raised the
pixel estimates from 64 to 77 MHz on the static placements of A to 72 to 101
MHz on B and C, and the memory timing fixes raised the memory estimate from 53
to 69 MHz to 79 to 91 MHz.

The netlists with the column cells route far more slowly with router1 than
those without. Seed 22 of `runs/pnr-3.md` had 84,000 arcs left after 980 s and
seed 61 here 51,000 after 790 s; the column-cell seeds had 98,000 to 166,000
left after 1,000 s, and their time per arc rose as the router went on. The
board column cell puts 16 adders in one chain of 77 CCU2C cells, which fills
whole rows of tiles, and its pair adders use all four LUT inputs, so each tile
of a chain needs twice the input wires of a plain adder. The column cells take
10,000 fewer LUT positions, and the routing demand moves into the rows that
hold them.

## Seed 54, netlist C (the committed configuration)

Seed 54 took 4,868 s: 859 s of placement refinement and 3,788 s of routing,
on a machine running five to seven routings at once.

| Resource | Used | Available |
|---|---|---|
| `TRELLIS_COMB` (LUT positions) | 55,656 | 83,640 (66.5 %) |
| `TRELLIS_FF` | 54,864 | 83,640 (65.6 %) |
| `DP16KD` | 141 | 208 |
| `MULT18X18D` | 36 | 156 |
| `TRELLIS_IO` | 145 | 365 |
| `IOLOGIC` / `SIOLOGIC` | 90 / 13 | 224 / 141 |
| `EHXPLLL` | 1 | 4 |

| Clock | Target MHz | Achieved MHz | Slack ns |
|---|---|---|---|
| core | 50.00 | 65.72 | 4.79 |
| memory | 125.00 | 116.52 | -0.58 |
| video0 pixel | 74.25 | 87.43 | 2.03 |
| video1 pixel | 74.25 | 92.10 | 2.61 |
| video2 pixel | 74.25 | 77.01 | 0.48 |
| fifo | 60.00 | 99.11 | 6.58 |
| reference | 25.00 | 194.02 | 34.85 |

Every clock but the memory clock meets its target, and no hold violation was
printed. The crossing check on the routed netlist passes: 1,531 crossing
bits through library cells, none outside, no synchronizer fed through logic,
all 114 crossing words within their bounds with 5.15 ns to spare at worst.

```
memory  8.58 ns (1.92 logic, 6.67 routing)
  memory.arbiter.d_channel_operation (40,73) -> r_valid (19,69) -> capture_pick (40,75)
  -> release_pick (42,74) -> winner_release_hot
core    15.22 ns (1.92 logic, 13.30 routing)
  channels[0].lane.search.loader.start -> staging region -> intra column (35,49)
  -> search row enable (80,89) -> (73,54) -> loader clock enables (42,49)
video2  12.98 ns (3.43 logic, 9.55 routing)
  channels[2].port.hsync_in (2,19) -> hsync_rise -> field edge compare chain
  -> abort acknowledge (3,61) -> capture FIFO word enables
```

The memory path is now inside the arbiter, six LUTs from the channel
operation of stage D to the release winner of the next S, with two of its
hops across 21 columns. The placement picture (`runs/pnr-4-placement-54.png`)
shows the memory subsystem in the lower left again, away from the SDRAM
pins. The ports now sit at their pins on the left edge.

## Seeds 61 and 62, netlist D

Seed 61 took 1,855 s (533 s of placement refinement, 1,104 s of routing) and
seed 62 2,197 s (551 s and 1,422 s), on a machine running five routings at
once.

| Clock | Target MHz | Seed 61 MHz | Seed 62 MHz |
|---|---|---|---|
| core | 50.00 | 64.63 | 60.82 |
| memory | 125.00 | 96.88 | 83.77 |
| video0 pixel | 74.25 | 79.43 | 89.56 |
| video1 pixel | 74.25 | 69.58 | 73.39 |
| video2 pixel | 74.25 | 69.20 | 82.52 |
| fifo | 60.00 | 94.84 | 99.77 |
| reference | 25.00 | 178.22 | 123.29 |

No hold violation was printed by the routed analysis of either seed.
Resources of seed 61: 65,847 TRELLIS_COMB (78.7 %), 54,864 TRELLIS_FF, 141
DP16KD, 36 MULT18X18D, 145 TRELLIS_IO, 90 IOLOGIC and 13 SIOLOGIC.

The crossing check on both routed netlists passes: 1,531 crossing bits
through library cells, none outside, no synchronizer fed through logic, and
all 114 crossing words within their bounds, the worst with 4.16 ns (seed 61)
and 4.27 ns (seed 62) to spare.

The worst paths of seed 61:

```
memory  10.32 ns (2.12 logic, 8.20 routing)
  memory.controller.row_changed (118,8) -> a_column_ready -> issue_write (106,35)
  -> memory.arbiter.write_pop -> controller.a_precharge_ready (124,8) -> command_address (124,17)
video2  14.45 ns (3.85 logic, 10.60 routing)
  channels[2].port.hsync_in (41,30) -> hsync_rise (46,33) -> vsync position compare chain (46,66)
  -> abort acknowledge -> source loss pulse -> capture FIFO word enables (66,39)
core    15.47 ns (1.71 logic, 13.76 routing)
  channels[0].lane.search.loader.queue_band_end -> reference request FIFO pointer
```

The memory path now stays inside the memory subsystem but still runs from
the controller to the arbiter and back in one cycle, over 8.2 ns of wire
between x 106 and x 124. The pixel path runs through the port's field-edge
decode, which the placer spreads over 36 rows because its ends sit at the
pads and at the capture FIFO.

The placement picture of seed 61 (`runs/pnr-4-placement-61.png`, colours as
in `runs/pnr-3.md`) shows the memory subsystem along the bottom edge, now
reaching the SDRAM pins at the bottom right, and the ports in the middle of
the device, away from their pins on the left edge.

## What follows

1. The arbiter's release choice taken from registers one cycle ahead, like
   the other choices of the slot pipeline, and the memory subsystem kept
   next to the SDRAM pins, which takes a floorplan that the static placer
   legalises or a placer that handles regions with carry chains.
2. The port's decision chain from the sync edges to the capture word
   enables registered once more, so that video2's 0.48 ns of slack does not
   depend on the seed (seeds 61 and 62 missed by up to 0.98 ns).
3. A board column cell that keeps the folded inversions but splits its
   chain and uses at most three LUT inputs, so that the committed netlist
   routes in the 20 minutes of the behavioral trees instead of 63.
