# Full-size place and route, first routed design

The netlist of commit 58b2127 (the design of `runs/pnr-2.md`) was
synthesized again and passed through `flow/carry_trim.py` before nextpnr.
The script disconnects the unread COUT of the last CCU2C of each adder.
nextpnr's packer ends every chain that has a connected COUT with a feed-out
CCU2C, whether or not the net has a reader, so each of the 2,254 adders of
the design had cost one CCU2C (two LUT positions) more than its width. The
script changes no logic, and the check suite shows the saving on a single
adder and the refusal of a netlist without carry chains.

| Figure | Without the trim | With the trim |
|---|---|---|
| `TRELLIS_COMB` after packing | 70,331 (84 %) | 65,855 (78.7 %) |
| `TRELLIS_FF` | 54,358 | 54,388 |

Four seeds were started side by side with `flow/pnr.sh`, static placer and
`--timing-allow-fail`, which lets nextpnr write its report although clocks
miss their targets. Release runs never use it. Seeds 21 and 22 used router1,
seeds 23 and 24 router2.

| Seed | Router | Result |
|---|---|---|
| 21 | router1 | 32,950 of 261,911 arcs left after 2,099 s, still converging when the better seed finished |
| 22 | router1 | routed, 2,059 s of routing |
| 23 | router2 | 6,934 overused wires at iteration 31, 13,412 at 36, stopped |
| 24 | router2 | 234 overused wires at iteration 50, 10,185 at 86, stopped |
| 25 | router1, static placer, `flow/floorplan.py` | strict legalisation did not finish in 30 minutes, stopped |
| 26 | router1, heap placer, `flow/floorplan.py` | "Unable to find legal placement" for a cell of the port 2 capture FIFO |

Router2 came within 234 overused wires on seed 24 and then diverged, as on
every earlier seed. Router1 on the static placement is the configuration
that converges at this density.

## Seed 22

Run time 3,129 s on a machine running six placements and routings and three
test builds at once: about 1,070 s packing and placement (696 s of it the
annealing refinement) and 2,059 s routing.

| Resource | Used | Available |
|---|---|---|
| `TRELLIS_COMB` (LUT positions) | 65,855 | 83,640 (78.7 %) |
| `TRELLIS_FF` | 54,388 | 83,640 (65.0 %) |
| `DP16KD` | 141 | 208 |
| `MULT18X18D` | 36 | 156 |
| `TRELLIS_IO` | 145 | 365 |
| `IOLOGIC` / `SIOLOGIC` | 90 / 13 | 224 / 141 |
| `EHXPLLL` | 1 | 4 |

| Clock | Target MHz | Achieved MHz | Slack ns |
|---|---|---|---|
| core | 50.00 | 64.48 | 4.49 |
| memory | 125.00 | 75.57 | -5.23 |
| video0 pixel | 74.25 | 66.94 | -1.47 |
| video1 pixel | 74.25 | 79.88 | 0.95 |
| video2 pixel | 74.25 | 69.43 | -0.93 |
| fifo (`usb_clkout`) | 60.00 | 97.43 | 6.40 |
| reference (`clk_25m`) | 25.00 | 109.63 | 30.88 |

nextpnr 0.11.1 prints hold violations only when there are any. The routed
analysis ran (its slack histogram is in the log) and printed none.
`flow/timing.py` now refuses a log without the routed analysis, so an
absent section no longer counts as zero.

The core clock meets its target with 4.5 ns to spare. The memory clock and
two of the pixel clocks do not. The worst paths are

```
memory  13.23 ns (2.68 logic, 10.55 routing)
  memory.controller.write_sequence_active (108,30) -> memory.arbiter.write_pop (105,35)
  -> net memory.write_pop 5.21 ns (105,35) -> (37,69) -> memory.capture[2].writer.data_fetch
  -> lane[0].decimated.write_side.data_fifo pointer carry chain
core    15.51 ns (1.92 logic, 13.59 routing)
  channels[1].lane.search.loader.start -> clock enables of the loader registers
video0  14.94 ns (3.41 logic, 11.53 routing)
  video0_hsync I/O register -> channels[0].port.hsync_rise -> clock enables of the capture FIFO word
video2  14.40 ns (3.28 logic, 11.12 routing)
  video2_hsync I/O register -> channels[2].port.hsync_rise -> same
```

Every one of them is mostly routing. The placement picture
(`runs/pnr-3-placement.png`, lanes 0 to 2 red, green and blue, memory
subsystem yellow, ports cyan, host purple, I/O at the edge) shows the memory
subsystem at the bottom left, while the SDRAM pins are on the right edge,
and the ports in the middle, while their pins are on the left edge. The
memory path runs from the controller near the pins to a capture writer next
to its port, through the arbiter's pop in one cycle. The pixel paths start
at an I/O register and fan out to the capture word enables after a long
route from the pin edge.

## Crossings in the routed netlist

`tools/crossings.py` on the routed netlist first reported 2,973 crossing
bits outside a library cell. They were the write ports of the distributed
RAMs of the crossing FIFOs, which the packer turns into `TRELLIS_COMB` cells
in RAM mode with a separate `TRELLIS_RAMW` cell, and which the script read as
plain logic. The script now takes the write port of such a cell as a
register on its `WCK`. After that it reports all 1,578 crossing bits through
library cells, all 114 crossing words within their bounds (worst margin
1.95 ns), and 61 synchronizer inputs in six places that come through logic
instead of straight from a flop:

| Synchronizer | Source | Logic levels |
|---|---|---|
| `memory.core_reset_sync` | inverted core reset flag | 1 |
| `channels.clock_stopped_sync` | clock monitor count compare | 1 to 2 |
| `host.clock_status_sync` | inverted clock monitor result | 1 to 3 |
| `channels.port.locked_sync` | port state compare | 1 |
| `host.reset_active_sync` | hold register and PLL lock | 1 |
| `memory.controller.warm_sync` | reset controller state compare | 1 |

A decode in front of a synchronizer can glitch and be captured, so each of
these is now a flop in its source domain, and the crossing check fails on
any synchronizer input that passes through logic, both in the synthesized
and in the routed netlist.

## Fixes that follow

1. A fabric register after every video input register, so the route from
   the pin edge has a cycle of its own (`paff_video_port`).
2. The arbiter's pop registered before it reaches the capture writers, so
   the memory clock does not cross the device in one cycle.
3. Fewer LUT positions in the difference trees (`runs/area-matcher.md`),
   which also lets the placer keep each unit together.
