# Full-size place and route, router and placer attempts

After the first run (`runs/pnr-1.md`) the design was synthesized again with
the memory subsystem's timing fixes (commit fed1413 and the working tree of
that time) and placed and routed on nine seeds side by side, with
`--timing-allow-fail` so that every run gives its figures. This netlist has
34,583 LUT4, 12,800 CCU2C, 54,105 FF, 141 DP16KD and 36 MULT18X18D. Before
packing nextpnr counts 61,032 LUT4 (72 %), and after packing 70,331
`TRELLIS_COMB` (84 %), because every short carry chain takes an extra cell to
bring its carry in or out.

## Placement estimates

| Seed | Placer | core MHz | memory MHz | pixel 0 / 1 / 2 MHz | fifo MHz | placement s |
|---|---|---|---|---|---|---|
| 3 | heap | 55.1 | 50.0 | 52.8 / 70.8 / 77.3 | 81.8 | 1,510 |
| 5 | heap, beta 0.75 | 42.3 | 47.7 | 61.3 / 72.2 / 83.8 | 70.7 | 1,259 |
| 7 | static | 51.0 | 46.1 | 50.6 / 51.5 / 50.5 | 68.1 | 1,173 |
| 8 | heap, beta 0.6 | 49.6 | 52.1 | 64.0 / 72.5 / 83.4 | 69.0 | 1,181 |
| 9 | static | 44.2 | 49.6 | 48.4 / 53.4 / 62.6 | 92.8 | 762 |

Targets are 50 MHz (core), 125 MHz (memory), 74.25 MHz (pixel) and 60 MHz
(fifo). Placement times are on a machine running five to seven placements
and routings at once.

The placement picture of a static placement of the same netlist
(`runs/pnr-2-placement.png`, lanes 0 to 2 red, green and blue, memory
subsystem yellow, ports cyan, host purple) shows the cause of the memory and
pixel figures. The placer puts the memory subsystem at the bottom left, while
the SDRAM pins sit on the right edge from y 11 to 89, and the ports in the
middle of the device, while their pins are on the left edge. Every path
between an I/O register and the logic behind it crosses half the device.

## Routing

| Seed | Placement | Router | Result |
|---|---|---|---|
| 1 | static (first netlist) | router2 | overused wires 87,234 at iteration 1, 13,872 at 9, 21,769 at 19, stopped |
| 2 | static (first netlist) | router2 | 5,272 at iteration 13, 8,108 at 24, stopped |
| 3 | heap | router2 | 19,012 at iteration 7, 22,187 at 15, stopped |
| 4 | static, no timing-driven placement | router2 | 6,659 at iteration 12, 16,709 at 22, stopped |
| 5 | heap, beta 0.75 | router2 | 21,829 at iteration 6, 18,852 at 12, stopped |
| 6 | heap, beta 0.75 | router1 | 18,301 arcs ripped up in the first 48,000, stopped |
| 7 | static, with congestion maps | router2 | 15,206 at iteration 6, 9,402 at 20, 13,793 at 23, stopped |
| 8 | heap, beta 0.6 | router2 | 37,879 at iteration 3, 15,823 at 10, stopped |
| 9 | static | router1 | see below |

Router2 never converged: after ten to twenty iterations the overuse stops
falling and grows again. The congestion maps of seed 7 show it spread over the
whole device rather than at one spot, so the cause is the overall density, not
one block.

Router1 on the static placement of seed 9 ran at first much faster than in the
first run, but slowed as congestion grew:

| Elapsed s | Arcs remaining of 266,673 | Arcs ripped up so far |
|---|---|---|
| 90 | 222,954 | 7,840 |
| 927 | 134,209 | 45,306 |
| 2,250 | 95,193 | 74,983 |
| 3,609 | 78,305 | 96,843 |
| 5,722 | 44,877 | 139,702 |

At about 9,000 arcs per 11 minutes it needed close to another hour before its
rip-up passes, longer than the time left for these runs, so it did not finish.
It is the only attempt that kept converging, so a full router1 run on a static
placement is the first thing to repeat once the area fixes below are in.

## Floorplan

Seeds 10 (router1) and 11 (router2) placed the same netlist with
`flow/floorplan.py`, which keeps the memory subsystem next to the SDRAM pins
(x 98 to 125), the ports next to their video pins (x 1 to 22) and the bridge
PHY, receiver and framer next to the bridge pins. The static placer's strict
legalisation did not finish within 25 minutes on either seed, probably because
the memory region holds too few block RAM sites for the 14,216 cells and 13
block RAMs constrained into it, and both were stopped.

Seeds 12 and 13 used a wider memory region (x 80 to 125, y 4 to 93) with the
heap placer, which stopped with "Unable to find legal placement for cell
`$nextpnr_CCU2C_152$CCU2_COMB0`": a carry chain constrained to a region found
no legal column. Seed 14 used the wider region with the static placer and
again did not finish its strict legalisation within 20 minutes.

## What follows

No seed has routed, so there are no routed clock figures, hold check,
crossing-delay bounds or routed placement picture yet. The causes found are
the overall density (84 % of the LUT positions after packing, with about 9,000
cells of carry-chain overhead from the many short adders of the difference
trees) and the placement of the memory subsystem and ports far from their
pins. The fixes that follow from them are:

1. Fewer carry cells in the difference trees, by folding each conditional
   negation into the adder that takes it and by longer adder chains.
2. A floorplan whose memory region is sized by block RAM sites as well as
   slices, tried with the heap placer, which handles regions natively.
3. A memory subsystem that meets 167 MHz alone (`runs/ooc-memory.md`), so the
   full device has margin once it sits next to its pins.
