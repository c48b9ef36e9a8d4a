# Place and route record 11: the R2 build in the full device

The first full-size place and route of the R2 build (`SEARCH_RELEASE` 2), on
the same pins, I/O standards, banks and clock constraints as release 1.0
(`constraints/paff.lpf` has no change against 0835771). Every run used
router1 on static placements, the per-seed limit of 90 minutes of nextpnr and
no `--timing-allow-fail`, on a machine shared with full-length simulations
and tests (load 7 to 20 on 15 cores).

| Run | Commit | Netlist | Floorplan |
|---|---|---|---|
| A | 417dd63 | R2 of 417dd63 | that of release 1.0 |
| B | bd32ee9 | as A | the SDRAM controller's reset synchronizer, drain synchronizer and drained flag held in `memory_control` (x 100 to 125, y 40 to 93) |
| C | f2c84dc | as A | B, and the popped capture FIFO word's register in its port's region; stopped by hand during placement when the bridge fix below came in |
| D | fa91c96 | R2 of fa91c96 (bridge fix) | as C |
| E | eceb12f | as D | B, and the capture writer's pop decision LUT in its port's region |
| F | eceb12f | as D | E with the port regions widened from x 1 to 14 to x 1 to 24, in a copy that was not committed |
| G | 6f04c30 | as D | E, with the FFs of the port regions' control sets of fewer than eight FFs, and the LUTs that feed them, left free; reverted by 286e1cf |

A to E and G ran as `make seeds`. F ran as `flow/seeds.sh` on the netlist of
D with `PREPLACE` naming the widened copy.

## Clocks

| Run, seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold | result |
|---|---|---|---|---|---|---|
| A 1 | | | | | | stopped by hand in router1 at 3,428 s, iteration 377,000, 28,178 arcs left |
| A 2 | 65.31 | 106.80 | 88.15, 103.64, 98.47 | 88.18 | | memory missed, 2,477 s |
| A 3 | 71.84 | 129.02 | 103.06, 117.12, 96.67 | 99.11 | none | met every check, 2,047 s |
| A 4 | 75.43 | 129.20 | 94.04, 111.73, 93.85 | 87.47 | none | met every check, 3,019 s |
| B 1 | 73.79 | 114.56 | 106.84, 113.93, 108.41 | 95.24 | | memory missed, 2,059 s |
| B 2 | 64.97 | 135.98 | 113.93, 112.71, 89.52 | 100.22 | none | met every check, 2,959 s |
| B 3 | 72.72 | 119.63 | 101.63, 119.63, 93.94 | 88.93 | | memory missed, 2,576 s |
| B 4 | 77.72 | 141.78 | 105.74, 121.07, 102.39 | 89.60 | none | met every check, 1,854 s |
| D 1 | | | | | | legalised, stopped by hand in router1 |
| D 2, 3, 4 | | | | | | in strict legalisation for 21 minutes, stopped by hand |
| E 1, 2, 4 | | | | | | in strict legalisation for 24 minutes, stopped by hand |
| E 3 | 60.18 | 164.04 | 91.92, 115.97, 83.73 | 88.94 | none | met every check, 1,903 s |
| F 1 | 66.38 | 113.88 | 89.39, 101.25, 120.37 | 87.90 | | memory missed, 1,705 s |
| F 2, 4 | | | | | | in strict legalisation for 32 minutes, stopped by hand |
| F 3 | 67.24 | 139.65 | 93.61, 107.61, 115.79 | 79.01 | none | met every check, 1,545 s |
| G 1, 2, 4 | | | | | | in strict legalisation for 15 minutes, stopped by hand |
| G 3 | 57.31 | 151.52 | 79.15, 101.47, 99.86 | 91.53 | none | met every check, 1,884 s |

The routed crossing check passed on every seed that met, worst margins 2.76
and 4.78 ns (A), 1.71 and 4.07 ns (B) and 3.17 ns (E 3), 3.90 ns (F 3) and 3.27 ns (G 3); the I/O check passed
on the same seeds. Release 1.0's seeds gave memory 130.36 to 140.49, core 62.96
to 77.11, pixel 90.96 to 118.19 and fifo 86.24 to 99.05 MHz
(`runs/release-1.0.md`).

## Memory misses and their fixes

Seed 2 of A missed the memory clock on the SDRAM controller's reset:

```
  clk-to-q   0.46   0.46 Source memory.controller_reset_sync.sync_stage1_TRELLIS_FF_Q.Q
  routing    8.55   9.01 Net memory.controller_reset_sync.sync_stage1 (16,15) -> (124,85)
```

The synchronizer sat beside the reset controller in the opposite corner,
drawn there by the drain synchronizer and the drained flag, which cross to the
reset controller, and seed 4's worst memory path was the drained flag's enable
(5.75 ns from (120, 85) to (47, 41)). From bd32ee9 the three are held in
`memory_control` next to the controller. On B the reset synchronizer sat at
(100, 75) and no memory path of the controller's reset or drain limited a seed.

Seeds 1 and 3 of B then missed on the pop of port 2's capture FIFO, which goes
from the FIFO's empty flag in the port through the capture writer's pop
decision and back to the FIFO's read side:

```
  routing    2.24   4.65 Net channels[2].port.capture_fifo.pop_LUT4_Z_D[2] (6,49) -> (20,66)
  logic      0.21   4.86 Source channels[2].port.capture_fifo.pop_LUT4_Z.F
  routing    3.50   8.36 Net capture_read_enable[2] (20,66) -> (63,47)
  setup      0.00   8.36 Source channels[2].port.fifo_read_data_TRELLIS_FF_Q_25.CE
```

The capture writers sit near the arbiter at y 77 to 93, port 2's region ends
at y 47, and the popped word's register, which is not in a region, was placed
up to 60 columns away. Run C held that register in the port region, and its
FFs were taken out again, because D stalled (below). Run E holds only the pop decision, one
LUT, in the port's region, so the region gains no control set. On E 3 the
memory clock reached 164.04 MHz, and its worst path is the controller's
command choice.

## Legaliser stalls

The bridge fix of fa91c96 changed the netlist, and with it the names by which
yosys's flattened cells fall into the port regions: `port2` held 683 cells
and 449 FFs on D and E against 632 and 424 on A and B, and `ports01` 2,161 and
1,305 against 2,047 and 1,268. On that netlist the static placer's strict
legaliser stalled on seeds 2, 3 and 4 of D and 1, 2 and 4 of E, where every
seed of A and B legalised, and the R1 netlist of fa91c96 stalled on seed 1 in
the same way. The heap placer on the same floorplan failed to place one port
cell on seed 4 (`Unable to find legal placement for cell
'channels[0].port.lock_crossing...' after 1343075 attempts`). Run F widened
the port regions to x 1 to 24, which release 1.0's records had seen legalise
but miss the memory clock on an older design (`runs/pnr-9.md`).

Two of F's seeds legalised in 3 to 4 minutes and two stalled, and seed 1
missed the memory clock on the reset of port 0's capture FIFO, whose read-side
reset LUT sat in the widened region:

```
  routing    3.96   4.42 Net channels[0].port_memory_reset_sync.sync_stage1 (49,50) -> (11,85)
  logic      0.21   4.63 Source channels[0].port.capture_fifo.write_reset_sync.sync_stage0_TRELLIS_FF_DI_Q_LUT4_C.F
  routing    3.79   8.43 Net channels[0].port.capture_fifo.write_reset_sync.sync_stage0_TRELLIS_FF_DI_Q_LUT4_C_Z (11,85) -> (48,52)
```

So the widened regions were not committed. The control sets of the port
regions on the routed netlists show what changed: on B `port2` held the one
FF of the set (video2 clock, port 2's FIFO read-reset synchronizer), on E the
one FF of the same set of port 0 sat in `ports01`, and E's `ports01` held 73
FFs reset by the core reset synchronizer against 38. A control set of fewer
FFs than a tile's eight takes tiles of its own, and once the unconstrained
logic has reached every free tile of the region the legaliser cannot empty
one, ripping up one cell at a time. From 6f04c30 such sets of the port
regions (19 cells on the netlist of D, from sets of one to four FFs such as
the reset synchronizers of the count crossings) are left free with the LUTs that feed them.

Seeds 1, 2 and 4 of G stalled in strict legalisation as on E, and seed 3
legalised in 7 minutes, so the small control sets are not the cause, and
286e1cf returns to the floorplan of E. The stall on the netlist of fa91c96 is
not removed. Of the floorplans tried on it, E's is kept, because it gave the
best memory clock of all runs on the seed that legalised.

## Not run or not checked

* The stalled seeds of D, E, F and G were stopped by hand after 15 to 32
  minutes in strict legalisation, where the seeds that legalised took 3 to 9
  minutes, not at the 90-minute limit, so that the next run could start.
  Which cell each stalled on was not read from the processes. Seed 1 of A was stopped by hand in router1
  while it was speeding up again after a stall from iteration 340,000 to
  360,000 (142 s per thousand arcs at its slowest).
* The crossing check does not name its worst word.
* Run C was not placed to the end, and seed 1 of D was not routed to the end.

![Placement of B, seed 1, which missed the memory clock on the pop of port 2](pnr-11-placement-B1.png)

![Placement of E, seed 3, which met every check](pnr-11-placement-E3.png)
