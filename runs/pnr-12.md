# Place and route record 12: the R2 build with the port FFs placed before the placer

Run H is `make seeds` on the R2 netlist of fa91c96 (synthesized again at
6a0b219, whose RTL is that of fa91c96: 28,757 LUT4, 12,383 CCU2C, 56,150 FFs,
149 EBRs), with the floorplan of E (`runs/pnr-11.md`) and one addition: the
FFs of the port regions that the packer left without a LUT partner are placed
by `flow/floorplan.py` before the static placer starts. The floorplan ran as
committed in 767338c, whose later rewording of one comment changed no code.
It used router1 on a
static placement, the per-seed limit of 90 minutes and no
`--timing-allow-fail`, on a machine that also ran the full-length simulations
and a second synthesis (load 11 to 16 on 15 cores).

## Cause

`runs/pnr-9.md` read the stall from stopped processes: the strict legaliser
places one cell at a time, rips up at most one cell for it, and has no
iteration limit for one cell. An ECP5 logic tile's eight FFs share one clock
and one LSR net, so a tile that holds two FFs of another control set can never
take the cell. The legaliser's queue takes macros before single cells, so
every LUT and FF pair of the design is placed before any FF that the packer
could not pair with the LUT at its data input. In the port regions these are
most of the FFs: 978 of the 1,305 FFs of `ports01` and 315 of the 449 of
`port2` on this netlist (the synchronizer stages, the capture registers fed by
the I/O registers, the FIFO pointers). By the time they are legalised, the
pairs of the lanes, the memory subsystem and the host link have taken FF bels
in every tile of the regions, and one port FF whose clock and LSR match none
of them stalls the run. Which FF that is depends on the seed and on which
names fall in the regions, so the stall moved from seed to seed as the netlist
changed (`runs/pnr-11.md`, runs D to G).

## Fix

Before placement the floorplan places the 1,293 unpaired FFs of the two port
regions itself, in tiles of their own control set. A relaxation over the port
cells, with the I/O cells held at their pins, gives each FF a position, each
control set goes to the free tiles of its region nearest the mean of its FFs,
and within a tile the FFs of one clock enable share slices; every bel is
checked with the architecture's own validity test. The static placer treats
bound cells as fixed, so they are never in its legalisation queue, and its
refinement may still move them within their regions. The pre-place script now
takes about 90 s.

```
floorplan: memory_control 11 cells, 7 FFs in 2 control sets need 2 of 1250 tiles; port2 683 cells, 449 FFs in 10 control sets need 63 of 468 tiles; ports01 2161 cells, 1305 FFs in 17 control sets need 177 of 598 tiles; 1293 FFs without a LUT partner placed before the placer
Info: Strict legalising 55552 cells...
Info: HPWL after legalise: 514074.000000 (delta: 68205.906250)
```

A copy of the floorplan that offers each control set of the port regions only
its three nearest free tiles fails before placement, as planted:

```
pnr: seed 1 NOT MET, nextpnr exited with status 1 in pre-place script after 148 s, last progress: floorplan: ... ports01 2161 cells, 1305 FFs in 17 control sets need 177 of 598 tiles, and 437 FFs of ports01 found no tile of their own control set
```

## Runs

All four seeds left strict legalisation within 8 minutes of the start, where
on the same netlist seeds 1, 2 and 4 of E and G and 2 and 4 of F had stalled
for 15 to 32 minutes before they were stopped.

| Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold | crossings, worst margin | router1 | result |
|---|---|---|---|---|---|---|---|---|
| 1 | 70.11 | 131.18 (+0.38 ns) | 97.44, 111.96, 108.06 | 91.89 | none | 3.40 ns | 871 s | met every check, 2,448 s |
| 2 | 71.17 | 132.40 (+0.45 ns) | 105.57, 109.12, 101.99 | 85.98 | none | 3.35 ns | 838 s | met every check, 2,346 s |
| 3 | 66.92 | 134.32 (+0.55 ns) | 103.91, 106.71, 111.52 | 87.93 | none | 3.56 ns | 545 s | met every check, 2,075 s |
| 4 | 68.63 | 144.03 (+1.06 ns) | 99.71, 111.41, 115.51 | 87.64 | none | 3.83 ns | 694 s | met every check, 2,318 s |

```
seeds: seed 1 met every check, routed in 2448 s
seeds: seed 2 met every check, routed in 2346 s
seeds: seed 3 met every check, routed in 2075 s
seeds: seed 4 met every check, routed in 2318 s
seeds: the committed seed and 3 other seeds met every check
```

Seeds 5 to 8 were then run on the same netlist and floorplan with
`flow/pnr.sh` (`NETLIST` set, four side by side on a less loaded machine), to
see the stall on more seeds. All four legalised and met every check:

| Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold | crossings, worst margin | router1 | result |
|---|---|---|---|---|---|---|---|---|
| 5 | 71.53 | 129.50 | 98.26, 99.96, 115.55 | 91.67 | none | 3.12 ns | 511 s | met every check, 1,678 s |
| 6 | 77.73 | 130.33 | 105.70, 96.07, 111.98 | 92.30 | none | 3.41 ns | 501 s | met every check, 1,534 s |
| 7 | 65.33 | 154.34 | 102.06, 121.55, 124.38 | 82.67 | none | 3.67 ns | 434 s | met every check, 1,492 s |
| 8 | 63.42 | 142.86 | 95.78, 104.73, 119.03 | 87.27 | none | 3.15 ns | 457 s | met every check, 1,576 s |

The I/O check passed on every seed with the figures of release 1.0 (every
SDRAM and bridge pin registered in its I/O cell, bridge clock pin to output
pin 3.60 ns against 6.0 ns).

## Run I, with the bridge input delay

The external interface budgets then put the bridge inputs (`D[7:0]`, `RXF#`,
`TXE#`) through the input delay of their I/O cells (9ddb4d7), which changes
the I/O cells and, through synthesis, the netlist (12,388 CCU2C against
12,383). `make seeds` ran again at 9ddb4d7 with the same floorplan, on a machine
that also ran `full_ring` and a netlist build (load 8 to 12). All four seeds
legalised and met every check, now with the budgets of the video ports, the
bridge inputs and the oscillator in the I/O check:

| Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold | crossings, worst margin | router1 | result |
|---|---|---|---|---|---|---|---|---|
| 1 | 72.76 | 145.92 (+1.15 ns) | 100.04, 104.42, 109.49 | 91.27 | none | 2.02 ns | 626 s | met every check, 1,700 s |
| 2 | 77.01 | 149.72 | 93.98, 103.16, 102.52 | 95.27 | none | 2.67 ns | 773 s | met every check, 1,951 s |
| 3 | 69.38 | 140.41 | 105.29, 116.17, 100.96 | 95.90 | none | 2.85 ns | 863 s | met every check, 2,020 s |
| 4 | 73.69 | 127.39 | 101.81, 99.30, 104.21 | 93.63 | none | 2.19 ns | 798 s | met every check, 1,808 s |

```
  10 inputs through 127 delay taps (2.54 to 3.81 ns), input setup 4.71 ns and hold 0.24 ns of margin, output setup 1.47 ns
video: 3 of 3 ports within the budget of a receiver that launches on the falling edge
io_budget: every SDRAM and bridge pin registered in its I/O cell, routed figures within the budgets
seeds: the committed seed and 3 other seeds met every check
```

The worst memory path of seed 1 is again the write pointer decode of port 2's
capture FIFO (6.85 ns), and that of seed 4 the SDRAM controller's row compare,
slot B's row register at (70, 74) into the compare at (107, 21) with 5.20 ns
of routing, the path of known issue 1.

![Placement of I, seed 1, which met every check](pnr-12-placement-I1.png)

## Against release 1.0

| Clock (target MHz) | Release 1.0, seeds 1 to 4 | R2, run E seed 3 (old floorplan) | R2, run H seeds 1 to 4 | R2, run I seeds 1 to 4 |
|---|---|---|---|---|
| core (50) | 62.96 to 77.11 | 60.18 | 66.92 to 71.17 | 69.38 to 77.01 |
| memory (125) | 130.36 to 140.49 | 164.04 | 131.18 to 144.03 | 127.39 to 149.72 |
| pixel 0 (74.25) | 91.33 to 107.26 | 91.92 | 97.44 to 105.57 | 93.98 to 105.29 |
| pixel 1 (74.25) | 107.08 to 118.19 | 115.97 | 106.71 to 111.96 | 99.30 to 116.17 |
| pixel 2 (74.25) | 90.96 to 98.25 | 83.73 | 101.99 to 115.51 | 100.96 to 109.49 |
| fifo (60) | 86.24 to 99.05 | 88.94 | 85.98 to 91.89 | 91.27 to 95.90 |
| worst crossing margin | 3.99 to 4.66 ns | 3.17 ns | 3.35 to 3.83 ns | 2.02 to 2.85 ns |
| seeds met | 4 of 4 | 1 of 4 (three stalled) | 4 of 4 | 4 of 4 |

The memory clock is the tightest again, as in 1.0. On seeds 1 and 3 its worst
path is the Gray-to-binary decode of a capture FIFO's write pointer on the
read side, a chain of seven LUTs in the memory domain next to the port (7.62
ns on seed 1, 1.92 ns of it logic):

```
  clk-to-q   0.46   0.46 Source channels[2].port.capture_fifo.write_pointer_sync[9].bit_sync.sync_stage0_TRELLIS_FF_DI.Q
  routing    1.38   6.01 Net channels[2].port.capture_fifo.write_pointer_sync[1].bit_sync.sync_stage0_..._C_Z[4] (2,36) -> (7,40)
  routing    1.08   7.29 Net channels[2].port.capture_fifo.write_pointer_sync[0].bit_sync.sync_stage0_..._Q[2] (7,40) -> (2,36)
```

On seed 2 it is the pop of port 2's capture FIFO into the popped word's
register (7.55 ns, 6.47 ns of routing), and on seed 4 the memory reset into
the SDRAM controller's reset synchronizer (6.94 ns).

![Placement of H, seed 1, which met every check](pnr-12-placement-H1.png)

## Not run or not checked

* The FFs of the port regions that the packer paired with a LUT (327 in
  `ports01`, 134 in `port2`) are still legalised by the placer. None of the
  stalls read so far was on such an FF, but the floorplan does not rule one
  out.
* Eight seeds are a modest sample of a stall that hit two or three of four
  seeds before. Seeds other than 1 to 8 were not run.
* The memory clock's margin on the committed seed was 0.38 ns in run H, as
  small as release 1.0's 0.33 ns, and 1.15 ns in run I. The decode chain was
  not shortened.
* The worst routed crossing margin fell from 3.35 to 3.83 ns in run H to
  2.02 to 2.85 ns in run I. The check did not name the word that sets the
  margin. It does from 0a95d76, and run on the routed netlists of run I again it
  names the same word on all four seeds: the memory subsystem's drain
  synchronizer (`memory.drain_sync`), one bit from `memory_request` of the
  clock and reset block, 5.15 to 5.98 ns against the 8.00 ns memory period.
  The bit is a level held until the controller has drained, so its delay
  shifts the drain by at most one memory cycle. The word of run H was not
  read, because its routed netlists were not kept.
* Legalisation time is read from the progress of the logs at 7 and 8 minutes,
  because nextpnr's log has no time stamps.
