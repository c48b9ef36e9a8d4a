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
and one case on the silicon cells, runs the four-state check, synthesizes the
whole design (yosys `synth_ecp5 -nowidelut`) with its crossing and clock plan
checks, packs it for the device, checks the pin plan and plants the fault
table's faults.

Other targets, outside CI:

| Target | What it runs |
|---|---|
| `make model` | both Murphi models of the ring protocol (installs `rumur` if missing) |
| `make pnr SEED=n` | full-size place and route of one seed, with the timing, routed crossing and routed I/O checks |
| `make seeds` | the committed seed (`SEED`, 1) and three others side by side, each under a limit of `PNR_LIMIT` minutes of nextpnr (90); passes when the committed seed and one other meet every check, and names the stage, time and last progress line of a seed that did not finish |
| `make ooc UNIT=name` | out-of-context timing of one unit (`SEED=n` for another seed) |
| `make full` | the full-length runs at 1920 x 1080 (hours, see `runs/full-length.md`) |
| `make coverage` | line coverage of `rtl/` by the top-level testbench |
| `make netlist-smoke` | the smoke case on the synthesized netlist |
| `make bitstream` | packs the committed seed's routed configuration (`build/pnr/seed1/paff_top.config`, left by `make pnr` or `make seeds`) with `ecppack` into `build/bitstream/paff_top.bit` and prints its size and SHA-256 |
| `make release` | every release step from a clean checkout with an empty build folder, about four hours: the test command, the models and the four-state run, then the four seeds, a second run of the committed seed, the full-length runs, coverage and the netlist smoke test side by side, and the bitstream; `tools/release_record.py` then writes `runs/release-1.0.md` from the logs in `build/release/` and fills the figures of `CHANGELOG.md` |

`build/` holds every product and is never committed.

## Status

Figures come from the commits named in each row and in the `runs/` records;
the committed design's place-and-route figures are those of 49fa8cc.
The test figures are from clean-checkout runs of `.ci/run` at 5ec21f6,
b70966d, 823fb52, d9c0959, 114089b, f29daf4, 62db93a, 1d405e2 and 1f1bf49,
all passing. At 1f1bf49 it took 430 s (7 min 10 s) with an empty HOME beside
one full-length simulation, and at 1d405e2 484 s beside one synthesis and one
full-length simulation and 1,175 s beside four place-and-route seeds as well.

| Requirement | State |
|---|---|
| Specification, interface document, review table | written (`doc/`), review rows 1 to 22 with their covering tests |
| Bit-exact model, unit tests, sequence generator | done, 31 model tests, 14 generator tests and 11 tool tests pass |
| Ring protocol model-checked (`make model`) | done, the pipeline model follows the arbiter RTL of 2e61647; four clean runs in 4 min 58 s and all ten planted faults caught (`runs/model.md`) |
| Lanes, memory subsystem, host link, top level | written at full width with R1 ranges, both cell variants lint clean |
| Clock gates and divided clock in the lanes | matchers, intra estimator and filter behind `cell_clock_gate`, cost unit on the core clock divided by 4 (`cell_clock_divider`), lane chapter of the specification; the synthesized board netlist holds exactly the 7 clocks of the clock plan (`tools/clock_plan.py`, in CI) |
| Unit testbenches against the model | lane (board and silicon records identical), search, host, memory, cells, port, clock/reset pass on both cell variants; the memory unit tests (22 cases with their planted faults at 49fa8cc) are part of the test command from 06a62c7 on, before which they were run by hand only |
| Top-level testbench against the model | 47 of 47 cases pass at 1d405e2 and at 49fa8cc: 36 design cases on three drifting ports at 256 x 64, 256 x 72 and 384 x 96 (resets of every domain with an access at the end of each reset, trace on each lane, ring cases from the models, pause and resume after resets), one case on the silicon cells, and 10 self-tests |
| Full-length runs at 1920 x 1080 (`make full`) | six sequence cases pass on 114089b with 1080i timing on all three ports: lanes 1.76 to 1.87 M cycles a picture with all ports capturing (27.4 to 28.3 pictures per second at 50 MHz), bus efficiency 86.9 to 89.5 % mean against 56.8 % needed; `full_ring` passes on the silicon cells at 114089b (1,547.8 ms simulated in 2,218 s) and on the board cells at 1d405e2 and 5655f92 (in 12,605 and 12,623 s): pause at count 21 with the ring full, resume at count 24, missed count 3 in the resumed record, no picture lost while the ring had room, every record matching the model (`runs/full-length.md`, launches 4, 7 and 8) |
| Planted faults | 3 live faults, each caught; 3 more shown equivalent and listed (`tests/faults/table.tsv`) |
| Line coverage of the top-level testbench | 96.2 % of the lines of `rtl/` at 49fa8cc, from the 36 design cases, all passing (96.2 % at 1d405e2 and 930bef0, 96.4 % at 5330cf9 with the trace unit at 130 of 131 lines) (`runs/coverage.md`) |
| Four-state Icarus run after reset | passes on both cell variants, in CI (`runs/fourstate.md`) |
| Netlist smoke test | the netlist of 5ec21f6 passes the smoke case (`runs/netlist-smoke.md`) |
| Every clock crossing through a library cell | 1,531 crossing bits of the synthesized design (49fa8cc), none outside, no synchronizer fed through logic, the PLL lock through its own synchronizer, in CI; the routed check passes on every seed that routed without a timing error, worst margin 4.06 ns on the committed seed of 49fa8cc (`runs/pnr-8.md`) |
| External interface budgets | every SDRAM and bridge pin registered in its I/O cell and the budgets met with the assumed figures, checked on every seed that routed without a timing error (`tools/io_budget.py`, `runs/pnr-8.md`) |
| Out-of-context timing | port 134.97 to 137.46 MHz over three seeds at 5655f92 (target 99), lane 84.1 (67), search 99.3 (67), host core 114.1 (67) and fifo 116.9 (80) met; memory 167.76 / 166.22 / 175.93 / 168.07 MHz on seeds 1 to 4 against 167 with the controller's input register (09ab1c3, run 57, again at 1d405e2 on seeds 1 and 4), met on seeds 1, 3 and 4 (`runs/ooc-*.md`) |
| Full-size synthesis and pack | 28,677 LUT4, 56,025 FF, 149 EBR, 36 multipliers, 145 I/O after synthesis (49fa8cc, `runs/pnr-8.md`) |
| Full-size place and route | four seeds of 49fa8cc side by side with router1 on static placements (`make seeds`, which passes): seeds 1 and 2 routed in 609 and 1,921 s of router1 (1,373 and 2,590 s in all), seed 3 stalled in the static placer's strict legalisation and seed 4 stopped in routing with 35,834 arcs left (`runs/pnr-8.md`) |
| Clocks in the routed design (49fa8cc) | met on the committed seed 1 and on seed 2 without `--timing-allow-fail`, no hold violation, routed crossing and I/O checks pass. Seed 1: core 67.4 MHz (target 50), memory 137.3 (125), pixel 102.9, 109.6 and 86.7 (74.25), fifo 90.3 (60); seed 2: core 69.1, memory 137.5, pixel 110.2, 100.9 and 91.6, fifo 91.5. Seeds 3 and 4 did not finish (`runs/pnr-8.md`) |

## Known issues

1. **The memory clock's margin depends on placement.** At 49fa8cc the
   committed seed 1 and seed 2 meet it with 0.72 and 0.73 ns of slack. Over
   the netlists of `runs/pnr-8.md` the worst memory path moved between the
   arbiter's ring pick into `winner_reclaim` (8 LUTs between two registers),
   the memory reset network, and controller paths whose registers the placer
   pulled towards the arbiter or the write data path (slot A and B fields, 2
   to 4 LUTs with nets of up to 4 ns). V (1d405e2) missed on its committed
   seed through the capture FIFO's unregistered block RAM output (fixed in
   5655f92), and W (5655f92) on seeds 1 and 3 through the controller's input
   valid flag (fixed in 49fa8cc) and through a slot A enable, which is not
   changed. The ring pick was not rewritten for fewer LUT levels, and the
   memory subsystem has no placement region.
2. **The memory subsystem misses its out-of-context target on seeds 2 and
   4** at 49fa8cc: 166.00 and 165.65 MHz against 167 (0.04 and 0.05 ns),
   inside the arbiter, while seeds 1 and 3 meet it (169.61 and 172.41 MHz).
   The sources of 09ab1c3 met it on seeds 1, 3 and 4 (`runs/ooc-memory.md`,
   runs 57 and 59). The capture FIFOs belong to the ports and are not part
   of this run.
3. **Router2 does not converge** on this design. On the three-chain column
   cell it came within 1,111 overused wires and then diverged
   (`runs/column-cell.md`), so every run uses router1.
4. **The full-length runs are not repeated at every commit.** They take
   hours: the six sequence cases passed on 114089b (35 to 70 minutes each)
   and `full_ring` on the board cells on 1d405e2 (3.5 hours, launch 7 of
   `runs/full-length.md`), and again on 5655f92 with the capture FIFOs read
   through their output registers (launch 8). The duplicated valid flag of
   49fa8cc was run through the top-level testbench's 47 cases, not through
   the full-length cases.
5. **The netlist smoke test runs one case and only outside CI.** It takes
   about 40 minutes, most of it the Verilator build of the netlist.
6. **The second release (R2) was synthesized and timed only out of context**
   (search unit 111.2 MHz with the column cells, before the clock gates). It
   was not placed in the full device.
7. **The host link writes one byte every second FIFO clock** (30 MB/s). A
   record takes 0.55 ms and a trace dump 1.84 ms on the link, so a register
   answer can wait that long behind them.
8. **The fairness of the lane and debug bursts is not model-checked.** The
   pipeline model follows the arbiter RTL, but the choice at S is left free
   where the other channels and requesters would decide it (ring section of
   the specification).
9. **The external interface budgets rest on assumed figures.** nextpnr
   gives the global clock network no delay, so the clock skew at the I/O
   registers (0.3 ns) and the register-to-pad delays stay the assumed
   figures of the memory and host link sections.
10. **The column cell's use of the CCU2C D input as data** was checked only
    in simulation, against the yosys primitive model and the project's own,
    not on a device.
11. **A board reset or a loss of PLL lock longer than about 96 us** leaves
    an SDRAM bank open past tRAS max, because the controller precharges only
    after the reset ends (reset section of the specification). The top-level
    case `reset_board_long` holds the pin low for 250 us and fails on it with
    a bank open longer than tRAS max, so it is listed as a miss. On silicon
    the controller's flag for its first initialization needs a power-on
    reset, because a flop has no configuration value there.
12. **An access in the first cycle after a pixel, memory or core reset** is
    made by sending the request right after the reset command's answer,
    because the receiver drops a request that completes while a reset
    command is outstanding. Only the fifo and board resets let a request
    wait in the bridge and reach the port at the end of the reset.
13. **The pause event after a core reset** is suppressed until the first ring
    report with a nonzero free or committed count, which relies on the ring
    never reporting both as zero while it holds pictures.
14. **Trace fields that the testbench cannot predict** (reader, filter,
    matcher and cost unit states, data valids, result stall, decision and
    field costs) are not checked, and an arming and a trigger or stop in the
    same cycle cannot be timed from the pins (`tests/tb/README.rst`).
15. **A simulation check of the arbiter** (release of a slot against the
    read pointer) can fire falsely if a core reset starts between a release
    winner and S. No case reaches it, and the release itself is correct.
16. **Bus figures not traced**: lane 2 waits on the bus more than lanes 0
    and 1, and the word count at the SDRAM pins runs 0.3 to 0.4 points above
    `BUS_DATA_CYCLES` while the lanes run.
17. **The test command's time depends on the machine's load.** From a clean
    checkout of 1f1bf49 it took 430 s beside one full-length simulation, of
    1d405e2 484 s beside one synthesis and one
    full-length simulation and 1,175 s beside four place-and-route seeds as
    well, against 1,461 s at 963fb68, where the Verilator build of the
    top-level testbench compiled one file at a time under the test target's
    jobserver (fixed in 06a62c7). The full-size synthesis is its longest
    part, so a run beside other synthesis or routing jobs takes longer.
18. **A multithreaded Verilator build of the top-level testbench**
    (`--threads 4`) gave records that differed from run to run, so every
    testbench is built single-threaded. The cause was not found, and lint
    reports no blocking assignment in sequential logic and no multiple
    driver.
19. **The static placer stalls in its strict legalisation** on some seeds:
    four of sixteen in `runs/pnr-7.md`, two of eight in `runs/pnr-6.md` and
    three of twenty in `runs/pnr-8.md` (seeds 2 and 4 of 5655f92 and seed 3
    of 49fa8cc), each stopped after 55 to 80 minutes. As read in nextpnr's
    source (the static placer's strict legaliser), the search for a cell's
    bel has no iteration limit, and once its radius covers the device it
    takes an occupied bel only on a rare tiebreak, so a cell whose region has
    no free legal bel left, for example a cell of the port regions of
    `flow/floorplan.py` whose tiles unconstrained logic took first, is
    searched for without end. This was not confirmed on a stalled run (the
    installed nextpnr has no symbols), and `make seeds` has no time limit of
    its own.
20. **Router1 does not finish on every seed.** On seed 4 of 49fa8cc it came
    down to 35,392 arcs left in 1,909 s and then made no progress for 50
    minutes, and seed 1 of a3c9a40 was stopped with 56,755 arcs left
    (`runs/pnr-8.md`). Where the congestion sat was not read from the logs.
