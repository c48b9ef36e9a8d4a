# Full-size place and route of the stalled seeds

The seeds that `runs/pnr-8.md` left unfinished were run again with
`flow/pnr.sh` under its time limit: seed 3 of X (49fa8cc), which stalled in the
static placer's strict legalisation, seeds 2 and 4 of W (5655f92), which
stalled there as well, and seed 4 of X, which router1 did not finish. The
netlists are those of `runs/pnr-8.md`, copied from the synthesis of each
commit, and every run used router1 on a static placement without
`--timing-allow-fail`. The machine ran other work throughout (load 10 to 30 on
15 cores), so the run times are not comparable with earlier records.

| Floorplan | Regions | Cells held to a region |
|---|---|---|
| committed | x 1 to 14 (49fa8cc and 7e0ad47; 5655f92 for W) | the port's FFs and LUTs, not the capture FIFO (W) nor the popped word register (X) |
| enlarged | x 1 to 24 | as committed |
| none | no region | none |
| capture FIFO changed | x 1 to 14 | X with the capture FIFO cells and the popped word register in the regions, W with the register out (the floorplan of 49fa8cc) |
| reserved (3b86945) | x 1 to 9 | as committed, each FF's LUT with it, and every other FF held to the fabric outside the port regions |

## Cause

An ECP5 logic tile holds eight FFs that share one clock and one LSR net, and
the two FFs of a slice share one clock enable (the slice check of nextpnr's ECP5 architecture). The
static placer's strict legaliser places one cell at a time and rips up at most
one cell for it, so a tile that already holds two FFs of other control sets can
never take the cell. The port regions are shared with unconstrained logic,
which the legaliser reaches first. On seed 3 of X the memory arbiter (659
FFs), the memory status crossing (260), the channel register blocks and the
trace unit held FFs in 473 of the 598 tiles of `ports01`, and the host link and
the clock and reset crossings most tiles of `port2`. The port cells legalised
last, the core-clock side of the count crossing and its reset synchronizers,
then had no free bel in their region whose tile matched their clock and LSR. The legaliser then
evicts port cells and places them back without end. It has no iteration limit
for one cell, and nothing more is logged after its first line:

```
Info: Strict legalising 56765 cells...
```

`--debug-placer` prints nothing more in the static placer. Each stalled
process was stopped with gdb and a short Python script was run in nextpnr's
own interpreter (`PyRun_SimpleString`, which libpython exports although
nextpnr has no symbols). It listed the cells without a bel and counted, for
each of them, the bels of its region that are free and legal:

```
X, seed 3, 4 and 12 minutes into legalisation
unplaced 10045, unplaced 10046
region ports01: 598 tiles, 3286 FF bels used (846 by its own cells), 0 tiles without FF, 473 tiles holding other FFs
candidate bels for channels[0].port.count_crossing.sync_capture_TRELLIS_FF_Q_25: 0 free and legal, 41 legal after one rip-up
W, seed 2, 7 and 15 minutes into legalisation
unplaced 32329, unplaced 32329
region port2: 468 tiles, 2416 FF bels used (806 by its own cells), 0 tiles without FF, 385 tiles holding other FFs
candidate bels for channels[2].port.count_crossing.dest_reset_sync.sync_stage0_TRELLIS_FF_DI: 0 free and legal, 34 legal after one rip-up
```

Seed 4 of W stalled in the same way in `port2` (32,319 and 32,318 cells
unplaced, six minutes apart). The regions are large enough for the ports
alone: packed tightly, the 915 FFs of `ports01` of X in their 16 control sets
take 127 of its 598 tiles and the 770 FFs of `port2` in 9 control sets 103 of
468 (130 and 114 tiles for W).
The stall comes from sharing the tiles, not from the size of the regions.

## Runs

| Netlist, seed | Floorplan | Stage reached | Time | Result |
|---|---|---|---|---|
| X, 3 | committed, `runs/pnr-8.md` | legalisation | stopped after 59 minutes | stall |
| W, 2 and 4 | committed, `runs/pnr-8.md` | legalisation | stopped after 72 minutes | stall |
| X, 4 | committed, `runs/pnr-8.md` | routing | stopped after 4,878 s of router1, 35,834 arcs left | no progress for 50 minutes |
| X, 3 | committed, `--debug-placer` | legalisation | stopped by hand at 1,223 s | stall, 10,046 cells unplaced |
| W, 2 and 4 | committed, `--debug-placer` | legalisation | stopped by hand at 1,223 s | stall, 32,329 and 32,318 cells unplaced |
| X, 1 and 3 | committed, 12-minute limit | placement refinement, legalisation | 720 s each | stopped by the limit |
| X, 3 | enlarged | placement refinement | stopped by hand at 1,071 s | legalised |
| X, 3 | none | placement refinement | stopped by hand at 1,071 s | legalised |
| X, 3 | capture FIFO changed | legalisation | 1,500 s, 25-minute limit | stall, the capture FIFO reset synchronizers of port 0 without a free legal bel |
| W, 2 | enlarged | placement refinement | 900 s, 15-minute limit | legalised |
| W, 2 | none | placement refinement | 900 s, 15-minute limit | legalised |
| W, 2 | capture FIFO changed | legalisation | 1,500 s, 25-minute limit | stall |
| W, 4 | enlarged | routing, 220,457 arcs left | 900 s, 15-minute limit | legalised |
| W, 4 | none | routing, 244,118 arcs left | 900 s, 15-minute limit | legalised |
| W, 4 | capture FIFO changed | legalisation | 901 s, 15-minute limit | stall |
| X, 3 | reserved, carry-fed FFs held | legalisation | stopped by hand after 8 minutes in it | stall, 82,919 cells unplaced |
| X, 3 | reserved, LUT and FF apart | legalisation | stopped by hand after 8 minutes in it | stall, 62,847 cells unplaced |
| X, 3 | reserved | timing | 2,145 s, router1 1,317 s | memory 111.09 MHz, not met |
| X, 1 | reserved | timing | 1,847 s, router1 906 s | memory 124.44 MHz, not met |
| X, 2 | reserved | timing | 1,993 s, router1 1,102 s | memory 122.59 MHz, not met |
| X, 4 | reserved | routing | stopped by hand at 2,137 s, 23,996 arcs left | still converging |
| X, 1 | enlarged | routed, every check | 1,595 s, router1 755 s | met, memory 131.46 MHz |
| X, 2 | enlarged | timing | 3,356 s, router1 2,409 s | memory 120.08 MHz, not met |
| X, 3 | enlarged | timing | 1,289 s, router1 503 s | memory 120.25 MHz, not met |
| X, 4 | enlarged | timing | 1,372 s, router1 409 s | memory 115.90 MHz, not met |
| X, 4 | committed, `--debug-router` | routing | stopped by hand at 2,977 s, 35,182 arcs left | congestion read, below |
| X, 1 | committed (7e0ad47) | routed, every check | 1,544 s, router1 652 s | met, memory 137.29 MHz as in `runs/pnr-8.md` |
| X, 2 | committed (7e0ad47) | routed, every check | 2,603 s, router1 1,898 s | met, memory 137.49 MHz as in `runs/pnr-8.md` |
| X, 3 | committed (7e0ad47), 15-minute limit | legalisation | 900 s | stopped by the limit, 10,046 cells unplaced as before |

A stop by hand ended a run whose outcome was known, to free the machine. A
seed that reaches the limit fails with its stage and last line, for example
seed 4 of W with the capture FIFO change and seed 3 of X with the committed
floorplan of 7e0ad47:

```
seed 4 NOT MET, stopped at the time limit of 15 min in legalisation after 901 s, last progress: Info: Strict legalising 56766 cells...
seed 3 NOT MET, stopped at the time limit of 15 min in legalisation after 900 s, last progress: Info: Strict legalising 56765 cells...
```

The floorplan of 7e0ad47 holds the same cells to the same regions as that of
49fa8cc, and its runs repeat those of `runs/pnr-8.md` line for line (seed 1
legalises the block RAMs and multipliers at HPWL 445,610.66 in both, and the
router1 lines of seeds 1 and 2 match). The pre-place check failed on two
planted faults in copies of the floorplan of 7e0ad47, `port2` cut to x 1 to 3
and the prefix of port 2 renamed, each within 30 s:

```
pnr: seed 1 NOT MET, nextpnr exited with status 1 in pre-place script after 26 s, last progress: floorplan: port2 1276 cells, 770 FFs in 9 control sets need 103 of 72 tiles, so port2 is too small
pnr: seed 1 NOT MET, nextpnr exited with status 1 in pre-place script after 30 s, last progress: floorplan: no cell matches 'channels[2].video.'
```

## Fixes tried

Enlarged regions and no regions let every stalled seed legalise, and the
capture FIFO change did not: the cells that stalled then were the capture
FIFO's reset synchronizers instead. The reserved floorplan (3b86945) removed
the cause. Two forms of it stalled first because a cluster held cells of two
regions: the packer puts an FF behind a carry output into the carry chain's
cluster and every other FF that a LUT drives into a cluster with that LUT, so
the final form leaves carry chains and distributed RAM free with their FFs and
gives each LUT the region of its FFs. It legalised seed 3 in seconds and routed
every seed it was given, but it held 37,201 FFs to the fabric outside the port
regions while carry chains and the LUTs that feed no FF directly stayed free.
The worst memory path of seeds 1, 2 and 3 became the quiet counter of a clock
monitor in the clock and reset unit, spread over x 8 to 13 along the edge of
`port2` (on seed 3 its carry chain at (8, 11) inside the region, its FFs at
(12, 8) and (13, 25) outside), with 5.87 to 6.72 ns of routing. It was
withdrawn in 7e0ad47.

The enlarged regions met every check on seed 1 (memory 131.46 MHz, 0.39 ns of
slack, pixel 83.01, 112.32 and 90.44 MHz, no hold violation, crossing margin
4.59 ns). Seeds 3 and 4 missed the memory clock through the SDRAM controller,
slot B's row register at (70, 47) into the row compare at (115, 8) and
`capture_keep` at (75, 7) into `fetch_keep` at (41, 60), the placement-bound
paths of the known issue on the memory margin. Seed 2 missed it at 120.08 MHz
through the quiet counter of a clock monitor at x 2 to 3, y 7 to 15, inside
`port2`. With one seed of four met, `make seeds` would fail on the enlarged
regions.

The committed floorplan therefore keeps the regions and cells of 49fa8cc,
whose seeds 1 and 2 meet every clock, and gains the check before placement.
`flow/seeds.sh` on seeds 1 and 2 of 7e0ad47 gives the figures of
`runs/pnr-8.md` again (memory 137.29 and 137.49 MHz, no hold violation,
crossing margins 4.06 and 4.90 ns, I/O within the budgets):

```
seeds: each seed limited to 90 min of nextpnr
seeds: seed 1 met every check, routed in 1544 s
seeds: seed 2 met every check, routed in 2603 s
seeds: the committed seed and 1 other seeds met every check
```

The stall is nextpnr's and is not removed. The flow now ends such a seed at
the time limit (`PNR_LIMIT`, 90 minutes) with its stage and last line, and
`make seeds` still reports every seed. A stalled seed counts as not met, and
no seed is retried with another floorplan.

![Placement of X, seed 3, in the stalled legalisation (the cells placed so far, committed floorplan)](pnr-9-placement-x3-stall.png)

![Placement of X, seed 1, with the reserved floorplan (3b86945), which missed the memory clock](pnr-9-placement-reserved-1.png)

![Placement of X, seed 3, with the enlarged regions, which legalised and missed the memory clock](pnr-9-placement-enlarged-3.png)

## Router1 on seed 4

With `--debug-router` the run repeated the router1 progress of
`runs/pnr-8.md` line for line and slowed down at the same point:

```
Info:     342000 |    59053     270951 |   87   894 |     34676|       0.92    1158.35|
Info:     343000 |    59489     271504 |  436   553 |     34684|      20.16    1178.51|
Info:     344000 |    60165     271828 |  676   324 |     35157|     120.05    1298.56|
```

From iteration 343,000 to 349,000, 3,937 wires were ripped up, 79 % of them in
x 40 to 63, y 56 to 87, and 48 % of all were southward vertical wires (V02S 986,
V06S 909), with LSR inputs at 7 %. In the placement drawn from the stalled
process that window holds lanes 2 and 1 (1,921 and 1,754 cells) and the
memory subsystem's lane-side logic of all three lanes and the arbiter (2,706
cells), 26 tiles or more from the port regions. No change was made for it. The
enlarged regions gave seed 4 a placement that router1 finished in 409 s, but
the memory clock missed there, and a region for the memory subsystem
lengthened the memory paths before (`runs/pnr-5.md`).

![Placement of X, seed 4, during the router1 stall (committed floorplan)](pnr-9-placement-x4.png)

## Not run or not checked

* `make seeds` itself was not run, because it synthesizes first. `flow/seeds.sh`
  ran on the copied netlists with `NETLIST` set, on seeds 1, 2 and 4 of the
  reserved floorplan, 1 to 4 of the enlarged regions and 1 and 2 of 7e0ad47.
  Seeds 3 and 4 of 7e0ad47 were not routed again, because their placements
  are those of `runs/pnr-8.md` (seed 3 stopped at the 15-minute limit in the
  same stall).
* No seed was seen to reach the default limit of 90 minutes. The limit was
  shown with limits of 12, 15 and 25 minutes.
* Seeds 2 and 4 of W were not run with the reserved floorplan, and W was not
  routed to the end with any floorplan.
* Seed 4 with the reserved floorplan was stopped in routing while router1
  still converged, so its timing is not known.
* The runs stopped by hand and the two runs of the capture FIFO change that
  ended at the 25-minute limit have no result line, because `flow/pnr.sh` was
  edited while they ran. Their stage and time come from their nextpnr logs.
* The congestion figures count the wires that router1 logged as ripped up.
  nextpnr prints no overuse map for router1, and the nets behind the wires
  were not traced.
* The gdb script and the rip-up count were written for this record only and
  are not part of the flow.
* Run times are from a loaded machine.
