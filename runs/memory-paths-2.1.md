# Memory clock paths of the 2.1 netlist on eight seeds

## First routing: the netlist of b1bd5ba (release run of 2.1)

The first 2.1 design to be placed and routed was b1bd5ba: release 2.0 with
the memory path fixes merged (0c8ede6), the staging memories read in every
cycle (2e0968b), the capture edge, the lane block defaults, the bridge delay
parameter and the bus counter. `make release` from a clean clone of it
routed seeds 1 to 8 side by side (`make -o synth seeds SEED=1 SEEDS8=1
ALL_SEEDS_MUST_MEET=1`, 150 min of nextpnr a seed) beside the full-length
cases, from 17:45 to 18:28 UTC on 2026-12-24, 33 to 43 min a seed. Each seed
is held to a memory clock slack of at least 0.5 ns (`flow/timing.py
--floor`). Seed 5 missed the memory clock, so nextpnr stopped after routing;
its figures were read with `flow/timing.py --allow-fail`.

| Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold | result | 2.0 netlist, memory |
|---|---|---|---|---|---|---|---|
| 1 | 76.91 | 135.65 (+0.63 ns) | 107.67, 110.46, 99.53 | 105.17 | none | met every check, 2,419 s | 145.92 (+1.15 ns) |
| 2 | 74.51 | 135.98 (+0.65 ns) | 109.53, 107.61, 106.47 | 94.89 | none | met every check, 2,321 s | 149.72 (+1.32 ns) |
| 3 | 73.90 | 137.67 (+0.74 ns) | 86.92, 100.75, 109.89 | 95.21 | none | met every check, 2,031 s | 140.41 (+0.88 ns) |
| 4 | 75.18 | 144.28 (+1.07 ns) | 107.72, 114.13, 93.74 | 89.48 | none | met every check, 2,558 s | 127.39 (+0.15 ns) |
| 5 | 73.09 | 121.05 (-0.26 ns) | 108.53, 110.93, 102.67 | 83.93 | none | NOT MET, memory clock, 2,370 s | 122.96 (-0.13 ns) |
| 6 | 74.80 | 138.54 (+0.78 ns) | 98.88, 109.48, 99.28 | 93.66 | none | met every check, 2,429 s | 113.96 (-0.77 ns) |
| 7 | 72.96 | 137.95 (+0.75 ns) | 90.75, 125.34, 98.79 | 93.25 | none | met every check, 2,308 s | 115.47 (-0.66 ns) |
| 8 | 63.63 | 137.34 (+0.72 ns) | 97.43, 113.64, 96.26 | 88.40 | none | met every check, 1,985 s | 147.25 (+1.21 ns) |

The 2.0 column is from `runs/memory-paths-2.0.md`. On the seven seeds that
met, the routed crossings (116 words, worst margin 1.99 to 2.58 ns) and the
I/O budgets passed, the video ports with both receivers in the input DDR
cells (2.56 ns of setup and hold margin on either setting, 5.86 ns for the
falling-to-rising hand-off). The lowest memory slack of the met seeds is
0.63 ns, against 0.15 ns on the 2.0 netlist.

### Paths within 0.5 ns

```
python3 tools/near_paths.py --within 0.5 --summary build/near21/summary.json \
    $release/pnr/seed1/report.json $release/pnr/seed1/routed.json ... (seeds 1 to 8)
```

The run took 7 min 54 s. On every seed all 13,990 memory endpoint arrivals
equal the report's own to 1 ps. Seeds 1, 2, 3, 4, 6, 7 and 8 have no memory
endpoint within 0.5 ns. Seed 5 has three: the tool lists the two
register-to-register paths, and the third, the critical path, ends at an
asynchronous reset input, which the tool leaves out and nextpnr's report
gives.

| Seed | Slack ns | From | To | LUT levels | Routing ns | Routing % |
|---|---|---|---|---|---|---|
| 5 | -0.261 | `memory.arbiter_reset_sync` stage 1 at (42, 27) | LSR of port 0's capture FIFO `write_pointer_sync[10]` at (24, 52), through the read side's reset LUT at (4, 77) | 1 | 7.24 | 87.6 |
| 5 | +0.111 | controller `running` at (91, 8) | `a_activate_ready[1]` at (96, 9), through `burst_accept` at (91, 48) and a LUT at (100, 48) | 3 | 6.81 | 86.3 |
| 5 | +0.383 | controller `running` at (91, 8) | `drain_go` at (100, 7), the same way | 3 | 6.53 | 85.8 |

```
Info: Critical path report for clock '$glbnet$memory_clk' (posedge -> posedge):
Info:   clk-to-q  0.46  0.46 Source memory.arbiter_reset_sync.sync_stage1_TRELLIS_FF_Q.Q
Info:    routing  4.74  5.20 Net channels[0].port_memory_reset_sync.sync_stage1 (42,27) -> (4,77)
Info:      logic  0.21  5.41 Source channels[0].port.capture_fifo.write_reset_sync.sync_stage0_TRELLIS_FF_DI_Q_LUT4_C.F
Info:    routing  2.50  7.91 Net channels[0].port.capture_fifo.write_reset_sync.sync_stage0_TRELLIS_FF_DI_Q_LUT4_C_Z (4,77) -> (24,52)
Info:      setup  0.36  8.26 Source channels[0].port.capture_fifo.write_pointer_sync[10].bit_sync.sync_stages_TRELLIS_FF_Q.LSR
```

Causes:

* **FIFO read side reset.** `cell_fifo_async` formed each side's reset as
  its own domain reset and the other side's synchronized reset in one LUT
  after the synchronizer. The memory domain reset of the ports is merged into
  the arbiter's kept synchronizer (known issue 19), so it ran from (42, 27)
  through the LUT of port 0's capture FIFO, placed by the port at (4, 77),
  into the read side's flops at (24, 52) within one memory cycle. The same
  form is the critical path of seed 1 (0.63 ns, port 0) and of seed 4
  (1.07 ns, port 1).
* **A controller LUT held in the controller region by its name.**
  `flow/floorplan.py` holds every cell whose name starts with
  `memory.drain_sync.` in the `memory_control` region (x 100 to 125, y 40 to
  93). Besides the synchronizer's two flops this matched one controller LUT
  that synthesis named after the synchronizer's output net, which reads
  `burst_accept` and the drain request on the way to the issue logic. On seed 5 the controller sat at y 7 to 9, below the
  region, so the issue logic ran up to the LUT at (100, 48) and back (1.09
  and 2.92 ns). The two controller LUTs named after `drained` were held the
  same way.

Fixes, in 03676f5:

* In `cell_fifo_async` both domain resets enter each side's own
  synchronizer through one LUT, and every flop of a side takes its reset
  from that synchronizer's register. A side now leaves reset two of its own
  cycles after its own domain's release as well as after the other's. The
  test command passed with it (cells on both variants, memory unit tests 46
  of 46, top-level testbench 61 of 61, reset tree with 11 kept
  synchronizers and 70 reset sources against 65).
* The floorplan holds only the flip-flops that match the three controller
  patterns; LUTs with those names are placed freely. The port regions and
  the seeding of the unpaired port flip-flops are unchanged.

Placement of seed 5: `runs/memory-paths-2.1-seed5.png` (drawn with
`tools/placement_png.py` from its routed design).

## Second routing: the netlist of 03676f5

`PNR_LIMIT=150 make -o synth seeds SEEDS8=1 ALL_SEEDS_MUST_MEET=1` in the
working tree of 03676f5 (its synthesis by the test command), eight seeds side
by side beside the full-length cases of the release run, 34 to 42 min a seed.

| Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold violations |
|---|---|---|---|---|---|
| 1 | 78.34 | 136.99 (+0.70 ns) | 94.02, 106.61, 93.86 | 92.97 | 0 |
| 2 | 70.49 | 147.56 (+1.22 ns) | 101.19, 106.45, 103.65 | 89.36 | 0 |
| 3 | 76.35 | 152.86 (+1.46 ns) | 101.91, 96.16, 108.14 | 100.28 | 0 |
| 4 | 79.13 | 139.80 (+0.85 ns) | 103.83, 108.13, 111.41 | 97.41 | 0 |
| 5 | 78.07 | 141.50 (+0.93 ns) | 100.57, 101.40, 106.39 | 87.34 | 0 |
| 6 | 78.11 | 137.21 (+0.71 ns) | 106.21, 101.16, 98.73 | 92.10 | 0 |
| 7 | 77.18 | 108.70 (-1.20 ns) | 112.35, 106.33, 99.59 | 97.13 | 0 |
| 8 | 79.74 | 113.51 (-0.81 ns) | 93.31, 104.94, 95.47 | 92.54 | 0 |

Seeds 1 to 6 met every check (routed crossings with a worst margin of 1.94
to 3.36 ns, I/O budgets passing), seed 5 now with 0.93 ns. Seeds 7 and 8
missed the memory clock outright (figures of 7 and 8 by `flow/timing.py
--allow-fail`). Both critical paths run inside the SDRAM controller through
one LUT that also feeds a flop next to the arbiter, and the placer put that
LUT beside the arbiter:

```
seed 7
  clk-to-q  0.46  0.46 Source memory.controller.issue_mode_LUT4_Z_C_LUT4_A_Z_TRELLIS_FF_DI.Q
   routing  3.23  3.69 Net memory.controller.a_column_ready_TRELLIS_FF_DI_Q[2] (123,7) -> (82,21)
     logic  0.21  3.90 Source memory.controller.issue_write_LUT4_Z.F
   routing  2.50  6.39 Net memory.arbiter.write_pop_TRELLIS_FF_Q_DI_LUT4_Z_1_C[2] (82,21) -> (104,3)
   ... three LUT4 in the controller's precharge timers at (104, 3) to (109, 3)
     setup  0.00  9.20 Source memory.controller.precharge_done_next_LUT4_Z_B_LUT4_Z_D_TRELLIS_FF_Q_1.DI
seed 8
  clk-to-q  0.46  0.46 Source memory.controller.running_TRELLIS_FF_Q.Q
   routing  3.25  3.71 Net memory.controller_ready (121,25) -> (76,38)
     logic  0.21  3.91 Source memory.controller.burst_accept_LUT4_Z.F
     logic  0.21  4.33 Source memory.drain_sync.sync_stage0_TRELLIS_FF_DI_Q_LUT4_Z.F
   routing  3.51  7.84 Net memory.drain_sync.sync_stage0_TRELLIS_FF_DI_Q[1] (76,38) -> (122,20)
   ... two LUT4 of the issue logic at (122, 20)
     setup  0.00  8.81 Source memory.controller.issue_mode_LUT4_Z_C_LUT4_A_Z_TRELLIS_FF_DI.DI
```

* Seed 7: `issue_write` (`quiet && go_write`) is one LUT with loads in the
  controller's timers and in the write sequence, whose first pop flop drives
  the fetch of the arbiter and the capture writers. The LUT went with the pop
  flop towards the arbiter.
* Seed 8: `burst_accept` also formed the next state of `in_valid_queue`, the
  valid flag's copy that gives the arbiter's queue its pop, so the LUT sat by
  the queue. On seed 5 of the first routing the held LUT had pulled the same
  path to the region; freed, it now went with `burst_accept`.

The fix keeps every LUT of these cones on one side: `in_valid_queue` forms
its accept from its own flag (`burst_accept_queue`), and the write sequence
issues from kept copies of `quiet` and `go_write` with the same next states
(`issue_write_sequence`). Simulation checks compare each copy with its flag
in every cycle. Placement of seed 7: `runs/memory-paths-2.1-fix1-seed7.png`.

## Third routing: the netlist of 57e7434

The same command on the synthesis of 57e7434, beside `full_ring` of the
release run and the test command, 34 to 56 min a seed.

| Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold violations |
|---|---|---|---|---|---|
| 1 | 68.50 | 136.91 (+0.70 ns) | 99.58, 105.27, 105.37 | 92.58 | 0 |
| 2 | 72.45 | 132.10 (+0.43 ns) | 106.92, 106.10, 98.08 | 101.93 | 0 |
| 3 | 74.13 | 142.96 (+1.01 ns) | 96.58, 102.69, 92.48 | 94.08 | 0 |
| 4 | 72.84 | 145.10 (+1.11 ns) | 113.17, 106.01, 95.15 | 88.98 | 0 |
| 5 | 69.52 | 148.30 (+1.26 ns) | 97.27, 103.62, 99.39 | 91.28 | 0 |
| 6 | 68.38 | 149.77 (+1.32 ns) | 116.95, 99.16, 101.37 | 96.90 | 0 |
| 7 | 67.64 | 133.37 (+0.50 ns) | 99.12, 111.48, 96.84 | 92.31 | 0 |
| 8 | 74.47 | 139.49 (+0.83 ns) | 98.81, 114.98, 108.57 | 91.37 | 0 |

Every seed meets every clock with no hold violation, and seven meet every
check (routed crossings with a worst margin of 2.36 to 3.63 ns, I/O budgets
passing). Seed 2 meets the memory clock by 0.43 ns, below the floor of
0.5 ns, so `flow/pnr.sh` reports it as not met and `make seeds` fails.
Seed 7 is at the floor: its critical path is one route of 6.68 ns from the
memory domain's synchronizer in the clock and reset unit at (22, 31) to the
reset input of the controller's kept synchronizer at (101, 87), which no
change touched.

```
seed 2
  clk-to-q  0.46  0.46 Source channels[2].port.capture_fifo.prefetched.landed_next_LUT4_Z_B_TRELLIS_FF_Q.Q
   routing  3.05  3.51 Net channels[2].port.capture_fifo.prefetched.landed_next_LUT4_Z_B[0] (3,32) -> (51,43)
     logic  0.21  3.72 Source channels[2].port.capture_fifo.prefetched.landed_next_LUT4_Z_B_LUT4_B_1.F
   routing  2.54  6.25 Net channels[2].port.capture_fifo.prefetched.landed_next_LUT4_Z_B_LUT4_B_1_Z[1] (51,43) -> (5,41)
   ... three LUT4 of the fetch decision at (5, 41)
     setup  0.00  7.57 Source channels[2].port.capture_fifo.pop_LUT4_Z_D_TRELLIS_FF_Q.DI
1.29 ns logic, 6.28 ns routing
```

Cause: in the capture FIFO's output register stage the landed count
(`landed + in_flight[1]`) feeds both the fetch decision beside the FIFO and
the registered empty flag, which sits beside the capture writer that reads
it. A LUT of the count went with the flag to (51, 43), and the fetch decision
of port 2 ran to it and back. The fix gives the empty flag its own kept
copies of the landed count, the second in-flight stage and the read
pointer's low bits, so the flag's cone takes only `in_flight[0]` and the pop
from outside it; a simulation check compares the copies with the originals
in every cycle. Placement of seed 2: `runs/memory-paths-2.1-fix2-seed2.png`.

## Fourth routing: the netlist of 16d1a2e, reverted

The same command on the synthesis of 16d1a2e, beside `full_ring` of the
release run and a clean-clone `.ci/run`.

| Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold violations |
|---|---|---|---|---|---|
| 1 | 77.68 | 148.41 (+1.26 ns) | 102.10, 116.85, 111.28 | 99.05 | 0 |
| 3 | 73.74 | 147.51 (+1.22 ns) | 94.56, 105.90, 103.42 | 92.53 | 0 |
| 6 | 77.15 | 146.97 (+1.20 ns) | 96.14, 116.93, 108.79 | 92.05 | 0 |
| 7 | 74.84 | 137.97 (+0.75 ns) | 98.01, 121.64, 103.08 | 98.19 | 0 |

Seeds 1, 3, 6 and 7 met every check (routed crossings with a worst margin
of 2.04 to 3.50 ns, I/O budgets passing), 36 to 44 min each. Seeds 2, 4, 5
and 8 entered the static placer's strict legalisation of 55,935 cells at
about 21:51 UTC and were still in it at 22:44, while seed 1 had left it
within minutes, so they were stopped by hand after 3,641 s (`flow/seeds.sh`
reports them as not met in legalisation). This is the stall of README known
issue 16, which no seed of the three routings before had shown. The cause
was not read from the stalled processes; the change of 16d1a2e adds seven
kept flip-flops to each output register stage of `cell_fifo_async`, on the
read side's existing clock and reset.

16d1a2e was therefore reverted (1312c7b), and the RTL of main is again that
of 57e7434, the third routing above: every clock met on all eight seeds,
seed 2 at 0.43 ns of memory slack below the floor, seed 7 at the floor.
Placement of seed 1: `runs/memory-paths-2.1-fix3-seed1.png`.

## Fifth routing: the netlist of 9ef8afe, in launch 2 of the release

Two fixes for the paths of the third routing:

* Seed 2's path. Each staging register of the output register stage of
  `cell_fifo_async` takes its clock enable from a register of its own, set a
  cycle ahead from `in_flight[0]` and the landed count
  (`stage_enable[slot] <= in_flight[0] && landed_next[1:0] == slot`). The
  staging registers sit beside the reader, and their enables were decoded
  from `landed` and `in_flight[1]` in the cycle of the write, in a LUT that
  synthesis shared with the landed count of the fetch decision and the empty
  flag. The enable registers add four flip-flops to each such stage and are
  not kept. A simulation check compares the enables with the word in flight
  and the landed count in every cycle, and a planted enable set from the
  landed count of the cycle before is caught by it (memory unit tests, 48 of
  48).
* Seed 7's path. A floorplan region of 11 x 11 tiles at (48, 48) to (58, 58)
  held the two flip-flops of the memory domain's reset synchronizer at the
  middle of the die, about 90 tiles from both the clock monitors at the
  video pins and the far corner of the controller's region.

In launch 2 of the release (`runs/release-runs.md`) seeds 1, 2 and 3 and the
second run of seed 1 entered strict legalisation at 23:52 and were still in
it 21 minutes later, while seeds 4 to 8 had left it. Seeds 1, 2 and 3 of the
same synthesized netlist, placed with the floorplan without the region,
left strict legalisation in under five minutes. The middle of the die is
taken by the lanes, whose flip-flops hold a clock and reset of the core in
every tile, and the legaliser places flip-flops without a LUT partner last,
so the two synchronizer flip-flops, on the memory clock and a reset of their
own, found no tile in the region. This is the mechanism that stalled the port
regions before (`runs/pnr-9.md`). The region was removed (the commit after
9ef8afe), so the memory domain's reset synchronizer is placed freely as in
the third routing, where its route to the controller's synchronizer left
0.50 ns of memory slack on seed 7 and more on the other seven.

### The same netlist without the region (2b98cfd)

Seeds 1, 2 and 3 were placed and routed by nextpnr alone on the synthesized
netlist of launch 2 with the floorplan of 2b98cfd, outside the release run,
without the routed checks of `flow/pnr.sh` (crossings, I/O budgets). Launch 3
of the release (2b98cfd, `runs/release-runs.md`) synthesized the same netlist
(the RTL of 9ef8afe) and placed seeds 1, 2 and 3 with the same HPWL after
legalisation as these runs, so it was stopped by hand at 01:11 UTC once
they had routed, except for seeds 4 to 8, which `flow/pnr.sh` of the launch
routed to the end.

| Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold violations | run |
|---|---|---|---|---|---|---|
| 1 | 72.36 | 154.34 (+1.52 ns) | 86.83, 105.78, 100.28 | 92.00 | 0 | nextpnr alone |
| 2 | 76.65 | 146.33 (+1.17 ns) | 69.19 (-0.98 ns), 111.48, 101.16 | 94.52 | 0 | nextpnr alone |
| 3 | 75.76 | 123.43 (-0.10 ns) | 83.03, 97.76, 95.53 | 94.43 | 0 | nextpnr alone |
| 4 | 67.32 | 147.02 (+1.20 ns) | 93.14, 102.87, 105.88 | 87.27 | 0 | launch 3, met every check |
| 5 | 70.40 | 143.00 (+1.01 ns) | 104.41, 96.14, 101.20 | 89.13 | 0 | launch 3, met every check |
| 6 | 72.61 | 138.66 (+0.79 ns) | 114.65, 102.02, 95.39 | 96.53 | 0 | launch 3, met every check |
| 7 | 72.00 | 142.15 (+0.96 ns) | 99.72, 100.26, 108.37 | 85.81 | 0 | launch 3, met every check |
| 8 | 72.19 | 152.88 (+1.46 ns) | 93.29, 101.44, 103.35 | 92.16 | 0 | launch 3, met every check |

Seeds 4 to 8 met every check with routed crossings of at most 5.81 ns
against 8.0 (each on the drain synchronizer's one bit) and the I/O budgets
passing; seed 7 took 3,471 s, most of it in routing. The memory critical
path of no seed runs through a capture FIFO's fetch decision (seed 2's path
of the third routing) or is the memory reset into the controller's
synchronizer (seed 7's); the near paths below each seed's worst were not
listed for this netlist. Seed 6's memory critical path (0.79 ns) is seed 3's
below, from the controller's ready flag to `a_activate_ready`. Seed 2
missed pixel 0 and seed 3 missed the memory clock:

```
seed 2, pixel 0
  clk-to-q  0.46  0.46 Source channels[0].port.de_in_..._TRELLIS_FF_Q.Q  (3,64)
   ... nine LUT4 of the port's picture start and abort logic, 6.83 ns, at (2..9, 57..77)
   routing  3.72 14.45 Net channels[0].port.picture_open_..._LUT4_D_Z[2] (9,77) -> (28,32)
     setup  0.00 14.45 Source channels[0].port.capture_fifo.prefetched.storage.block.write_bits_LUT4_Z_5_D_TRELLIS_FF_Q.CE
2.54 ns logic, 11.91 ns routing

seed 3, memory
  clk-to-q  0.46  0.46 Source memory.controller.running_TRELLIS_FF_Q.Q
   routing  2.95  3.41 Net memory.controller_ready (122,33) -> (75,39)
     logic  0.21  3.62 Source memory.controller.burst_accept_LUT4_Z.F
     logic  0.21  4.03 Source memory.drain_sync.sync_stage0_TRELLIS_FF_DI_Q_LUT4_Z.F  (75,39)
   routing  2.93  6.96 Net memory.drain_sync.sync_stage0_TRELLIS_FF_DI_Q[1] (75,39) -> (121,36)
   ... two LUT4 of the issue logic at (121, 36)
     setup  0.00  8.10 Source memory.controller.a_activate_ready_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.M
1.29 ns logic, 6.81 ns routing
```

Causes:

* Seed 2. The registers of port 0 that hold the fields of the FIFO write word
  (picture count, field line and the like, loaded at the picture start) take
  their names from the FIFO's write data, so the floorplan's exclusion of
  `.capture_fifo.` left them free, and they sat with the FIFO's block RAM at
  (28, 32), 30 rows below the port's region. Their clock enable comes from the
  port's picture start logic, nine LUTs deep, which ended with a 3.72 ns
  route. Fix (43e75c9): the floorplan holds those of them that the packer
  left without a LUT partner (239 of 243 in this netlist, each fed from
  another register) in their port's region; the four paired with a LUT stay
  free with it.
* Seed 3. Slot B's valid flag of the SDRAM controller at (75, 39) drove the
  enables of B's fields, of which the tag, last word and last block sat
  towards the arbiter (x 47 to 69) and the row, select and row compare at the
  pins (x 120 to 124). Its next state, the accept LUT, and its enable LUT
  (accept or promote, which also feeds the issue logic) went with it, so the
  issue logic ran from the ready flag at the pins to them and back. Fix
  (43e75c9): a kept copy of B's valid flag, with the same next state formed
  from its own value (`b_valid_fields <= b_valid_fields ? !promote : in_valid
  && ready`), drives the enables of B's fields other than the bank, select
  and row compare, and the flag itself only logic at the pins. A simulation
  check compares the copies in every cycle, and a copy that never clears is
  caught by it (memory unit tests, 49 of 49).

Placement of seed 3: `runs/memory-paths-2.1-fix4-seed3.png`.

## Sixth routing: the netlist of 43e75c9, in launch 4 of the release

The fixes of the fifth routing (43e75c9), in `make release` from a clean
clone (launch 4, `runs/release-runs.md`), with the seeds beside the
full-length cases, coverage and the netlist smoke test.

| Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold violations | verdict |
|---|---|---|---|---|---|---|
| 1 | 71.51 | 117.94 (-0.48 ns) | 102.07, 119.53, 106.17 | 94.20 | 0 | missed the memory clock |
| 2 | 73.63 | 144.18 (+1.06 ns) | 100.04, 108.86, 98.04 | 88.36 | 0 | met every check |
| 3 | 73.34 | 130.24 (+0.32 ns) | 93.32, 109.41, 101.33 | 100.70 | 0 | below the memory floor |
| 4 | 74.74 | 133.85 (+0.53 ns) | 98.43, 114.01, 96.17 | 102.54 | 0 | met every check |
| 5 | 75.19 | 137.63 (+0.73 ns) | 101.43, 105.42, 93.84 | 91.36 | 0 | met every check |
| 6 | 64.96 | 123.06 (-0.13 ns) | 101.61, 113.61, 113.49 | 78.95 | 0 | missed the memory clock |
| 8 | 66.91 | 131.63 (+0.40 ns) | 96.69, 103.00, 105.64 | 90.74 | 0 | below the memory floor |

Seed 7 was still routing, with about 640 overused wires, when the launch was stopped at 03:09, 75 min after the seeds started. The
figures of seeds 1 and 6, on which nextpnr stopped at the missed clock, are
`flow/timing.py --allow-fail` on their reports. Seed 2's pixel 0 path and
seed 3's controller path of the fifth routing are gone, and four new paths
miss the floor, each again through logic with loads on both sides of the die:

```
seeds 1 and 6, memory
  clk-to-q  0.46  0.46 Source memory.controller.<go_write_sequence copy>.Q      (122,20)
   routing  4.04  4.50 Net ... (122,20) -> (97,67)
     logic  0.21  4.71 Source memory.controller.issue_write_sequence_LUT4_Z.F  (97,67)
   routing  3.77  8.48 Net ... (97,67) -> (116,18)
     setup  0.00  8.48 Source memory.controller.write_sequence_last_TRELLIS_FF_Q.CE
0.67 ns logic, 7.81 ns routing (seed 1; seed 6 8.13 ns)

seed 3, memory
  clk-to-q  0.46  0.46 Source memory.controller.in_valid_queue_TRELLIS_FF_Q.Q  (100,44)
     logic  0.21  1.44 Source memory.arbiter.queue_after_LUT4_Z_D_LUT4_Z.F     (100,45)
   routing  5.16  6.60 Net ... (100,45) -> (39,80)
   ... two LUT4 of the arbiter's queue count at (39, 80)
     setup  0.00  7.68 Source memory.arbiter.burst_selected_LUT4_D_Z_TRELLIS_FF_DI.DI
1.08 ns logic, 6.59 ns routing

seed 8, memory
  clk-to-q  0.46  0.46 Source memory.arbiter_reset_sync.sync_stage1_TRELLIS_FF_Q.Q  (65,78)
   routing  5.50  5.96 Net channels[0].port_memory_reset_sync.sync_stage1 (65,78) -> (16,23)
     logic  0.21  6.17 Source channels[2].port.capture_fifo.read_reset_sync..._LSR_LUT4_Z.F
   routing  1.07  7.24 Net ... (16,23) -> (16,14)
     setup  0.36  7.60 Source channels[2].port.capture_fifo.write_reset_sync.sync_stage1_TRELLIS_FF_Q.LSR
1.02 ns logic, 6.57 ns routing
```

Causes, and the fixes of the commit that adds this section:

* Seeds 1 and 6. The write sequence's issue from the kept copies of `quiet`
  and `go_write` (57e7434) fed both the pop shift register and tag, which sit
  beside the arbiter (x 66 to 73), and the sequence's state and last flag,
  which feed the pins; its LUT sat between them at (97, 67). The sequence's
  state and last flag now load at the issue of the originals, and the pops
  and tag at that of the copies, which the simulation check keeps equal.
* Seed 3. The queue's copy of the input register's valid flag also enabled
  the input register's fields, which sat at the pins and drew the copy
  there, so the arbiter's queue count ran from it through a LUT at the pins
  and across the die. A third kept copy (`in_valid_fields`) now enables the
  fields, and the queue's copy drives only the arbiter's pop; the simulation
  check compares it with the others, and a planted copy that never holds is
  caught (memory unit tests).
* Seed 8. The three ports' memory reset synchronizers, not kept, had been
  merged by synthesis into the arbiter's kept one at (65, 78), which then
  drove port 2's capture FIFO read side at the left edge through the FIFO's
  reset LUT. The ports' memory reset synchronizers are now kept
  (`LOCAL`), 14 kept synchronizers in all.

Placement of seed 1: `runs/memory-paths-2.1-fix5-seed1.png`.

## Seventh routing: the netlist of 6b45286

`PNR_LIMIT=150 make -o synth seeds SEEDS8=1 ALL_SEEDS_MUST_MEET=1` on the
synthesis of 6b45286 (the fixes of the sixth routing), beside the test
command at a lower priority, 35 to 38 min a seed.

| Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold violations | routed crossings, worst margin | verdict |
|---|---|---|---|---|---|---|---|
| 2 | 66.18 | 136.41 (+0.67 ns) | 102.90, 101.84, 102.98 | 83.02 | 0 | 4.57 ns | met every check |
| 3 | 72.04 | 144.03 (+1.06 ns) | 107.24, 110.46, 112.01 | 98.85 | 0 | 4.59 ns | met every check |
| 4 | 75.25 | 148.19 (+1.25 ns) | 114.27, 100.62, 114.05 | 89.10 | 0 | 2.69 ns | met every check |
| 5 | 72.10 | 146.93 (+1.19 ns) | 120.92, 101.31, 109.15 | 90.68 | 0 | 2.41 ns | met every check |
| 6 | 72.16 | 150.83 (+1.37 ns) | 101.30, 102.56, 103.43 | 89.21 | 0 | 2.63 ns | met every check |
| 7 | 72.12 | 138.73 (+0.79 ns) | 101.44, 110.63, 99.07 | 88.35 | 0 | 2.50 ns | met every check |
| 8 | 73.61 | 155.13 (+1.55 ns) | 97.39, 104.65, 104.81 | 93.12 | 0 | 3.98 ns | met every check |

The routed crossing margin is that of the worst word, each the drain
synchronizer's one bit, against 8.0 ns. Every I/O budget passed on each of
these seeds: SDRAM setup 1.90 ns and hold 2.60 ns of margin, read delay 3.10
to 4.70 ns in the window of 1.8 to 6.1 ns, bridge outputs 4.21 ns of 6.0,
and both video receivers 2.56 ns of setup and hold margin with the hand-off
at 5.86 ns on all three ports. No memory path of these seven seeds lies
within 0.5 ns of the clock: the least memory slack is 0.67 ns (seed 2, which
took 2,970 s, most of it in routing).

Seed 1 entered the static placer's strict legalisation of 55,491 cells at
02:52 UTC, while the other seven left it within two to six minutes, and was
still in it when it was stopped by hand at 03:30, after 2,894 s in all
(README known issue 16). The cause was not read
from the process. Against 43e75c9, whose eight seeds all legalised, the
netlist adds six kept flip-flops (the ports' memory reset synchronizers) and
one kept copy of the input register's valid flag, none of them in a
floorplan region.

Placement of seed 3: `runs/memory-paths-2.1-fix6-seed3.png`.

Against release 2.0 (`runs/release-2.0.md`, seeds 1 to 4), the memory clock's
slack on seeds 3 and 4 is 1.06 and 1.25 ns against 0.88 and 0.15 ns, and
every other clock keeps at least 3.20 ns of slack, against 2.83 ns in 2.0.

## Eighth routing: the netlist of 6b45286 with the floorplan of 3f5da5a

The synthesized netlist of the seventh routing, placed with the floorplan of
3f5da5a, which holds each port's memory reset synchronizer in its port's
region so that the floorplan places its two flip-flops before the placer
(`ALL_SEEDS_MUST_MEET=1 PNR_LIMIT=150 flow/seeds.sh` on a copy of the
netlist in a build folder of its own, seeds 1 to 8 side by side). All eight
seeds left strict legalisation within about six minutes, seed 1 among them.

| Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold violations | routed crossings, worst margin | verdict |
|---|---|---|---|---|---|---|---|
| 1 | 76.34 | 151.10 (+1.38 ns) | 104.43, 98.85, 102.21 | 95.48 | 0 | 2.52 ns | met every check |
| 2 | 64.83 | 134.43 (+0.56 ns) | 102.76, 106.01, 114.29 | 85.12 | 0 | 4.29 ns | met every check |
| 3 | 75.02 | 157.31 (+1.64 ns) | 86.39, 97.59, 97.48 | 91.76 | 0 | 4.29 ns | met every check |
| 4 | 78.46 | 149.19 (+1.30 ns) | 108.13, 108.01, 103.81 | 89.96 | 0 | 2.27 ns | met every check |
| 5 | 67.51 | 141.36 (+0.93 ns) | 103.94, 105.80, 108.10 | 87.93 | 0 | 3.04 ns | met every check |
| 6 | 70.86 | 145.82 (+1.14 ns) | 107.45, 100.47, 98.69 | 88.35 | 0 | 2.99 ns | met every check |
| 7 | 74.54 | 145.84 (+1.14 ns) | 109.75, 111.53, 112.35 | 90.43 | 0 | 2.56 ns | met every check |
| 8 | 71.38 | 159.08 (+1.71 ns) | 96.66, 110.46, 100.58 | 98.69 | 0 | 3.99 ns | met every check |

The routed crossing margin is that of the worst word, each the drain
synchronizer's one bit, against 8.0 ns. Every I/O budget passed on each
seed: SDRAM setup 1.90 ns and hold 2.60 ns of margin, bridge outputs 4.21 or
4.66 ns of 6.0, and both video receivers 2.56 ns of setup and hold margin
with the hand-off at 5.86 ns on all three ports. The least memory slack is
0.56 ns (seed 2), so no memory path of these seeds lies within the floor,
and every other clock keeps at least 1.89 ns of slack (pixel 0 on seed 3).
Seeds took 1,705 to 2,035 s, and seed 6 2,707 s, most of it in routing.
`flow/seeds.sh` ended with `seeds: the committed seed and 7 other seeds met
every check (every seed must meet)`, so the committed seed, three others and
seeds 5 to 8 of one netlist meet every clock, hold, the routed crossings and
the I/O budgets with the memory clock's floor of 0.5 ns.

Against release 2.0 (`runs/release-2.0.md`, seeds 1 to 4), the memory
clock's slack on seeds 1 to 4 is 1.38, 0.56, 1.64 and 1.30 ns against 1.15,
1.32, 0.88 and 0.15 ns.

Placement of seed 1: `runs/memory-paths-2.1-fix7-seed1.png`.

## Ninth routing: the netlist of e7855d8 (pin faults mended)

The RTL of e7855d8 mends four faults at the pins: source loss events come
from the ports alone, the capture writers abort on a flush by the pixel
reset through a synchronizer of their own in the memory domain, the bridge
PHY writes between read turns while `RXF#` stays low, and `OE#` stays high
through a fifo reset. The change was laid out by a new place and route of
the whole device with the floorplan of 3f5da5a (`make synth`, then
`PNR_LIMIT=150 flow/seeds.sh build 1 2 3 4 5 6 7 8` in a clean clone, eight
seeds side by side, beside the memory subsystem out of context on four
seeds and the top-level testbench). No ECO was made. All eight seeds left
strict legalisation.

| Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold violations | routed crossings, worst margin | verdict |
|---|---|---|---|---|---|---|---|
| 1 | 75.89 | 151.86 (+1.42 ns) | 96.72, 97.44, 109.93 | 94.13 | 0 | 2.77 ns | met every check |
| 2 | 74.07 | 117.29 (-0.53 ns) | 92.33, 113.68, 105.09 | 97.90 | 0 | 2.73 ns | memory clock missed |
| 3 | 71.38 | 150.97 (+1.38 ns) | 98.93, 112.82, 109.16 | 95.35 | 0 | 3.22 ns | met every check |
| 4 | 71.91 | 141.60 (+0.94 ns) | 104.57, 103.35, 100.75 | 87.20 | 0 | 2.29 ns | met every check |
| 5 | 74.59 | 137.99 (+0.75 ns) | 94.17, 105.14, 119.45 | 88.50 | 0 | 3.36 ns | met every check |
| 6 | 72.48 | 145.16 (+1.11 ns) | 97.30, 113.20, 118.16 | 92.70 | 0 | 2.99 ns | met every check |
| 7 | 78.89 | 141.22 (+0.92 ns) | 96.37, 109.54, 103.16 | 97.85 | 0 | 2.90 ns | met every check |
| 8 | 72.74 | 134.66 (+0.57 ns) | 101.02, 106.86, 115.30 | 100.18 | 0 | 2.58 ns | met every check |

Seed 2's figures are from its nextpnr log and from `flow/timing.py` and
`tools/crossings.py` run on its report and routed netlist afterwards,
because `flow/pnr.sh` stops a seed at nextpnr's timing failure. The routed
check now has 119 words, three more than before for the capture writers'
flush synchronizers, whose longest routes on seed 1 are 3.26, 3.37 and
2.11 ns against 8.0 ns. The worst word is still the drain synchronizer's.
Every I/O budget passed on the seven seeds that finished, with the figures
of the eighth routing (SDRAM 1.90 ns setup and 2.60 ns hold margin, bridge
outputs 4.66 ns of 6.0, both video receivers 2.56 ns). Seeds took 2,056 to
2,633 s. `flow/seeds.sh` ended with `seeds: the committed seed and 6 other
seeds met every check (the committed seed and one other must meet)`.

Seed 2 missed the memory clock by 0.53 ns on a path of the SDRAM
controller's input register:

    clk-to-q  0.46  0.46 Source memory.controller.running_LUT4_C_Z_TRELLIS_FF_Q.Q
    routing   2.84  3.30 Net memory.controller.running_LUT4_C_Z[0] (79,57) -> (82,21)
    logic     0.21  3.51 Source memory.controller.burst_accept_LUT4_Z.F
    routing   0.88  4.39 Net memory.controller.burst_accept (82,21) -> (82,18)
    logic     0.21  4.59 Source memory.drain_sync.sync_stage0_TRELLIS_FF_DI_Q_LUT4_Z.F
    routing   2.52  7.11 Net memory.drain_sync.sync_stage0_TRELLIS_FF_DI_Q[2] (82,18) -> (117,17)
    ...
    setup     0.00  8.53 Source memory.controller.a_activate_ready_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.M
    1.29 ns logic, 7.23 ns routing

The source flop is the slot side's copy of the input register's valid flag
(`in_valid`, `rtl/mem/paff_sdram_controller.sv` line 119), whose next state
takes the arbiter queue's `burst_valid`. The placer put it at (79,57), 36
rows above the accept's LUT at (82,21), and the accept's load at (82,18)
lies 35 columns from the issue logic at (117,17), so two routes of the path
take 2.84 and 2.52 ns. Where the arbiter queue lies on this seed was not
read. The change of this routing does not touch the
controller. No fix was made for it; the next change of the netlist or the
floorplan places every seed anew.

Against the eighth routing (6b45286 with the floorplan of 3f5da5a), the
memory clock's slack on seeds 1 to 8 is 1.42, -0.53, 1.38, 0.94, 0.75,
1.11, 0.92 and 0.57 ns against 1.38, 0.56, 1.64, 1.30, 0.93, 1.14, 1.14
and 1.71 ns.

Placement of seed 1: `runs/memory-paths-2.1-fix8-seed1.png`.

## Tenth routing: the netlist of 9738559 (issue logic takes a new burst from a register)

Against e7855d8 the RTL of 9738559 sets `LANE_STATUS` bit 2 also while a
record close is held, and gives the SDRAM controller's issue logic a kept
register (`accepted`) in place of `burst_accept`, so the slot side's input
valid flag reaches `quiet` and `row_changed` only through a register; a
simulation check compares both with their former forms in every cycle. The
floorplan was that of 3f5da5a (`make synth`, then `PNR_LIMIT=150
flow/seeds.sh build 1 2 3 4 5 6 7 8` in a clean clone, beside the memory
subsystem out of context on four seeds).

| Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold violations | routed crossings, worst margin | verdict |
|---|---|---|---|---|---|---|---|
| 1 | 61.89 | 155.62 (+1.57 ns) | 119.67, 106.03, 103.68 | 87.85 | 0 | 2.84 ns | met every check |
| 2 | 66.55 | 113.88 (-0.78 ns) | 104.11, 107.58, 110.53 | 94.69 | not read | not run | memory clock missed |
| 3 | 76.14 | 151.52 (+1.40 ns) | 109.37, 99.08, 114.32 | 90.66 | 0 | 2.84 ns | met every check |
| 4 | 73.20 | 144.34 (+1.07 ns) | 104.40, 101.45, 109.91 | 86.89 | 0 | 3.41 ns | met every check |
| 5 | 72.85 | 148.99 (+1.29 ns) | 125.88, 97.22, 109.05 | 89.84 | 0 | 3.08 ns | met every check |
| 6 | 69.56 | 150.51 (+1.36 ns) | 108.90, 98.95, 98.76 | 85.42 | 0 | 3.10 ns | met every check |
| 7 | 71.23 | 154.94 (+1.55 ns) | 111.33, 105.22, 109.61 | 93.48 | 0 | 2.64 ns | met every check |
| 8 | 75.06 | 130.84 (+0.36 ns) | 97.36, 96.86, 97.84 | 93.83 | 0 | 2.31 ns | below the memory floor |

Seed 2 missed again, now on the write pop, and seed 8 met the clock below
the floor of 0.5 ns on the same path:

    seed 2
    clk-to-q  0.46  0.46 Source memory.arbiter.write_pop_TRELLIS_FF_Q.Q
    routing   7.68  8.14 Net memory.write_pop (117,19) -> (23,78)
    logic     0.21  8.35 Source memory.capture[1].writer.data_fetch_LUT4_Z.F
    routing   0.43  8.78 Net memory.capture_fetch[1] (23,78) -> (22,78)
    setup     0.00  8.78 Source memory.capture[1].writer.staging_read_TRELLIS_FF_Q_5.CE
    seed 8
    routing   6.17  6.63 Net memory.write_pop (116,50) -> (22,78)
    ... the same LUT, then 0.81 ns to the CE: 7.64 ns

The pop register is the controller's write sequence (named after the
arbiter's net). On seed 2 the placer put the controller below its pins, as
in the ninth routing: the median row of its cells was 16 (25 in the ninth),
against 39 to 91 on the seeds that met, so the write sequence sat at
(117,19), 94 columns and 59 rows from capture writer 1. On seed 8 the pop
sat at the pins and the route alone took 6.17 ns, because the fetch was
decoded from the pop and the tag by a LUT beside each writer. Out of context
the memory subsystem reached 172.24, 175.47, 179.18 and 175.99 MHz on seeds 1
to 4 against 167.

Two fixes followed. The floorplan holds the controller's registers, found
by their source file, in the `memory_control` region next to the SDRAM pins,
all but those that face the arbiter (6780feb); and the controller keeps one
registered pop for each of the six tags that fetch write data, with the
same next state as the pop ANDed with the tag, so the fetch path has no
logic (ad9c55f). A simulation check in the arbiter compares the fetches with
the pop and its tag in every cycle. Placement of seed 1:
`runs/memory-paths-2.1-fix9-seed1.png`.

## Eleventh routing: the netlist of 9738559 with the controller held

The synthesized netlist of the tenth routing with the floorplan of 6780feb,
seeds 1 to 8 side by side while the twelfth routing's synthesis and seeds
ran. The floorplan report: `memory_control 531 cells, 531 FFs in 4 control
sets need 72 of 1250 tiles`. Every seed left strict legalisation.

| Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold violations | routed crossings, worst margin | verdict |
|---|---|---|---|---|---|---|---|
| 1 | 65.04 | 146.39 (+1.17 ns) | 110.91, 105.52, 115.13 | 95.01 | 0 | 3.06 ns | met every check |
| 2 | 57.71 | 132.22 (+0.44 ns) | 104.91, 103.62, 106.52 | 82.69 | 0 | 1.49 ns | below the memory floor |
| 3 | 70.52 | 146.05 (+1.15 ns) | 117.37, 93.81, 108.91 | 88.92 | 0 | 3.33 ns | met every check |
| 4 | 73.41 | 150.17 (+1.34 ns) | 114.65, 109.72, 109.24 | 89.45 | 0 | 2.64 ns | met every check |
| 5 | 65.65 | 131.63 (+0.40 ns) | 104.07, 103.36, 106.22 | 88.46 | 0 | 2.97 ns | below the memory floor |
| 6 | 64.83 | 148.32 (+1.26 ns) | 108.89, 105.51, 118.23 | 79.57 | 0 | 3.37 ns | met every check |
| 7 | | | | | | | stopped by hand in routing after 4,066 s |
| 8 | 65.56 | 133.62 (+0.52 ns) | 101.08, 109.59, 109.10 | 93.44 | 0 | 2.19 ns | met every check |

With the controller at its pins, seeds 2 and 5 fell below the floor on the
memory domain's reset synchronizer, whose net reaches the kept
synchronizers at both edges of the die. The placer left it at (78,28) and
(9,26):

    seed 2  routing 6.75 ns  clock_reset.memory_reset_sync.sync_stage1 (78,28) -> (3,86)  LSR of a clock monitor register
    seed 5  routing 6.78 ns  clock_reset.memory_reset_sync.sync_stage1 (9,26) -> (111,62)  LSR of memory.controller_reset_sync

On seeds 3, 4 and 6 the worst memory path was the write pop's tag into a
writer's fetch (6.85 ns on seed 3), which the twelfth routing's netlist
removes. Seed 7 was stopped, still routing, to free its core for the
twelfth routing. Since 6bb0f7d the floorplan binds the reset
synchronizer's two flip-flops at the middle between the controller's region
and the port regions before the placer.

## Twelfth routing: the netlist of ad9c55f (pops by requester)

The netlist of ad9c55f adds the controller's pop registers by requester to
that of the tenth routing, with the floorplan of ad9c55f (the controller
held, its pops by requester free), `make synth` and `PNR_LIMIT=150
flow/seeds.sh build 1 2 3 4 5 6 7 8` in a clean clone beside the eleventh
routing. Seed 7 was stopped by mistake with the eleventh routing's seed 7
and routed again alone, with the same command for seed 7.

| Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold violations | routed crossings, worst margin | verdict |
|---|---|---|---|---|---|---|---|
| 1 | 74.70 | 142.82 (+1.00 ns) | 99.77, 105.75, 116.21 | 91.72 | 0 | 2.74 ns | met every check |
| 2 | 68.47 | 141.30 (+0.92 ns) | 117.33, 101.66, 96.12 | 85.55 | 0 | 2.52 ns | met every check |
| 3 | 67.32 | 146.03 (+1.15 ns) | 101.52, 102.18, 103.25 | 90.42 | 0 | 3.40 ns | met every check |
| 4 | 74.48 | 154.08 (+1.51 ns) | 110.01, 101.19, 105.50 | 93.62 | 0 | 2.32 ns | met every check |
| 5 | 72.87 | 121.55 (-0.23 ns) | 114.04, 114.97, 98.72 | 87.54 | not read | not run | memory clock missed |
| 6 | 73.75 | 137.04 (+0.70 ns) | 114.56, 110.12, 111.02 | 95.72 | 0 | 3.07 ns | met every check |
| 7 | 71.81 | 138.03 (+0.76 ns) | 112.33, 101.12, 107.53 | 86.67 | 0 | 2.60 ns | met every check |
| 8 | 68.63 | 152.93 (+1.46 ns) | 113.88, 109.63, 97.74 | 92.94 | 0 | 2.24 ns | met every check |

No write pop path is critical on any seed. Seed 5 missed on the arbiter's
controller queue:

    clk-to-q  0.46  0.46 Source memory.arbiter.r_valid_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
    ... four LUTs of the D stage at (29,90) to (34,92)
    routing   3.93  7.90 Net memory.arbiter.queue_load_TRELLIS_FF_Q_DI_LUT4_Z_D[1] (34,92) -> (104,89)
    logic     0.21  8.10 Source memory.arbiter.queue_load_TRELLIS_FF_Q_DI_LUT4_Z.F
    setup     0.00  8.23 Source memory.arbiter.queue_load_TRELLIS_FF_Q.DI
    1.50 ns logic, 6.73 ns routing

The input register's fields, free, had followed slot B into the region
(x 109 to 117), the queue's 66 entry registers followed them (x 109 to 116),
and the queue's load enable went with the entries, so the die was crossed
inside the arbiter's write stage. Since a1121df the floorplan holds the input
register's fields and their valid flag with the controller, so the die is
crossed between the queue's head and the input register. Placement of
seed 1: `runs/memory-paths-2.1-fix11-seed1.png`.

## Thirteenth routing: the netlist of 6bb0f7d with the floorplan of a1121df

The RTL of 6bb0f7d synthesizes to the netlist of ad9c55f (it removes a
simulation check only). The floorplan of a1121df places the memory reset
synchronizer at (60, 57) before the placer and holds the input register's
fields and valid flag with the controller: `memory_control 572 cells, 572
FFs in 4 control sets need 77 of 1250 tiles`. Seeds 1 to 8 side by side
with `flow/seeds.sh` on a copy of the synthesis, beside the memory subsystem
out of context and a clean-clone `.ci/run`. Every seed left strict
legalisation, seed 1 after about six minutes in it.

| Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold violations | routed crossings, worst margin | verdict |
|---|---|---|---|---|---|---|---|
| 1 | 75.33 | 149.19 (+1.30 ns) | 111.76, 103.64, 107.97 | 93.93 | 0 | 3.07 ns | met every check |
| 2 | 70.09 | 138.87 (+0.80 ns) | 121.15, 103.86, 108.99 | 87.09 | 0 | 2.32 ns | met every check |
| 3 | 70.74 | 148.41 (+1.26 ns) | 113.73, 98.44, 111.32 | 100.11 | 0 | 3.98 ns | met every check |
| 4 | 75.02 | 148.74 (+1.28 ns) | 112.88, 101.42, 111.66 | 99.09 | 0 | 3.32 ns | met every check |
| 5 | 66.29 | 132.47 (+0.45 ns) | 109.10, 99.90, 102.32 | 82.97 | 0 | 3.04 ns | below the memory floor |
| 6 | 72.24 | 148.17 (+1.25 ns) | 112.20, 110.88, 112.03 | 85.88 | 0 | 2.31 ns | met every check |
| 7 | 72.89 | 141.02 (+0.91 ns) | 109.28, 105.04, 108.81 | 93.32 | 0 | 2.59 ns | met every check |
| 8 | 73.47 | 139.31 (+0.82 ns) | 119.37, 104.55, 101.32 | 94.38 | 0 | 2.97 ns | met every check |

No reset net and no path of the controller's input register is critical on
any seed. Seed 5 met the clock 0.05 ns below the floor on the arbiter's
queue counts, which were placed beside the held input register:

    clk-to-q  0.46  0.46 Source memory.controller.in_valid_queue_LUT4_B_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    ... two LUTs of the pop at (104,79)
    routing   4.07  6.31 Net memory.arbiter.burst_selected_TRELLIS_FF_DI_Q[2] (104,79) -> (39,89)
    ... queue_after and burst_selected at (39,89) and (36,90)
    setup     0.00  7.55 Source memory.arbiter.burst_selected_LUT4_B_Z_TRELLIS_FF_DI.DI
    1.29 ns logic, 6.26 ns routing

The source is a count register of the arbiter, named after the controller's
net. The same path had 0.52 ns of slack on seed 8 of the eleventh routing.
The held input register and its fields' flag read the queue's valid flag,
which is decoded from the counts, and drew them to the pins. Since 74e42af
the arbiter gives them a kept copy of the flag with the same next state, so
the counts have loads beside the arbiter only. Placement of seed 1:
`runs/memory-paths-2.1-fix12-seed1.png`.

## Fourteenth routing: the netlist of 74e42af (main)

The RTL of 74e42af adds the arbiter's copy of the queue's valid flag, which
the held input register and its fields' flag take, to the netlist of the
thirteenth routing, with the same floorplan (`make synth`, then
`PNR_LIMIT=150 flow/seeds.sh build 1 2 3 4 5 6 7 8` in a clean clone at a
lower priority, beside a clean-clone `.ci/run` and later the memory
subsystem out of context, the coverage run and the netlist smoke test, the
last two stopped by hand to free the cores). No ECO was made. Every seed left
strict legalisation, and the floorplan placed the memory reset synchronizer
at (60, 57).

| Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold violations | routed crossings, worst margin | verdict |
|---|---|---|---|---|---|---|---|
| 1 | 72.90 | 148.63 (+1.27 ns) | 99.11, 99.81, 92.92 | 95.09 | 0 | 2.62 ns | met every check |
| 2 | 75.92 | 134.61 (+0.57 ns) | 88.73, 93.41, 107.43 | 97.27 | 0 | 1.84 ns | met every check |
| 3 | 76.29 | 135.30 (+0.61 ns) | 93.92, 90.40, 104.52 | 94.97 | 0 | 1.89 ns | met every check |
| 4 | 76.35 | 149.16 (+1.30 ns) | 103.12, 106.92, 104.42 | 93.26 | 0 | 3.06 ns | met every check |
| 5 | 74.62 | 148.68 (+1.27 ns) | 90.61, 101.61, 105.21 | 92.62 | 0 | 2.23 ns | met every check |
| 6 | 71.06 | 139.28 (+0.82 ns) | 85.22, 96.34, 98.63 | 89.87 | 0 | 2.74 ns | met every check |
| 7 | 70.73 | 141.86 (+0.95 ns) | 112.46, 99.09, 100.35 | 93.39 | 0 | 1.93 ns | met every check |
| 8 | | | | | | | still routing when this record was written |

Seeds 1 to 7 met every check, with 0.57 to 1.30 ns of memory slack. Seeds
1 to 5 and 7 took 2,809 to 3,425 s, and seed 6 4,519 s, most of it in
router1. Every I/O budget passed on them (SDRAM 1.90 ns
setup and 2.60 ns hold margin, every video port within the budgets of both
receivers), and the worst routed crossing word is still the drain
synchronizer's bit. No path of the controller's input register, the write
pop, the queue's counts or the memory reset is critical on these seeds.
Seed 5, which missed the floor in the thirteenth routing, reached 148.68
MHz. The least memory slack is on seeds 2 and 3, on the write data from a
capture writer's staging memory through the arbiter's multiplexer into the
controller's data register at the pins:

    clk-to-q  0.84  0.84 Source memory.capture[2].writer.staging.block.tiles[1].ram.DOB9
    routing   1.38  2.22 Net memory.capture_data[91] (19,70) -> (21,81)
    logic     0.21  2.43 Source memory.controller.write_data_LUT4_Z_26_D_LUT4_Z.F
    routing   4.67  7.10 Net memory.controller.write_data_LUT4_Z_26_D[3] (21,81) -> (100,91)
    logic     0.21  7.31 Source memory.controller.write_data_LUT4_Z_26.F
    setup     0.00  7.43 Source memory.controller.phy_dq_out_TRELLIS_FF_Q_27.DI
    1.25 ns logic, 6.18 ns routing

Seed 8 was stopped by hand in router1 after more than 80 minutes of
routing, with about 12,300 arcs left, a number that had not fallen for 25
minutes, at 280 to 330 s per thousand iterations. This is the behaviour of
README known issue 17. Its placement had the highest wirelength of the eight
after legalisation (HPWL 544,846 against 505,552 to 533,726) and among the
lowest estimates (memory 100.41 MHz, core 51.25 MHz). Placement of seed 1:
`runs/memory-paths-2.1-fix13-seed1.png`.

### Seed 8 in router1

Seed 8 of the same netlist was placed and routed again with
`--debug-router`, beside a placement-only run of it (`--no-route`) for its
picture. Its router1 progress repeated that of the routing above line for
line (iteration 385,000: 22,357 arcs left in both) and slowed at the same
point. It was stopped by hand at iteration 419,000, after 2,112 s of router1.
`tools/router_debug.py` counted the log:

| Iterations | arcs routed | of them on the core reset | nodes visited | of them for the core reset |
|---|---|---|---|---|
| 300,000 to 380,000 | 80,000 | 7,284 (9 %) | 53.4 M | 14.3 M (27 %) |
| 409,000 to the stop | 10,089 | 8,705 (86 %) | 97.2 M | 96.5 M (99 %) |

The net is `clock_reset.core_reset_sync.sync_stage1`, the core reset from
its domain synchronizer, which drives the reset inputs of 4,534 flops and
nothing else: 1,100, 926 and 939 in lanes 0 to 2, 1,048 in the channel
registers, 290 in the memory subsystem, 170 in the host link and 61 in the
ports and the channels' clock-stop synchronizers (seed 1's timing report). On seed 8 its source sat at (16, 40).
From iteration 409,000, 8,757 of the sinks routed were reset inputs, in x
52 to 75, y 60 to 91, where the lanes meet the memory subsystem, and the
ripped-up wires lay in the same window: V02S 1,233, V06S 1,223, H02E 811,
LSR 783, H02W 689. The net's arcs there ran up to 51 rows south of its
source, and each one that was ripped up searched about 11,000 nodes to come
back. Since bf6a2bb the core reset is carried by a global network
(sixteenth routing).

![Placement of 74e42af, seed 8, where router1 stopped converging](memory-paths-2.1-fix13-seed8-stall.png)

## Fifteenth routing: the netlist of a9f6f00 (write word register free)

The RTL of a9f6f00 gives the controller's write word register
(`phy_dq_out`) an `always_ff` block of its own, and the floorplan leaves it
out of the controller's region, because the I/O cell registers the word
again: held at the pins, it took the word from a capture writer's staging
memory across the die in one cycle, the least slack of the fourteenth
routing. `make synth`, then `PNR_LIMIT=150 flow/seeds.sh build 1 2 3 4 5 6
7 8` in a clean clone at a lower priority, beside the seed 8 replay and the
memory subsystem out of context. No ECO was made. Every seed left strict
legalisation; HPWL after it was 491,383 to 518,968.

| Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold violations | routed crossings, worst margin | verdict |
|---|---|---|---|---|---|---|---|
| 1 | 74.90 | 149.52 (+1.31 ns) | 103.36, 93.68, 102.88 | 94.21 | 0 | 2.34 ns | met every check |
| 2 | 77.58 | 143.68 (+1.04 ns) | 111.14, 111.35, 112.49 | 90.79 | 0 | 3.24 ns | met every check |
| 3 | 76.02 | 141.32 (+0.92 ns) | 101.68, 109.90, 108.65 | 99.39 | 0 | 1.91 ns | met every check |
| 4 | 66.80 | 146.01 (+1.15 ns) | 102.86, 107.45, 105.76 | 93.39 | 0 | 3.07 ns | met every check |
| 5 | 67.10 | 148.65 (+1.27 ns) | 89.23, 109.06, 110.31 | 99.28 | 0 | 3.58 ns | met every check |
| 6 | 76.93 | 145.67 (+1.14 ns) | 108.26, 104.24, 104.58 | 98.87 | 0 | 1.60 ns | met every check |
| 7 | 73.76 | 131.22 (+0.38 ns) | 100.23, 115.18, 103.58 | 90.76 | 0 | 1.96 ns | below the memory floor |
| 8 | 67.12 | 139.57 (+0.84 ns) | 104.70, 105.66, 94.00 | 93.05 | 0 | 1.85 ns | met every check |

Seven seeds met every check, seed 8 among them, in 2,401 to 2,813 s each.
No write data path was the worst memory path of any seed. On seeds 1, 4, 5,
6 and 7 it was the read side of a capture FIFO in its port's region, from
the decoded write pointer to the fetch pointer's enable. On seed 7, 0.12 ns
below the floor:

    clk-to-q  0.46  0.46 Source channels[0].port.capture_fifo.write_pointer_sync[5]...TRELLIS_FF_Q.Q
    routing   1.29  1.75 (3,74) -> (5,69)
    ... four LUTs of the pointer compare at (5,69), 1.88 ns of routing
    logic     0.21  4.67 Source channels[0].port.capture_fifo.prefetched.fetch_LUT4_Z_D_LUT4_Z_1.F
    routing   1.40  6.07 (5,69) -> (9,77)
    logic     0.21  6.27 Source channels[0].port.capture_fifo.prefetched.fetch_LUT4_Z.F
    routing   1.35  7.62 Net channels[0].port.capture_fifo.prefetched.fetch (9,77) -> (3,71)
    setup     0.00  7.62 Source channels[0].port.capture_fifo.prefetched.fetch_pointer_TRELLIS_FF_Q_8.CE
    1.71 ns logic, 5.91 ns routing

The fetch decision compared the fetch pointer with the decoded write pointer
in the same cycle, six LUTs from the decode to the enable. Since e9ba8e5 the
compare is a register with both outcomes of a fetch formed ahead, against
the decoded pointer of the cycle before (sixteenth routing). Out of context
the memory subsystem of a9f6f00 reaches 180.34, 186.53, 171.70 and 183.49
MHz on seeds 1 to 4 against 167 (`tests/unit/mem/ooc.sh`). Placement of
seed 7: `runs/memory-paths-2.1-fix14-seed7.png`.

![Placement of a9f6f00, seed 7](memory-paths-2.1-fix14-seed7.png)

## Sixteenth routing: the netlist of e9ba8e5 (core reset on a global network, FIFO fetch flag)

The RTL of bf6a2bb puts the core reset on a global clock network behind its
synchronizer (`cell_reset_buffer`, a `DCCA`), from a reset gate of one LUT
(`cell_reset_gate`), and that of e9ba8e5 registers the fetch flag of the
asynchronous FIFO's prefetching read side; the floorplan is that of
a9f6f00. `make synth` (the reset tree check passes), then `PNR_LIMIT=150
flow/seeds.sh build 1 2 3 4 5 6 7 8` in the worktree of the commit at a
lower priority, beside a clean-clone `.ci/run` of e9ba8e5 (passed in
1,744 s) and a synthesis of 397adad, whose netlist is byte for byte that of
e9ba8e5. No ECO was made. nextpnr routed the core reset on global 7, after
the seven clocks, and router1 had 257,136 to 257,438 arcs left after its
first thousand, against 259,924 to 260,484 in the fifteenth routing.

| Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold violations | routed crossings, worst margin | verdict |
|---|---|---|---|---|---|---|---|
| 1 | 75.58 | 143.70 (+1.04 ns) | 102.27, 112.21, 102.11 | 95.76 | 0 | 2.07 ns | met every check |
| 2 | 76.96 | 137.55 (+0.73 ns) | 104.92, 98.02, 99.36 | 93.23 | 0 | 2.72 ns | met every check |
| 3 | 70.81 | 147.41 (+1.22 ns) | 99.71, 103.96, 103.09 | 95.22 | 0 | 2.44 ns | met every check |
| 4 | 72.72 | 150.88 (+1.37 ns) | 102.88, 91.91, 106.03 | 93.91 | 0 | 3.31 ns | met every check |
| 5 | 73.12 | 151.58 (+1.40 ns) | 116.58, 107.40, 102.99 | 94.64 | 0 | 2.51 ns | met every check |
| 6 | | | | | | | stopped by hand in strict legalisation after 40 minutes in it |
| 7 | 71.48 | 142.82 (+1.00 ns) | 103.14, 106.85, 106.70 | 103.92 | 0 | 1.24 ns | met every check |
| 8 | 69.33 | 148.41 (+1.26 ns) | 106.59, 101.61, 106.54 | 95.44 | 0 | 2.68 ns | met every check |

Seven seeds met every check with 0.73 to 1.40 ns of memory slack, in 2,879
to 3,401 s each, of which router1 took 981 to 1,187 s (784 to 1,155 s in the
fifteenth routing, on a lighter load). No router1 run slowed down. The
capture FIFO's fetch decision was no longer the worst memory path of any
seed but seed 5 (1.40 ns). On seeds 2, 3, 4 and 7 it was the controller's
read-last flag into a lane's read-data FIFO across the die; on seed 2:

    clk-to-q  0.46  0.46 Source memory.controller.read_last_LUT4_C_1_D_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI.Q
    routing   3.23  3.69 (78,81) -> (29,72)
    logic     0.21  3.90 Source memory.lane[2].full.read_side.data_fifo.push_LUT4_Z.F
    ... four LUTs of the FIFO's write side at (29,72), 1.77 ns of routing
    setup     0.00  7.27 Source memory.lane[2].full.read_side.data_fifo.push_LUT4_Z_D_TRELLIS_FF_Q.DI
    1.71 ns logic, 5.56 ns routing

Seed 6 entered strict legalisation of 55,377 cells at 11:01 and had not left
it when it was stopped at 11:41, the stall of README known issue 16. Its
floorplan report read `ports01 2345 cells, 1449 FFs in 20 control sets`,
where that of the fifteenth routing read 1,484 cells. Synthesis had named
403 flip-flops of the host link's result mover after port 0's lock crossing
(after port 2's in the netlist of a9f6f00), and the floorplan held every
cell with a port's name in that port's region. Since 2a4275a a cell whose
source lines all lie outside the port's sources stays free (seventeenth
routing). That these flip-flops held the legaliser is the likely mechanism,
not a shown one: the stalled process was not read. Placement of seed 2:
`runs/memory-paths-2.1-fix15-seed2.png`.

![Placement of e9ba8e5, seed 2](memory-paths-2.1-fix15-seed2.png)

## Seventeenth routing: the netlist of e9ba8e5 with the floorplan of 2a4275a (main)

The RTL of main synthesizes to the netlist of the sixteenth routing (the
synthesis of 397adad is byte for byte that of e9ba8e5, and the later
commits change no RTL). The floorplan of 2a4275a leaves free the cells that
carry a port's name but come from other blocks' sources: `ports01 1893
cells, 997 FFs in 19 control sets need 136 of 598 tiles; port2 804 cells;
... 475 cells with a port's name from other blocks' sources left free`.
`PNR_LIMIT=150 flow/seeds.sh build 1 2 3 4 5 6 7 8` in a clean clone of
2a4275a with that synthesis copied in (`make synth` found it current), at a
lower priority, beside the netlist smoke test and the coverage run of main.
No ECO was made. Every seed left strict legalisation.

| Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold violations | routed crossings, worst margin | verdict |
|---|---|---|---|---|---|---|---|
| 1 | 72.68 | 147.12 (+1.20 ns) | 116.97, 97.37, 103.65 | 92.63 | 0 | 2.35 ns | met every check |
| 2 | 67.22 | 147.73 (+1.23 ns) | 114.26, 105.15, 104.20 | 86.46 | 0 | 3.12 ns | met every check |
| 3 | 74.38 | 139.92 (+0.85 ns) | 103.82, 96.88, 110.69 | 100.84 | 0 | 2.03 ns | met every check |
| 4 | 75.60 | 136.82 (+0.69 ns) | 117.40, 103.38, 115.30 | 89.75 | 0 | 2.89 ns | met every check |
| 5 | 77.27 | 143.68 (+1.04 ns) | 100.96, 103.39, 116.43 | 95.86 | 0 | 3.06 ns | met every check |
| 6 | 73.06 | 141.50 (+0.93 ns) | 110.14, 115.25, 108.42 | 97.11 | 0 | 2.10 ns | met every check |
| 7 | 71.20 | 149.34 (+1.30 ns) | 102.39, 104.48, 115.86 | 100.18 | 0 | 2.26 ns | met every check |
| 8 | 70.76 | 152.60 (+1.45 ns) | 107.20, 106.93, 106.86 | 87.47 | 0 | 3.92 ns | met every check |

All eight seeds met every clock, hold, the routed crossings and the I/O
budgets, with 0.69 to 1.45 ns of memory slack, in 2,481 to 2,909 s each
(router1 731 to 1,066 s, no slowdown). Every I/O budget passed on each
(SDRAM 1.90 ns setup and 2.60 ns hold margin, every video port within the
budgets of both receivers). The least memory slack is on seed 4, on the
fetch flag of port 2's capture FIFO, inside its port's region: the fetch
pointer's increment by its carry chain, the compare with the decoded write
pointer and the choice by the fetch.

    clk-to-q  0.46  0.46 Source channels[2].port.capture_fifo.prefetched.fetch_pointer_TRELLIS_FF_Q_1.Q
    routing   1.80  2.26 (10,38) -> (2,29)
    ... the carry chain at (2,29), 0.75 ns
    ... four LUTs of the compare and the choice at (2,28) to (11,25), 4.30 ns with their routes
    setup     0.00  7.31 Source channels[2].port.capture_fifo.prefetched.fetch_LUT4_Z_D_TRELLIS_FF_Q.DI
    2.04 ns logic, 5.27 ns routing

On seeds 1, 2, 6 and 8 it is the controller's read-last flag into a lane's
read-data FIFO across the die (1.20, 1.23, 0.93 and 1.45 ns).

Out of context (`tests/unit/mem/ooc.sh` in the clone of 2a4275a, seeds 1 to
4 side by side after the routing) the memory subsystem reaches 152.63,
176.30, 174.49 and 167.62 MHz against the target of 167, so seed 1 misses it
by 0.56 ns, where that of a9f6f00 reached 171.70 to 186.53. Its worst path
is the arbiter's ring pick, six LUTs from `ring_pick` through
`capture_pick` and `excluded_after` to a lane's release crossing (1.71 ns
logic, 4.84 ns routing, README known issue 18); on seeds 3 and 4 the worst
path ends at the same release crossing. The change of the FIFO cell alters
the memory subsystem's netlist, and with it the mapping of the arbiter; the
pick was not changed here. Placement of seed 1:
`runs/memory-paths-2.1-fix16-seed1.png`.

![Placement of main (e9ba8e5 with the floorplan of 2a4275a), seed 1](memory-paths-2.1-fix16-seed1.png)
