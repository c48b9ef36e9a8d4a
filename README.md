# PAFF lookahead analyzer prototype

Pre-silicon prototype of the PAFF lookahead analyzer of an H.264 broadcast
encoder: three channel lanes behind three 1080i ports, an SDR SDRAM picture
ring and a USB FIFO host link, on one LFE5U-85F-7 in the CABGA554 package. The
lanes are written in ASIC style, with every memory, clock gate, divider,
synchronizer, PLL and I/O register behind a library cell that has a silicon and
a board variant (`rtl/cells/silicon`, `rtl/cells/board`, picked by
`rtl/silicon.f` or `rtl/board.f`).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | formats, filter and search arithmetic, record, SDRAM map, ring protocol, resets, host link, trace, unit chapters, sizes and margins |
| `doc/interface.rst` | top-level ports, registers, what the host sees, concurrent requests |
| `doc/pinplan.rst` | pin and bank plan, clock and reset plan (generated with `constraints/paff.lpf` by `tools/pinplan.py`) |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/bringup.rst` | building and loading the bitstream, the register sequence that starts capture and what the host sees, how each clock, the PLL, the SDRAM and the link are seen to be up |
| `doc/board.rst` | board requirements: bank supplies and I/O standards, reference clock, board reset, video receivers, the SDRAM and bridge figures of the I/O budgets, each assumed or routed |
| `doc/signoff.rst` | sign-off table, each figure with its run and commit |
| `doc/silicon.rst` | silicon hand-off of the lanes: sources, library cell contracts, clock, gating and divided-clock constraints, crossings with their bounds, reset plan, IR-drop shares |
| `CHANGELOG.md` | releases |
| `tests/tb/README.rst` | the top-level testbench, its models and cases |
| `runs/` | records of the runs that decided something |

## Build and test

The test command is

    make test

which `.ci/run` calls after installing what it needs. It checks the documents
parse, runs the self-tests of the project's own checks on bad inputs, lints
both cell variants (Verilator, Icarus, slang), runs the cell, clock/reset and
port testbenches (Icarus) and the lane, search, host and memory unit
testbenches, builds and tests the bit-exact model, generates the short test
sequences, runs the top-level testbench against the model on the board cells
and one case on the silicon cells, runs the host program's unit tests and its acceptance tests against the
simulated device (`make host-test`), compares the lane block's default range
with the top level's, runs the four-state check, synthesizes the
whole design (yosys `synth_ecp5 -nowidelut`) with its crossing, clock plan
and reset tree checks, packs it for the device, checks the pin plan and plants the fault
table's faults.

Other targets, outside CI:

| Target | What it runs |
|---|---|
| `make model` | both Murphi models of the ring protocol (installs `rumur` if missing) |
| `make pnr SEED=n` | full-size place and route of one seed, with the timing, routed crossing and routed I/O checks |
| `make seeds` | the committed seed (`SEED`, 1) and three others side by side (seeds 1 to 8 with `SEEDS8=1`), each under a limit of `PNR_LIMIT` minutes of nextpnr (90); passes when the committed seed and one other meet every check (every seed with `ALL_SEEDS_MUST_MEET=1`), the memory clock by at least 0.5 ns, and names the stage, time and last progress line of a seed that did not finish |
| `make ooc UNIT=name` | out-of-context timing of one unit (`SEED=n` for another seed) |
| `make growth` | the growth check of the search units and matchers from an R1 and an R2 build (`tools/growth.py`, `runs/growth.md`) |
| `make full` | the full-length runs at 1920 x 1080 (hours, see `runs/full-length.md`) |
| `make coverage` | line coverage of `rtl/` by the top-level testbench |
| `make netlist-smoke` | the smoke case on the synthesized netlist |
| `make bitstream` | packs the committed seed's routed configuration (`build/pnr/seed1/paff_top.config`, left by `make pnr` or `make seeds`) with `ecppack` into `build/bitstream/paff_top.bit` and prints its size and SHA-256 |
| `make release` | every release step from a clean checkout with an empty build folder, for the release that `RELEASE` or the changelog's newest heading names: the test command, then the build's search range and `VERSION`, the models and the four-state run, then seeds 1 to 8 (each must meet every check, 150 min of nextpnr a seed), a second run of the committed seed, the full-length runs, coverage and the netlist smoke test side by side, and the bitstream; `tools/release_record.py` then writes `runs/release-<name>.md` and `runs/release-<name>/` and fills the figures of `CHANGELOG.md`. It stops before any step when that record is already committed. The run of 2.0 took 4 h 10 min, of which `full_ring` on the board cells 3 h 44 min, and that of 1.0 2 h 54 min |

`build/` holds every product and is never committed.

## Status

### Release 2.1, in progress

Main holds the design of 2.1: release 2.0 with the memory clock fixes, video
capture at either `PCLK` edge, the lane block's R2 defaults with `VERSION`
2.1, the bridge input delay as a cell parameter and the bus counter, and
beside it the host program with its tests, the testbench's serve mode, the
near-critical path listing with the memory clock floor and the two full-size
R2 cases, and the mends of four faults at the pins (source loss events, read
and write turns of the bridge, the capture slot at a pixel reset, `OE#` in a
fifo reset), the lane's stall flag at a record close, the SDRAM controller
held next to its pins, the core reset on a global clock network and the FIFO
fetch flag registered. The 2.1 netlist was routed on eight seeds seventeen
times, each routing but the last followed by a fix of what it showed
(`runs/memory-paths-2.1.md`). The seventeenth routing is that of main's RTL
and floorplan (2a4275a, whose RTL differs from that of e9ba8e5 in a comment
only and synthesizes to the same netlist byte for byte; neither RTL nor
floorplan has changed since): seeds 1 to 8 each meet every clock, hold, the
routed crossings and the I/O budgets, with 0.69 to 1.45 ns of memory slack. No
ECO was made: every change was laid out by a new place and route of the whole
device, so the tree holds no ECO scripts or patches.
Four launches of the release run failed or were stopped
(`runs/release-runs.md`), so 2.1 has no release record yet, and the routed
figures of the Release 2.0 section below are still 2.0's.

| Item | State |
|---|---|
| Memory clock on eight seeds | met on main: with main's RTL and floorplan (2a4275a), seeds 1 to 8 each meet every clock, hold, the routed crossings and the I/O budgets with 0.69 to 1.45 ns of memory slack, in 2,481 to 2,909 s of nextpnr a seed side by side (`runs/memory-paths-2.1.md`, seventeenth routing). The least slack, 0.69 ns on seed 4, is the fetch flag of port 2's capture FIFO inside its port's region. The routings after the pin mends, each followed by a fix of what it showed: e7855d8 7 of 8 (seed 2 on the controller's input valid flag, the controller placed below its pins), 9738559 6 of 8 (the write pop across the die), the same netlist with the controller held next to its pins 5 met, 2 below the floor on the memory reset synchronizer's net and 1 stopped, ad9c55f 7 of 8 (the arbiter queue's load enable, its entries drawn to the pins), 6bb0f7d with the input register held 7 of 8 (the queue's counts drawn to the pins, 0.45 ns), 74e42af 7 of 8 (router1 stopped converging on seed 8, on the core reset's net; the write data into the held controller at 0.57 ns), a9f6f00 7 of 8 (a capture FIFO's fetch decision in its port's region, 0.38 ns), e9ba8e5 7 of 8 (seed 6 in strict legalisation, with result-mover flip-flops held in a port region by their name). Out of context the memory subsystem of main reaches 152.63, 176.30, 174.49 and 167.62 MHz on seeds 1 to 4 against its target of 167, so seed 1 misses the target by 0.56 ns on the arbiter's ring pick (known issue 18); at a9f6f00 it reached 171.70 to 186.53 MHz (`runs/memory-paths-2.1.md`, fifteenth and seventeenth routings) |
| Faults at the pins | mended in the RTL of f8833a2 and e7855d8 and laid out by a new place and route (ninth routing, no ECO), and again with the changes below (seventeenth routing): source loss events come from the ports alone, so idle clocks at power-up, a hunting port and a stopped clock raise none and a clock that runs again raises one; the capture writers abort on a flush by the pixel reset through a synchronizer of their own (three more crossing bits, 1,539, routed within 3.37 ns of 8.0 on seed 1); a read turn cut short for waiting bytes is followed by a write turn of up to 16 bytes; `OE#` is not decided low before the first fifo cycle after a reset. Each has a top-level case (`source_loss_clock_stop`, `link_read_turns`, `reset_pixel_slot`, `reset_fifo_strobes`) that failed on the RTL of 6bc0edd with a message naming the rule and passes on main. On the mended design at 823ab63 the netlist smoke test passed (6 records a channel), line coverage was 96.7 % (4,194 of 4,339 lines) and the eight full-length sequence cases passed at 19.5 to 19.6 pictures per second with 73.81 to 74.08 % of the memory cycles moving data, and `full_ring` on the silicon cells with the pause at count 21, the resume at 25 and 4 missed (`runs/pin-faults.md`). On the netlist of main (e9ba8e5's, synthesized at 397adad) the netlist smoke test passed again, 6 records a channel, in 3,223 s. The coverage run of 1518a9e failed: `ring_reclaim_reads` and `ring_full_resume` were stopped at the 900 s case limit under load, passed alone in 479 and 486 s, and with their data the 53 cases cover 96.7 % of the lines (4,239 of 4,382, `runs/coverage.md`) |
| Lane stall flag | `LANE_STATUS` bit 2 and the trace vector's result stall bit are set while the lane's record close is held on the result buffer as well as while a region write is held (d52e320), so the flag shows the stall at every picture size and not only with a full-size record. The top-level case `lane_status_stall` holds `TXE#` at 256 x 64 until the lane stops with `RECORD_COUNT` at 7; it failed on a60328a with `LANE_STATUS bit 2 clear while the lane is stalled on the result buffer: read 0x3` at each of four reads and passes on main (`runs/lane-status.md`) |
| Documents against the device | the interface document and the specification state `PORT_STATUS` while a clock is stopped, the 512-byte stream buffer ahead of the link with its effect on event order, event wait, `RESULT_CONTROL` bit 1 and the lane stall, trace arming once the mover has read the last sample, `OE#` within a read turn and after a fifo reset, the `BUS_WINDOW` field, the lane cycle floor at every supported size and the break after more than two line periods without `HSYNC` |
| Host program | `host/paff-host` (`doc/host.rst`): probe, regs, capture, trace and compare over the libftdi1 bridge or the simulated device, which is the top-level testbench in its serve mode (`tests/tb/README.rst`). Time-outs in fifo cycles counted by the transport; action writes not resent. `make host-test` runs 21 acceptance tests written from the documents against the simulated device, in the test command, and `make host-test-long` shows four plants caught (`tests/host/README.rst`). The device transport was run only without a bridge |
| Register map | one source in `host/paff_host/registers.py`, checked against the interface document's tables by `tools/register_map.py` in the test command, seen to fail on a moved address |
| Full-size R2 cases | `full_r2_diagonal` and `full_r2_edges` in `make full` passed on the R2 build at c6f4d95 (`runs/full-length-r2.md`) and again in launch 1 of the 2.1 release run at b1bd5ba, with every other full-length case but `full_ring` on the board cells, which was stopped (`runs/release-runs.md`) |
| Video capture at either edge | every used video pin in an input DDR cell (`cell_io_in_ddr`, `IDDRX1F` on the board), `PORT_FORMAT` bit 31 `EDGE` taken at a field-1 start picks the sample. The timed bench `port_edge_tb` runs both receivers on both settings and catches two plants; top-level cases `edge_switch` and `edge_sequence`. Routed: on every seed that met its clocks in the routings of the 2.1 netlist, both receivers have 2.56 ns of setup and hold margin and the hand-off 5.86 ns (`tools/io_budget.py`, `doc/board.rst`) |
| Lane block defaults and `VERSION` | `paff_lane` and its range units default to R2, `paff_host` takes `VERSION` from `paff_top` only, which reads 0x00020102 (0x00020101 on an R1 build); `make lane-range` in the test command compares the lane block's defaults with the top level's and fails on a planted mismatch |
| Bridge input delay | a parameter of `cell_io_in` and `cell_io_bidir` in both variants, the delayed cells removed. The synthesized R2 netlist has the same cells and connections as 2.0's but maps to 24 fewer LUT4 and 3 fewer CCU2C, because the flow's mapping moves with net names alone (`runs/bridge-delay-parameter.md`) |
| Bus counter | `BUS_DATA_CYCLES` counts both words of a cycle in which a read and a write word meet, and every word with DQM low. `bus_counters` compares it exactly with the pins (122,889 words) and fails on a planted word (`runs/bus-counter.md`). The full-length sequence cases of launch 1 read 73.81 to 74.08 % of the memory cycles moving data, against 73.54 to 73.82 % in the release run of 2.0 |
| Growth of the matchers | within the tenth on the 2.1 netlist (03676f5): search units -0.2 to +0.4 %, both matchers 0.0 % (`runs/growth.md`) |
| Test command | `.ci/run` passed from a clean clone of 1518a9e with an empty HOME and a bare PATH in 21 min 41 s, beside the coverage run and four out-of-context runs (66 of 66 top-level cases, memory unit tests 55 of 55 with the new fetch flag plant, check self-tests 147 of 147 with the reset tree's global buffer plant, host acceptance tests 21 of 21, four-state run with both plants caught); the commits after it change the README and run records only. A run of e9ba8e5, whose RTL differs only in a comment, passed in 29 min 4 s beside a synthesis and eight place-and-route seeds |
| Release run of 2.1 | not met: launch 1 (b1bd5ba) failed on seed 5, launch 2 (9ef8afe) stalled in legalisation, launch 3 (2b98cfd) and launch 4 (43e75c9) were stopped on failed seeds (`runs/release-runs.md`) |

### Release 2.0

Release 2.0 is commit edade3c. `make release` passed from a clean checkout
of it with an empty build folder on 2026-12-24, every step, in 4 h 10 min
(`runs/release-2.0.md`, written by `tools/release_record.py`). Its default
build is R2: both matchers of every lane search +/-12 frame rows and +/-6
field rows per reference field, selected by the one top-level parameter
`SEARCH_RELEASE` (2). `make RANGE=R1 ...` builds the first release's range
into `build/r1`. `VERSION` reads 0x00020002, and 0x00020001 on an R1 build.
The pins, I/O standards, banks and clocks are those of 1.0 (`constraints/paff.lpf`
has no change against 0835771). The commits after edade3c name the worst
word in the routed crossing check, add the logic depth count
(`tools/logic_depth.py`), make the model search the R2 ranges unless told
otherwise, and bring the documents and records to 2.0. They change no RTL,
constraint or flow setting. The figures below are from the release run unless
a row names another commit and record.

| Requirement | State |
|---|---|
| Specification, interface document, review table | R2 rate derivation, vector distance and cost widths of both builds, window reach (32 rows in R1, 40 in R2) in the specification; the registers and range of each build in the interface document; review rows 1 to 28 with their covering tests, 26 to 28 for the R2 findings |
| Hand-off documents | sign-off of 2.0 from the release run (`doc/signoff.rst`); bring-up with `VERSION` and the readings that tell an R1 build from an R2 one (`doc/bringup.rst`); board requirements with every interface budget (`doc/board.rst`); silicon hand-off with the range parameters of the lane block and the crossings of the routed R2 design (`doc/silicon.rst`); no board was used |
| Unit tests | search unit at the distance and cost extremes in both builds (distance 32, cost 8,160 in R1; 40, 10,200 in R2), with two plants it catches; lane and search unit tests on R2 and on R1; 32 model tests; every unit testbench passes on both cell variants in the release run's test command |
| Top-level testbench against the model at R2 | 57 of 57 in the release run (every case of 1.0, resets, source pulled, trace and ring cases, 8 R2-only cases, the silicon smoke case, 10 self-tests); each R2-only case asserts that the model's R1 and R2 records differ and failed once on an R1 build (`runs/r2-only-on-r1.md`) |
| R1 kept building | in the release run's test command: lane unit test at R1, `generated_vertical_256x64` passing on an R1 top-level build and `generated_r2_fields_256x64` failing there against the model at R2 (`make tb-r1`) |
| Full-length runs at 1920 x 1080 (`make full`) | all eight pass on R2 in the release run: the six sequence cases (`full_source` among them) at 19.5 to 19.6 pictures per second a lane under full capture, as derived from the search limit (2,548,087 lane cycles and up), with 73.54 to 73.82 % of the memory cycles moving data and 70.35 % in the lowest steady window (needed 56.8 %); `full_ring` on the board and the silicon cells with the pause at count 21, the resume at 25 and 4 missed, as derived. `full_ring` on the board cells took 13,417 s on two threads |
| Out of context | search unit 109.79 to 117.98 MHz and lane (with its clock gates) 79.33 to 83.19 MHz on seeds 1 to 4 against 67 (`runs/ooc-search.md`); memory 170.24 to 181.23 MHz against 167 at 1b769a1 (`runs/ooc-memory.md`, run 65) |
| Full-size synthesis | 28,752 LUT4, 12,388 CCU2C, 56,150 FF, 149 EBR, 36 multipliers, 145 I/O; crossing (1,533 bits, none outside a cell), clock plan (7 clocks) and reset tree (12,685 flops, 11 kept synchronizers) checks pass |
| Full-size place and route, every clock | all four seeds of `make seeds` met every check without `--timing-allow-fail`, no hold violation, routed crossings (worst margin 2.02 to 2.85 ns) and I/O budgets passing: memory 145.92 / 149.72 / 140.41 / 127.39 MHz (125), core 72.76 / 77.01 / 69.38 / 73.69 (50), pixel 93.98 to 116.17 (74.25), fifo 91.27 to 95.90 (60), 34 to 39 min of nextpnr a seed side by side. A second run of seed 1 gave the same figures. The figures equal those of run I at 9ddb4d7, whose sources, synthesis command and floorplan are those of edade3c (`runs/pnr-12.md`); the committed seed's picture is `runs/release-2.0-placement-1.png` |
| External interface budgets | within their budgets on every seed, every assumed figure marked in `doc/board.rst`: SDRAM 1.90 ns setup and 2.60 ns hold margin; bridge outputs 4.21 to 4.66 ns against 6.0; bridge inputs through 127 delay taps with 4.71 ns of setup and 0.24 ns of hold margin; video ports 2.56 ns of setup and hold for a receiver that launches on the falling edge; the oscillator's 50 ppm and 0.2 ns of jitter inside the smallest SDRAM margin (known issue 7). The bridge input cells pass `bridge_inputs_tb` |
| Growth of the matchers | within the tenth: each lane's search unit -0.1 to +0.1 % in LUT4 (a CCU2C as two) and in placed TRELLIS_COMB, 20 EBRs in both, both matchers 0.0 %, the R2 side from the release run's netlist and routed seed 1 and the R1 side from `make RANGE=R1 synth` of edade3c placed on seed 1 (`runs/growth.md`, `tools/growth.py`) |
| Arbiter logic depth | the ring pick is five LUT4 levels into `winner_ring` and `winner_ring_hot` in R2 and four in R1, the deepest arbiter registers six, on the netlist of edade3c (`runs/logic-depth.md`, known issue 18) |
| Line coverage | 96.4 % of the lines of `rtl/` (4,049 of 4,202) against 90 % |
| Four-state run, netlist smoke test, planted faults | the four-state run passes on both cell variants with both plants caught; the netlist smoke test passed on the synthesized netlist (`generated_static_256x64`, 6 records a channel, 43 min with the netlist's build); the fault table's three live faults caught |
| Ring protocol models | four clean runs in the release run (3 min 25 s); the ten planted faults caught on a clean clone of edade3c, outside the release run (`runs/model.md`) |
| Bitstream | 2,273,107 bytes from seed 1, SHA-256 `79c748ee...7309`; a second place and route of seed 1 gave an identical bitstream |
| Test command | passed in the release run in 825 s, beside a synthesis and the check self-tests of another worktree; `.ci/run` passed from clean clones with an empty HOME and a bare PATH: 11a2949 in 11 min 53 s beside the last full-length case, and ea2ec68 in 9 min 43 s on an otherwise idle machine (57 of 57 top-level cases, 102 check self-tests) |

### Release 1.0

Release 1.0 is commit 0835771. `make release` passed from a clean checkout
of it with an empty build folder on 2026-12-23, every step, in 2 h 54 min
(`runs/release-1.0.md`, written by `tools/release_record.py`; launch 3 in
`runs/release-runs.md`). Its design is that of 63d3a2c, which the commits up
to 0835771 left unchanged. The commits after 0835771 add the reset tree check
to the synthesis step and an apt fallback to `.ci/run`, and change no RTL,
constraint or flow setting. The figures below are from the release run unless
a row names another commit and record.

| Requirement | State |
|---|---|
| Specification, interface document, review table | written (`doc/`), review rows 1 to 25 with their covering tests |
| Hand-off documents | bring-up, board assumptions, sign-off table and silicon hand-off of the lanes (`doc/bringup.rst`, `doc/board.rst`, `doc/signoff.rst`, `doc/silicon.rst`); no board was used |
| Bit-exact model, unit tests, sequence generator | done, 31 model tests, 14 generator tests and 11 tool tests pass |
| Ring protocol model-checked (`make model`) | four clean runs in the release run (2 min 48 s), all ten planted faults caught at 17161f5, with the models of the release (`runs/model.md`); the arbiter changes since keep its ports' behaviour in every cycle, so the models were not changed |
| Lanes, memory subsystem, host link, top level | written at full width with R1 ranges (R2 from 417dd63), both cell variants lint clean |
| Clock gates and divided clock in the lanes | matchers, intra estimator and filter behind `cell_clock_gate`, cost unit on the core clock divided by 4 (`cell_clock_divider`); the synthesized netlist holds exactly the 7 clocks of the clock plan (`tools/clock_plan.py`, in CI) |
| Unit testbenches against the model | lane (board and silicon records identical), search, host, memory (39 cases and planted faults), cells, port, clock/reset pass on both cell variants in the release run's test command |
| Top-level testbench against the model | 48 of 48 in the release run: 37 design cases on three drifting ports (resets of every domain in mid-traffic with an access at the end of each, `reset_board_long` with the pin held 2.5 times tRAS max, trace, ring cases from the models), one case on the silicon cells, 10 self-tests |
| Board reset of any length | the memory reset is entered only after the SDRAM controller has drained, at most 0.31 us after the pin falls (reset section of the specification); `reset_board_long` failed on the former controller and passes |
| Full-length runs at 1920 x 1080 (`make full`) | all eight pass in the release run: the six sequence cases at 27.4 to 28.3 pictures per second a lane under full capture, bus 89.45 % mean and 86.24 % lowest steady window against 56.8 % needed (62.42 % lowest in `full_source`), and `full_ring` on the board and silicon cells (pause at count 21, resume at 24, missed 3, bus 82.87 % mean, 75.87 % lowest) |
| Planted faults | 3 live faults, each caught; 3 more shown equivalent and listed (`tests/faults/table.tsv`) |
| Line coverage of the top-level testbench | 96.4 % of the lines of `rtl/` (4,041 of 4,194) against 90 % |
| Four-state Icarus run after reset | passes on both cell variants with its two plants caught |
| Netlist smoke test | `generated_static_256x64` passes on the synthesized netlist, 6 records a channel |
| Every clock crossing through a library cell | 1,533 crossing bits of the synthesized design, none outside, in CI; routed check passes on all four seeds, 116 words, worst margin 3.99 ns on the committed seed |
| Reset tree | from the commit after 0835771 the synthesis step checks it (`tools/reset_tree.py`): 12,685 flops with an asynchronous reset, at most one LUT in front of each, 11 kept synchronizers |
| External interface budgets | every SDRAM and bridge pin registered in its I/O cell and the budgets met with the assumed figures on all four seeds (`tools/io_budget.py`) |
| Out-of-context timing | memory 175.35 / 181.23 / 180.15 / 170.24 MHz on seeds 1 to 4 against 167 at 1b769a1 (`runs/ooc-memory.md`, run 65); port 134.97 to 137.46 MHz (99) at 5655f92, lane 84.1 (67), search 99.3 (67), host core 114.1 (67) and fifo 116.9 (80) |
| Full-size synthesis and pack | 28,660 LUT4, 56,150 FF, 149 EBR, 36 multipliers, 145 I/O; placed on seed 1, 56,902 LUT positions (68.0 %) and 55,968 FF (66.9 %) of 83,640 |
| Full-size place and route, every clock | all four seeds met every check without `--timing-allow-fail`, no hold violation: memory 130.36 / 140.27 / 132.75 / 140.49 MHz (125), core 75.45 / 62.96 / 77.11 / 74.22 (50), pixel 90.96 to 118.19 (74.25), fifo 86.24 to 99.05 (60), 27 to 33 min of nextpnr a seed side by side |
| Bitstream | 2,273,107 bytes from seed 1, SHA-256 `d224a68b...8027`; a second place and route of seed 1 gave an identical bitstream |
| Test command | passed in the release run in 439 s; `.ci/run` passes with an empty HOME and a bare PATH from clean clones of 1ad5ed5 (6 min 47 s) and 571b09e (8 min 7 s, 48 of 48 top-level cases, 55 of 55 check self-tests) |

## Known issues

1. **The memory clock's margin rests on placement.** The memory domain
   spans the die from the video ports at the left edge to the SDRAM pins at
   the right, with the arbiter between them, and every path below the floor
   of 0.5 ns in the first fourteen routings of the 2.1 netlist was logic or
   a reset net with loads on both sides of the die; in the fifteenth it was
   a capture FIFO's fetch decision of six LUTs inside its port's region.
   The floorplan holds the SDRAM controller's registers and its input
   register next to its pins, so the controller is no longer placed below
   them (the cause on seed 2 of e7855d8), leaves free the write word
   register that the I/O cell registers again, and places the memory reset
   synchronizer at the middle of the die; the write pop, the issue logic's
   new-burst flag, the queue's valid flag and a FIFO's fetch flag start
   from registers of their own. In the seventeenth routing, that of main,
   the least slack is 0.69 ns on seed 4 (the fetch flag of a capture FIFO:
   a carry chain and four LUTs inside port 2's region), and the
   controller's read-last flag into a lane's read-data FIFO across the die
   has 0.93 to 1.45 ns where it is the worst path. A change of the netlist
   or the floorplan places every seed anew, so a later change may show
   another such path below the floor. The floorplan finds the controller's
   registers by their source lines and fails when the netlist was not
   synthesized from the RTL it reads.
2. **Router2 does not converge** on this design. On the three-chain column
   cell it came within 1,111 overused wires and then diverged
   (`runs/column-cell.md`), so every run uses router1.
3. **The netlist smoke test runs one case and only outside CI.** It took
   43 minutes in the release run of 2.0 and 38 minutes in that of 1.0, most
   of it the Verilator build of the netlist.
4. **Row 555 of a 1080-line picture is reached by the model's search, not
   by a winning vector.** `full_r2_diagonal` and `full_r2_edges` move by 24
   lines a picture at 1920 x 1080 and passed on the R2 device build at
   c6f4d95 (`runs/full-length-r2.md`). Six band-0 winners of `full_r2_edges`
   read row -12, but the last four rows of the decimated picture repeat each
   field's last row, so a band-33 candidate beyond them costs what a nearer
   one costs and no winner reads below row 553. The case therefore checks
   row 555 on the model's search with the predictors moved to the extreme
   offsets. The lowest lane count seen, 2,548,087, equals the floor that
   `full_sequence` now asserts, and the six older sequence cases and
   `full_ring` were not run again with that check. In R2 the lanes wait on
   their search, so the bus figure of the full-length runs (73.5 to 73.8 %)
   is the load on the bus and not the controller's efficiency. `full_ring`
   fills the ring of lane 0 with the lane disabled, so the fill time of
   about 2 s at the lane's own rate is derived and not run. The Verilator
   builds pass the bridge inputs' input delay through (known issue 23).
5. **The host link writes one byte every second FIFO clock** (30 MB/s). A
   record takes 0.55 ms and a trace dump 1.84 ms on the link, so a register
   answer can wait that long behind them.
6. **The fairness of the lane and debug bursts is not model-checked.** The
   pipeline model follows the arbiter RTL, but the choice at S is left free
   where the other channels and requesters would decide it (ring section of
   the specification).
7. **The external interface budgets rest on assumed figures.** nextpnr
   gives the global clock network a fixed delay and no skew, so the clock
   skew at the I/O registers, the register-to-pad delays, the input
   register's setup and hold (0.5 and 3.0 ns), the delay tap (20 to 30 ps),
   the receivers' and the bridge's output timing and the oscillator's
   tolerance (50 ppm) and jitter are assumed figures, each marked in
   `doc/board.rst`. On them the bridge inputs keep 0.24 ns of hold margin
   through 127 delay taps, the largest setting, so that margin must be
   confirmed against the device datasheet before the link is relied on. The
   video ports keep 2.56 ns of setup and hold for a receiver at either
   `PCLK` edge with the matching `EDGE` setting, on assumed figures, and the
   falling-to-rising hand-off inside the input DDR cell is covered only by
   the cell's least pulse width, because the timing database has no arc for
   it (`runs/edge-capture.md`). The routed figures with the DDR cells are
   those of the routings of the 2.1 netlist (`runs/memory-paths-2.1.md`),
   not of a release run. The repository gives no pull mode or drive
   strength.
8. **The column cell's use of the CCU2C D input as data** was checked only
   in simulation, against the yosys primitive model and the project's own,
   not on a device.
9. **A loss of PLL lock longer than about 96 us** leaves an SDRAM bank open
   past tRAS max, because it stops the memory clock, so the controller can
   neither drain nor precharge until the lock returns (Memory reset entry,
   reset section of the specification). A board reset of any length and a
   memory reset command drain first. The drain under the board pin is
   checked at the pins by `reset_board_long`; the drain of a memory reset
   command is checked only by the controller and memory unit testbenches,
   because `reset_memory` does not check the commands in the drain. On
   silicon the controller's flag for its first initialization and the entry
   register need a power-on reset, because a flop has no configuration
   value there.
10. **An access in the first cycle after a pixel, memory or core reset** is
    made by sending the request right after the reset command's answer,
    because the receiver drops a request that completes while a reset
    command is outstanding. Only the fifo and board resets let a request
    wait in the bridge and reach the port at the end of the reset.
11. **The pause event after a core reset** is suppressed until the first ring
    report with a nonzero free or committed count, which relies on the ring
    never reporting both as zero while it holds pictures.
12. **Trace fields that the testbench cannot predict** (reader, filter,
    matcher and cost unit states, data valids, result stall, decision and
    field costs) are not checked, and an arming and a trigger or stop in the
    same cycle cannot be timed from the pins (`tests/tb/README.rst`).
13. **Lane 2 waits on the bus more than lanes 0 and 1.** This was not
    traced. The counter's shortfall against the pins is fixed
    (`runs/bus-counter.md`), and the full-length sequence cases of launch 1
    of the 2.1 release run (b1bd5ba) read 73.81 to 74.08 %, 0.26 points
    above the release run of 2.0 in the cases that both ran alike.
14. **The test command's time depends on the machine's load.** It took
    825 s in the release run of 2.0, beside a synthesis and the check
    self-tests of another worktree, and 439 s in that of 1.0 on an otherwise
    idle machine. `.ci/run` from a clean clone took 11 min 53 s at 11a2949
    beside the last full-length case of the release run, and 1,163 s at
    63d3a2c beside four place-and-route seeds and a release run's
    simulations. The full-size synthesis and the Verilator builds are its
    longest parts, and since the host program's acceptance tests joined it
    their ring-full pause case (196 to 511 s, with the load). `.ci/run` took
    26 min 17 s at 63d97ee beside other simulations, and 20 min 58 s at
    22051fe beside eight place-and-route seeds and a full-length case. At
    a1121df, run at a lower priority than nine place-and-route seeds and four
    out-of-context runs, it failed: the host acceptance test of the ring
    pause was killed at its limit of 900 s of wall time while still
    simulating, which it had passed in 414 s on a lighter load. At e9ba8e5
    it took 29 min 4 s beside a synthesis and eight place-and-route seeds,
    with the ring cases at 560 to 574 s each. The test command therefore
    needs most of the machine's cores to itself.
15. **Only `full_ring` of `make full` runs multithreaded.** The dual-port
    memory models of both cell variants checked a read of the address
    written on the same edge through blocking writes shared by their write
    and read processes, which Verilator ordered freely, so with
    `--threads 4` some runs took a read of the word written one edge earlier
    as a collision (`runs/threaded-testbench.md`). The models keep their
    edge records in nonblocking writes from 1551650, and threaded builds
    give the same packets as one thread. Two threads gave `full_ring` about
    1.4 times the rate of one on the shared machine and four threads no
    more, and the test command already runs its cases side by side, so it
    builds every testbench on one thread. In the release run of 2.0
    `full_ring` on the board cells took 13,417 s on two threads (140 us of
    simulated time a second), the longest step, against 9,372 s in that of
    1.0, whose case simulated 1,547.8 ms.
16. **The strict legaliser's stall is avoided, not removed.** The static
    placer's strict legaliser places one cell at a time, rips up at most one
    cell for it and has no iteration limit for one cell, and an ECP5 tile's
    eight FFs share one clock and one LSR net. It takes single FFs after
    every LUT and FF pair, and by then the pairs of other units held FF bels
    in every tile of a port region, so one port FF could find no tile
    (`runs/pnr-9.md`). On the R2 netlist of fa91c96 it stalled on two or
    three of four seeds in each of four runs (`runs/pnr-11.md`). From run H
    the floorplan places the 1,293 port FFs that the packer leaves without a
    LUT partner before the placer, and all four seeds of `make seeds` and
    seeds 5 to 8 legalised and met every check (`runs/pnr-12.md`). The 461 paired FFs of
    the port regions are still legalised by the placer, so a stall on one of
    them is not ruled out, and eight seeds are a modest sample. The floorplan
    checks each region's control sets against its tiles and every name
    pattern before placement, and `flow/pnr.sh` ends a stalled seed at its
    time limit with its stage, time and last log line. The release run of
    2.0 routed the netlist of run I again, and all four seeds legalised.
   On the 2.1 netlist of 16d1a2e, which added seven kept flip-flops to each
   output register stage of the asynchronous FIFOs, four of eight seeds
   stalled again for an hour (`runs/memory-paths-2.1.md`, fourth routing);
   the change was reverted. A floorplan region of 11 x 11 tiles at the
   middle of the die for the two flip-flops of the memory reset
   synchronizer stalled seeds 1, 2 and 3 of 9ef8afe (launch 2 of the
   release), which legalised without it. On the netlist of main
   (6b45286), which adds six kept flip-flops and one kept copy outside any
   region to that of 43e75c9, seed 1 stalled while seeds 2 to 8
   legalised. The six are the ports' memory reset synchronizers, two
   single flip-flops each on a reset of their own; with them held in their
   port regions and placed by the floorplan before the placer (3f5da5a),
   all eight seeds of the same netlist legalised. The cause was not read
   from the stalled process, so this is the likely mechanism, not a shown
   one. With the controller's 572 registers held in their region and the
   memory reset synchronizer bound at the middle of the die (a1121df),
   every seed of the thirteenth and fourteenth routings legalised, one of
   them after about six minutes in the strict legaliser. On the netlist of
   e9ba8e5 seed 6 stayed in it for 40 minutes and was stopped (sixteenth
   routing); the region of ports 0 and 1 then held 403 flip-flops of the
   host link's result mover, which synthesis had named after port 0's lock
   crossing. Since 2a4275a a cell with a port's name whose source lines all
   lie outside the port's sources stays free (475 cells), and every seed of
   the seventeenth routing legalised. Here too the stalled process was not
   read, and a LUT, which carries no source line of the design, is still
   held by its name alone.
17. **Router1 does not finish on every seed.** On seed 4 of 49fa8cc it
    slows from about 1 s to 120 to 360 s per thousand arcs at iteration
    343,000, with about 35,000 arcs left. The ripped-up wires sit at x 40 to
    63, y 56 to 87, where lanes 1 and 2 meet the memory subsystem's
    lane-side logic, and about half of them are southward vertical wires
    (`runs/pnr-9.md`). No floorplan change was made for it, and the time
    limit ends such a seed in routing. It did not recur on the twelve seeds
    of runs H and I (`runs/pnr-12.md`), nor in the release run of 2.0, which
    routed the netlist of run I again, but that does not show that it
    cannot. It recurred on seed 8 of 74e42af (fourteenth routing in
    `runs/memory-paths-2.1.md`), which stayed at about 12,300 arcs for 25
    minutes at 280 to 330 s per thousand iterations. A replay of that seed
    with nextpnr's router debug log, counted by `tools/router_debug.py`,
    showed the core reset's net, 4,534 flop reset inputs on general routing
    from one synchronizer, taking 86 % of the arcs routed and 99 % of the
    nodes searched after the slowdown, its loads where the lanes meet the
    memory subsystem. Since bf6a2bb the core reset is carried by a global
    clock network (known issue 29), and no router1 run slowed down in the
    sixteenth and seventeenth routings (15 seeds). The nets behind the
    slowdown on seed 4 of 49fa8cc were not traced, so it is not known that
    the same net caused it, and other nets of over a thousand loads, the
    merged core reset synchronizer of the ports and the host link among
    them, are still on general routing.
18. **The arbiter's ring pick is five LUT levels in the full R2 device.**
    It is written for four and maps to four out of context and in the R1
    build of the same RTL, but in the R2 board design ABC maps the cone for
    area, because the flow gives it no delay target (`runs/ooc-memory.md`,
    runs 60 to 62). `tools/logic_depth.py` counts it on the netlist of
    edade3c (`runs/logic-depth.md`): `winner_capture_write` and
    `release_blocked` are six LUT4 levels, and eight other arbiter registers
    five. `winner_reclaim`, eight LUTs deep before 1.0, is now a gate of two
    registers. Several arbiter registers lost their RTL name in synthesis, so
    the record selects them by their source line, which must follow any
    change of `rtl/mem/paff_arbiter.sv`. The tool is not run by a make
    target. The former forms of the picks are compared with the new ones in
    simulation, not proved equal. Out of context the memory subsystem of
    main (RTL of e9ba8e5) maps the capture pick to six LUTs from
    `ring_pick` to a lane's release crossing, and seed 1 misses the
    out-of-context target of 167 MHz by 0.56 ns (152.63 MHz), while the
    netlist of a9f6f00, before the FIFO's fetch flag, reached 171.70 MHz or
    more on four seeds (`runs/memory-paths-2.1.md`, seventeenth routing).
    The full device met the memory clock with its floor on all eight seeds.
19. **Only the memory subsystem's reset synchronizers are kept from
    merging.** Kept synchronizers in every crossing cell, or in the ports
    and the host link as well, held the static placer in its strict
    legalisation of the full device for 17 to 47 minutes (`runs/ooc-memory.md`,
    run 63 and after), consistent with issue 16, because each adds an LSR
    net. Synthesis therefore merges the synchronizers that are not kept
    wherever they see the same reset. In the netlist of 0835771 the memory
    synchronizers of the three ports are merged into the arbiter's kept one
    (478 flops directly, 210 through a LUT), their core synchronizers and
    those of the host link into the memory subsystem's core-side one (1,269
    and 531, of which 711 in the host link), and the search reset
    synchronizers of the three lanes into one that drives 831 flops in all
    three lanes (283, 274 and 274). These nets span the die, as the
    reset distribution section of the specification allows for synchronizers
    that are not kept, and the routed design meets every clock with them. The fifo and pixel resets
    still pass through a LUT of the crossing cells inside the host link and
    each port. The synthesis step checks the reset tree
    of the netlist (`tools/reset_tree.py`, from the commit after 0835771):
    at most one LUT in front of a reset input, the memory domain
    synchronizer into synchronizers and clock monitors only, and 11 kept
    synchronizers. A registered reset counts as a flop, so the check does not
    tell it from a data register.
20. **The growth check places cells by name.** Yosys names a flattened cell
    after one of its nets, so `tools/growth.py` takes the unit of a cell
    from its `hdlname` where it has one, from the net it drives, or from the
    cells it feeds, which is a rule of its own and not read from the
    netlist's hierarchy. Cells at a unit's boundary that drive a net named
    in the parent are counted in the parent.
21. **Plants of the R2 widths.** The search unit's plant of a 13-bit vector
    cost is caught only on R2, because R1's largest cost (8,160) fits in 13
    bits. The extreme case targets frame blocks, not the field-block
    extremes (distance 24 in R1, 28 in R2).
22. **The full-size R2 cases have not run in a passing release run.** They
    passed at c6f4d95 and in launch 1 of the 2.1 release run at b1bd5ba,
    which failed on a seed, both times on the board cells only, and only
    `full_r2_diagonal` was run on an R1 build, where it failed as it must
    (`runs/full-length-r2.md`). The design changed after b1bd5ba in the FIFO
    resets, the SDRAM controller, the capture FIFO's empty flag and the
    mends of the pin faults, and both cases passed again on it at 823ab63
    outside a release run (`runs/pin-faults.md`).
23. **The input delay is simulated only in the cell testbench.** The board
    cells model the bridge inputs' 127 delay taps at 25 ps a tap in Icarus,
    and `bridge_inputs_tb` checks them against the assumed bridge timing.
    The Verilator builds of the top-level testbench and the netlist
    stand-in pass the pin through without a delay, because the testbench
    drives the bridge pins away from the edges that sample them.
24. **The search unit testbench moves its random content by at most four
    field rows.** Field offsets 5 and 6 of R2 are reached there only by the
    frame-block corner case, and at the top level by the R2-only cases.
25. **The host program's link handling has gaps.** It declares a stalled
    link only after its third time-out, because one silent time-out looks
    like a lost answer, so a stall ends the command after about three times
    `--timeout-cycles`. After a lost answer to a memory or pixel reset
    command the effect is read only from `LINK_STATUS` (no request dropped),
    because no register tells such a reset from none on an idle device, and
    under a doubled settings commit its effect check sees no single step and
    sends the commit a third time. The `fifo_cycle` column of `capture` is
    late by up to 2,000 cycles. `compare` assumes that a case with source
    events played once from picture 0. The device transport was run only
    without a bridge, and it sets libftdi1's read time-out by writing into
    the start of its context structure.
26. **The host tests trace an idle lane.** The acceptance suite's dumps are
    of a lane that analyzes nothing, so only the cycle count changes and the
    testbench predicts only that field. The testbench's own trace check
    models the lane at the model's default range and the reset settings, so
    its verdict on a traced R2-only or re-set picture is not reliable. The
    simulated device cannot cut or abort a packet.
27. **The serve mode follows the host's writes by their answers.** A port
    enable answered within a few microseconds of a field-1 start can put
    the testbench's record notes one picture off, and a fifo reset that
    cuts a packet can misalign its fault counts and trace pairing until the
    declared length has passed. Its faults count from the start of the
    session and each fires once.
28. **Release 2.1 has no release run.** Four launches failed or were
    stopped: b1bd5ba on seed 5's memory clock, 9ef8afe in strict
    legalisation, 2b98cfd and 43e75c9 on seeds that missed the memory clock
    or its floor (`runs/release-runs.md`). The full-length cases, coverage
    and the netlist smoke test last passed in launch 1 (b1bd5ba), before the
    FIFO staging enables, the controller's copies and the kept port reset
    synchronizers. `doc/signoff.rst`, `doc/bringup.rst` and the bitstream
    figures are still release 2.0's, and `make release` requires eight seeds
    that each meet every check with the memory floor. Main met that in the
    eighth routing (6b45286) and again in the seventeenth (2a4275a), outside
    a release run. On the pin mends at 823ab63
    the netlist smoke test, coverage, the eight full-length sequence cases
    and `full_ring` on the silicon cells passed outside a release run, and
    `full_ring` on the board cells was not run (`runs/pin-faults.md`). On
    main's netlist the netlist smoke test passed. The coverage run of
    1518a9e failed on the case limit of two ring cases under load, which
    passed alone (96.7 % of the lines with their data, `runs/coverage.md`),
    so a release run's coverage step may fail the same way on a loaded
    machine. The full-length cases were not run on the changes since
    823ab63.
29. **The core reset's global network is taken as ideal.** Since bf6a2bb the
    core reset reaches its 4,534 loads through a global buffer (`DCCA`) and
    a global clock network. nextpnr times the path from the synchronizer to
    the buffer, gives the buffer no delay and the global network none, as
    it does for every clock, so the delay from the buffer to a load's reset
    input is not in any timing figure. The core clock that captures the
    reset at each load reaches it through a global network of the same
    structure that the timer also takes as ideal, so the two delays are
    assumed to cancel, within the 20 ns core cycle. This is an assumption,
    not a routed figure.
