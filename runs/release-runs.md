# Release runs

Each launch of `make release` from a clean clone with an empty build folder.
The record of launch 3, which passed, is `runs/release-1.0.md`, written by
`tools/release_record.py`. The record of launch 2 was replaced by it and is
kept in the history at 8177245.

| Launch | Commit | Start (UTC) | Result |
|---|---|---|---|
| 1 | 90248a6 | 2026-12-23 08:15 | failed in the test command after 414 s, so no long step ran |
| 2 | 5bd5c14 | 2026-12-23 08:36 | failed: seeds 1 and 2 missed the memory clock, seeds 3 and 4 stopped at the limit in legalisation, `full_ring` on the board cells stopped by hand; record at 8177245 |
| 3 | 0835771 | 2026-12-23 12:27 | passed, 2 h 54 min; record in `runs/release-1.0.md` |

## Launch 1

The test command stopped in the search unit testbench on the board cells:

    search unit: board R1 --width 128 --height 32 --content random --seed 1
    tb_search: region (15, 1) U: cost 4122 vector (8, -1, 0), model 4352 (7, -1, 0)
    tb_search: FAIL result differs from the model at cycle 31170

The model and the four-state run passed (168 and 89 s). Synthesis had
finished with 28,749 LUT4, 56,102 TRELLIS_FF, 149 DP16KD and 36 MULT18X18D,
1,533 crossing bits and 7 clocks.

The dual-port memory models of both cell variants had been rewritten in
1551650 so that a same-edge read is told by comparing the edge time and
address of each port's last enabled access. The search and lane unit
testbenches toggle their clock without advancing simulation time, so every
edge had time zero and every read of the last written address was taken as
a same-edge collision and read as X. The top-level testbench advances time
and was not affected. The search unit's build also did not depend on the cell
files, so a build left from before 1551650 had passed in a reused folder.

From 5bd5c14 both unit testbenches advance time by one unit at every clock
edge, and the search unit rebuilds when a cell changes. Both pass on the
board and silicon cells with the rewritten models (9 search cases, 364 lane
checks).

## Launch 2

Every step ran (`runs/release-1.0.md`). The test command, the models, the
four-state run, coverage (96.3 %) and the netlist smoke test passed, and so
did six of the seven full-length cases on the board cells and `full_ring` on
the silicon cells (pause at count 21, resume at 24, missed 3). The release
failed on three steps:

* Place and route. Seeds 1 and 2 missed the memory clock at 119.95 and
  124.60 MHz and seeds 3 and 4 were ended by the time limit in the strict
  legaliser (`runs/pnr-10.md`). The fixes are in 0770228, and the final
  design (63d3a2c and 1b769a1) met every check on all four seeds.
* The second run of seed 1 failed as seed 1 did, with the same clock
  figures.
* `full_ring` on the board cells ran on two threads at about 76 us of
  simulated time a second on the loaded machine. It would have needed about
  5.6 hours for its 1,547.8 ms, so it was stopped by hand at 210 ms after
  2,774 s, and the full-length step counted it as failed.

The record generator at first stopped without a record on the per-seed lines
of `make seeds` (`seeds: seed 1 NOT MET, ...`), whose form it did not know.
From f9a70ed it reads them, and its self-test holds such lines. The record
was then written by the fixed generator from the same logs of launch 2.

`make bitstream` packed seed 1 although the seed had missed its clock,
because nextpnr leaves a configuration behind. The two bitstreams of seed 1
were identical (2,273,107 bytes, SHA-256 `b4787eff...d6a4`), which shows that
a seed routes the same from the same netlist, but neither bitstream is of a
closed design. From f9a70ed `make bitstream` refuses a seed whose result is
not "met every check".

## Launch 3

Launch 3 ran at 0835771, whose design is that of 63d3a2c, on a machine with
no other work. Every step passed in 2 h 54 min.

| Step | Launch 2 (5bd5c14) | Launch 3 (0835771) |
|---|---|---|
| test command | passed, 390 s | passed, 439 s |
| four seeds | 1 and 2 missed memory (119.95, 124.60 MHz), 3 and 4 ended in legalisation | all four met every check, memory 130.36 / 140.27 / 132.75 / 140.49 MHz |
| second run of seed 1 | same clocks as seed 1, missed | same clocks as seed 1, met |
| bitstream | identical pair, of a seed that missed | identical pair, 2,273,107 bytes, `d224a68b...8027` |
| `full_ring`, board cells | stopped at 210 ms (76 us/s) | passed, 1,547.8 ms in 9,372 s (165 us/s) |
| `full_ring`, silicon cells | passed | passed, pause at 21, resume at 24, missed 3 |
| line coverage | 96.3 % | 96.4 % |
| netlist smoke test | passed, 53 min | passed, 38 min |

The seed figures, the bitstream digest and the placement are the same as
those of `make seeds` at 63d3a2c (`runs/pnr-10.md`), so the synthesis and
nextpnr run give the same result from the same sources. The placement of the
committed seed is in `runs/release-1.0-placement-1.png`.

`full_ring` on the board cells ran on two threads beside the six sequence
cases, coverage and the netlist build. It averaged 130 us of simulated time a
second while the place-and-route runs were going and 175 us a second after
them, and it was the last step to end. The release record does not run the
planted faults of the models or the out-of-context runs, as it says.

## Release 2.0

| Launch | Commit | Start (UTC) | Result |
|---|---|---|---|
| 1 | edade3c | 2026-12-24 03:07 | passed, 4 h 10 min; record in `runs/release-2.0.md` |

The launch ran from a clean clone of edade3c with `build` a link to an empty
folder, the release named by the changelog's heading `2.0 (not yet
released)`. The test command took 13 min 45 s beside a synthesis and the
check self-tests of another worktree, and the four place-and-route runs and
the second run of seed 1 took 33 to 39 min beside the full-length cases,
coverage and the netlist smoke test. The routed figures of every seed equal
those of run I at 9ddb4d7 (`runs/pnr-12.md`), whose sources, synthesis
command and floorplan are those of edade3c. `full_ring` on the board cells set the
length of the run at 3 h 44 min.

![Placement of seed 1 of the release run of 2.0, which met every check](release-2.0-placement-1.png)

## Release 2.1

| Launch | Commit | Start (UTC) | Result |
|---|---|---|---|
| 1 | b1bd5ba | 2026-12-24 17:25 | failed: seed 5 missed the memory clock (121.05 MHz); `full_ring` on the board cells stopped by hand |
| 2 | 9ef8afe | 2026-12-24 23:26 | stopped by hand: seeds 1, 2 and 3 and the second run of seed 1 stalled in strict legalisation |
| 3 | 2b98cfd | 2026-12-25 00:22 | stopped by hand: seeds 2 and 3 of its netlist, routed outside the launch, missed pixel 0 and the memory clock |
| 4 | 43e75c9 | 2026-12-25 01:35 | failed: seeds 1 and 6 missed the memory clock and seeds 3 and 8 met it below the floor; stopped by hand at 03:09 |

### Launch 1

`make release` from a clean clone of b1bd5ba with an empty build folder.
Figures from the logs in its `build/release/` and `build/full/results/`;
`tools/release_record.py` was not run on them, because the launch did not
finish.

| Step | Result |
|---|---|
| test command | passed, 946 s |
| `VERSION` | 0x00020102 at `SEARCH_RELEASE` 2 |
| ring protocol models | passed, 218 s |
| four-state run | passed, 248 s |
| eight seeds | seven met every check with 0.63 to 1.07 ns of memory slack; seed 5 missed at 121.05 MHz (-0.26 ns); 2,585 s (`runs/memory-paths-2.1.md`) |
| second run of seed 1 | met, 2,494 s |
| bitstream | identical pair from seed 1, 2,273,107 bytes, SHA-256 `55a7e4f9...6ed3`, of a design that is not released |
| line coverage | 96.7 % |
| netlist smoke test | passed, 3,892 s |
| full-length cases | `full_static`, `full_vertical`, `full_pan`, `full_cut`, `full_edges`, `full_source`, `full_r2_diagonal`, `full_r2_edges` and `silicon_full_ring` passed; bus 73.81 to 74.08 % mean in the sequence cases, 70.60 % lowest window; `silicon_full_ring` paused at count 21, resumed at 25 with 4 missed; `full_ring` on the board cells was stopped by hand at 1,420 ms of 1,873 ms simulated after 17,170 s, with no check failed up to then |

The fixes of seed 5's paths are in 03676f5, and the routings after it are in
`runs/memory-paths-2.1.md`. The full-length cases ran beside two further
eight-seed routings, so their wall times (2,940 to 4,936 s, 6,269 s for
`silicon_full_ring`) are those of a loaded machine.

### Launch 2

`make release` from a clean clone of 9ef8afe with an empty build folder. The
test command passed in 880 s, and `VERSION`, the ring protocol models (210 s)
and the four-state run (239 s) passed. The long steps started at 23:45 UTC.
Seeds 1, 2 and 3 and the second run of seed 1 entered the static placer's
strict legalisation of 55,861 cells at 23:52 to 23:53 and were still in it at
00:14, while seeds 4 to 8 had left it and were routing. The whole launch was
stopped by hand at 00:15, with no step finished after the four-state run.

The commit had added a floorplan region of 11 x 11 tiles at the middle of the
die for the two flip-flops of the memory domain's reset synchronizer. Seeds
1, 2 and 3 of the same synthesized netlist, placed with the floorplan without
that region, left strict legalisation within five minutes. The region was
removed, and the reset synchronizer is placed freely as before
(`runs/memory-paths-2.1.md`).

### Launch 3

`make release` from a clean clone of 2b98cfd, whose RTL is that of 9ef8afe
and whose floorplan no longer holds the memory domain's reset synchronizer.
The test command passed, and the long steps started at 00:42 UTC. Seeds 1,
2 and 3 of the same netlist, routed by nextpnr alone beside the launch, had
placed with the same HPWL after legalisation as the launch's seeds, and seed
2 missed pixel 0 by 0.98 ns and seed 3 the memory clock by 0.10 ns
(`runs/memory-paths-2.1.md`). The launch was stopped by hand at 01:11 except
for seeds 4 to 8, which went on and each met every check (seed 7 after
3,471 s). The full-length cases, coverage and the netlist smoke test were
stopped with it, unfinished.

### Launch 4

`make release` from a clean clone of 43e75c9. The test command passed in
902 s, and `VERSION`, the ring protocol models and the four-state run
passed (227 s the longest). The long steps started at 01:54 UTC. Seeds 2, 4
and 5 met every check; seeds 1 and 6 missed the memory clock (117.94 and
123.06 MHz), seeds 3 and 8 met it by 0.32 and 0.40 ns, below the floor, and
seed 7 was still routing at 03:09 (`runs/memory-paths-2.1.md`, sixth
routing). The second run of seed 1 failed as seed 1 did. With the seeds
failed the launch could not pass, so it was stopped by hand at 03:09, when
`full_ring` on the board cells had simulated 410 ms of 1,873 ms in 3,827 s
and the sequence cases, coverage and the netlist smoke test, at the lower
priority, had not finished.

