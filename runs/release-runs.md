# Release runs

Each launch of `make release` from a clean clone with an empty build folder.
The record of the launch that completed is `runs/release-1.0.md`, written by
`tools/release_record.py`.

| Launch | Commit | Start (UTC) | Result |
|---|---|---|---|
| 1 | 90248a6 | 2026-12-23 08:15 | failed in the test command after 414 s, so no long step ran |
| 2 | 5bd5c14 | 2026-12-23 08:36 | see `runs/release-1.0.md` |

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
