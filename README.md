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
whole design (yosys `synth_ecp5 -nowidelut`) with its crossing, clock plan
and reset tree checks, packs it for the device, checks the pin plan and plants the fault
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

The design is that of 63d3a2c (1b769a1 adds only its out-of-context
record). Release 1.0 has not passed its release run. Launch 2 of
`make release`, at 5bd5c14, ran every step and failed on place and route and
on `full_ring` on the board cells, which was stopped by hand because it could
not finish in the time available (`runs/release-1.0.md`,
`runs/release-runs.md`). The fixes that followed (0770228) and the
out-of-context changes of run 64 make the design of 63d3a2c, which met every
check on all four seeds of `make seeds` from a clean clone
(`runs/pnr-10.md`), but which has not been through the full-length cases,
coverage or the netlist smoke test. Figures name their commit and record.

| Requirement | State |
|---|---|
| Specification, interface document, review table | written (`doc/`), review rows 1 to 25 with their covering tests |
| Hand-off documents | bring-up, board assumptions, sign-off table and silicon hand-off of the lanes (`doc/bringup.rst`, `doc/board.rst`, `doc/signoff.rst`, `doc/silicon.rst`); no board was used |
| Bit-exact model, unit tests, sequence generator | done, 31 model tests, 14 generator tests and 11 tool tests pass |
| Ring protocol model-checked (`make model`) | four clean runs in release launch 2 at 5bd5c14 (2 min 53 s), all ten planted faults caught at e728ee1 (`runs/model.md`); the arbiter changes since keep its ports' behaviour in every cycle, so the models were not changed |
| Lanes, memory subsystem, host link, top level | written at full width with R1 ranges, both cell variants lint clean |
| Clock gates and divided clock in the lanes | matchers, intra estimator and filter behind `cell_clock_gate`, cost unit on the core clock divided by 4 (`cell_clock_divider`); the synthesized netlist holds exactly the 7 clocks of the clock plan (`tools/clock_plan.py`, in CI) |
| Unit testbenches against the model | lane (board and silicon records identical), search, host, memory (39 cases and planted faults), cells, port, clock/reset pass on both cell variants at 63d3a2c |
| Top-level testbench against the model | 48 of 48 at 63d3a2c and at 5bd5c14: 37 design cases on three drifting ports (resets of every domain in mid-traffic with an access at the end of each, `reset_board_long` with the pin held 2.5 times tRAS max, trace, ring cases from the models), one case on the silicon cells, 10 self-tests |
| Board reset of any length | the memory reset is entered only after the SDRAM controller has drained, at most 0.31 us after the pin falls (reset section of the specification); `reset_board_long` failed on the former controller and passes |
| Full-length runs at 1920 x 1080 (`make full`) | at 5bd5c14 in release launch 2: the six sequence cases pass (27.4 to 28.3 pictures per second a lane, bus 89.45 % mean, 86.24 % lowest steady window against 56.8 % needed) and `full_ring` passes on the silicon cells (pause at count 21, resume at 24, missed 3); `full_ring` on the board cells was stopped at 210 ms of 1,547.8 and last passed at 5655f92 (`runs/full-length.md`, launch 8) |
| Planted faults | 3 live faults, each caught; 3 more shown equivalent and listed (`tests/faults/table.tsv`) |
| Line coverage of the top-level testbench | 96.3 % of the lines of `rtl/` at 5bd5c14 (release launch 2) |
| Four-state Icarus run after reset | passes on both cell variants with its two plants caught, in CI and in release launch 2 |
| Netlist smoke test | `generated_static_256x64` passes on the synthesized netlist of 5bd5c14, 6 records a channel (release launch 2) |
| Every clock crossing through a library cell | 1,533 crossing bits of the synthesized design at 63d3a2c, none outside, in CI; routed check passes on all four seeds of 63d3a2c, 116 words, worst margin 3.99 ns on the committed seed |
| External interface budgets | every SDRAM and bridge pin registered in its I/O cell and the budgets met with the assumed figures on all four seeds of 63d3a2c (`tools/io_budget.py`) |
| Out-of-context timing | memory 175.35 / 181.23 / 180.15 / 170.24 MHz on seeds 1 to 4 against 167 at 1b769a1 (`runs/ooc-memory.md`, run 65); port 134.97 to 137.46 MHz (99) at 5655f92, lane 84.1 (67), search 99.3 (67), host core 114.1 (67) and fifo 116.9 (80) |
| Full-size synthesis and pack | 28,660 LUT4, 56,150 FF, 149 EBR, 36 multipliers, 145 I/O at 63d3a2c; placed, 56,987 LUT positions (68.1 %) at 5bd5c14 |
| Full-size place and route, every clock | all four seeds of 63d3a2c met every check without `--timing-allow-fail`, no hold violation: memory 130.36 / 140.27 / 132.75 / 140.49 MHz (125), core 75.45 / 62.96 / 77.11 / 74.22 (50), pixel 90.96 to 118.19 (74.25), fifo 86.24 to 99.05 (60), 1,990 to 2,325 s a seed (`runs/pnr-10.md`) |
| Bitstream | 2,273,107 bytes from seed 1 of 63d3a2c (`runs/pnr-10.md`); two routings of seed 1 of 5bd5c14 gave identical bitstreams |
| Test command | passes from clean clones of 63d3a2c (1,163 s beside four place-and-route seeds and the release run) and of 5bd5c14 (390 s, release launch 2); `.ci/run` passes with an empty HOME from a clean clone of f9a70ed in 416 s |

## Known issues

1. **Release 1.0 has not passed its release run.** Launch 2 at 5bd5c14
   missed the memory clock on seeds 1 and 2 (119.95 and 124.60 MHz, the
   clock monitor's count and the controller's `in_valid` placed at the
   arbiter), stopped seeds 3 and 4 at the limit in the strict legaliser, and
   `full_ring` on the board cells was stopped by hand at 210 ms of simulated
   time, because at about 76 us a second it needed 5.6 hours
   (`runs/release-runs.md`). The design of 63d3a2c closes on all four
   seeds, but the release run has not been repeated on it.
2. **The memory clock's margin is small on some seeds.** At 63d3a2c the
   committed seed meets it by 0.33 ns, through slot B's row register placed
   far from the row compare (3.83 ns net), and seed 3 by 0.47 ns; seeds 2
   and 4 by 0.87 and 0.88 ns. Out of context every seed meets 167 MHz, the
   lowest at 170.24 (run 65).
3. **Router2 does not converge** on this design. On the three-chain column
   cell it came within 1,111 overused wires and then diverged
   (`runs/column-cell.md`), so every run uses router1.
4. **The full-length runs of the final design were not made.** The six
   sequence cases, `full_ring` on the silicon cells, coverage and the netlist
   smoke test passed at 5bd5c14. The changes of 0770228 and run 64 (the
   clock monitor's flags, the controller's field loads, the arbiter's
   decode, table enables and write data, the controller's read mask) were
   run through the 48 top-level cases and the memory unit tests, each with
   a simulation comparison against its former form. `full_ring` on the board
   cells last passed at 5655f92 and takes 3.5 hours or more.
5. **The netlist smoke test runs one case and only outside CI.** It took
   53 minutes in release launch 2, most of it the Verilator build of the
   netlist.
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
   figures of the memory and host link sections. The host link budget has
   the bridge inputs use the input delay of their I/O cells, but neither the
   constraints nor the board I/O cells set one, so hold at the bridge inputs
   is not established. The repository gives no oscillator tolerance or
   jitter, no video receiver budget and no pull mode or drive strength
   (`doc/board.rst`).
10. **The column cell's use of the CCU2C D input as data** was checked only
    in simulation, against the yosys primitive model and the project's own,
    not on a device.
11. **A loss of PLL lock longer than about 96 us** leaves an SDRAM bank open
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
15. **Bus figures not traced**: lane 2 waits on the bus more than lanes 0
    and 1, and the word count at the SDRAM pins runs 0.3 to 0.4 points above
    `BUS_DATA_CYCLES` while the lanes run.
16. **The test command's time depends on the machine's load.** From clean
    clones it took 390 s at 5bd5c14 at the start of release launch 2 and
    1,163 s at 63d3a2c beside four place-and-route seeds and the release
    run's simulations. The full-size synthesis and the Verilator builds are
    its longest parts.
17. **Only `full_ring` of `make full` runs multithreaded.** The dual-port
    memory models of both cell variants checked a read of the address
    written on the same edge through blocking writes shared by their write
    and read processes, which Verilator ordered freely, so with
    `--threads 4` some runs took a read of the word written one edge earlier
    as a collision (`runs/threaded-testbench.md`). The models keep their
    edge records in nonblocking writes from 1551650, and threaded builds
    give the same packets as one thread. Two threads gave `full_ring` about
    1.4 times the rate of one on the shared machine and four threads no
    more, and the test command already runs its cases side by side, so it
    builds every testbench on one thread.
18. **The static placer's strict legaliser can stall on the port regions.**
    An ECP5 tile's eight FFs share one clock and one LSR net, and the
    legaliser rips up at most one cell for each cell it places, with no
    iteration limit. The port regions of `flow/floorplan.py` are shared
    with unconstrained logic, which takes their tiles first. On seed 3 of
    49fa8cc and seeds 2 and 4 of 5655f92 the last port cells (the core-clock
    side of the count crossing and its reset synchronizers) found no tile in
    their region that matched their clock and LSR, as read on the stalled
    processes (`runs/pnr-9.md`). Enlarged regions and no regions let the
    three seeds legalise, and regions whose FF bels were kept for the port
    FFs removed the cause, but both cost the memory clock on most seeds
    (111.09 to 124.44 MHz), so the regions of 49fa8cc stay. The floorplan
    checks each region's control sets against its tiles, and every name
    pattern, before placement, and `flow/pnr.sh` ends a stalled seed at its
    time limit with its stage, time and last log line. Seeds 3 and 4 of
    5bd5c14 stalled in the same way and were ended by the limit, while all
    four seeds of 63d3a2c legalised. A floorplan that holds only the port's
    pixel-clocked cells to the regions still stalled on 5bd5c14, and one
    without regions legalised but missed the memory clock (112.13 and
    122.55 MHz, `runs/pnr-10.md`), so the cause is not fixed.
19. **Router1 does not finish on every seed.** On seed 4 of 49fa8cc it
    slows from about 1 s to 120 to 360 s per thousand arcs at iteration
    343,000, with about 35,000 arcs left. The ripped-up wires sit at x 40 to
    63, y 56 to 87, where lanes 1 and 2 meet the memory subsystem's
    lane-side logic, and about half of them are southward vertical wires
    (`runs/pnr-9.md`). No floorplan change was made for it, and the time
    limit ends such a seed in routing.
20. **The arbiter's ring pick is five LUT levels in the full device.** It
    is written for four and maps to four out of context, but in the
    synthesized board design ABC maps the cone for area, because the flow
    gives it no delay target (`runs/ooc-memory.md`, runs 60 to 62). The
    former forms are compared with the new ones in simulation, not proved
    equal.
21. **Only the memory subsystem's reset synchronizers are kept from
    merging.** Kept synchronizers in every crossing cell, or in the ports
    and the host link as well, held the static placer in its strict
    legalisation of the full device for 17 to 47 minutes (`runs/ooc-memory.md`,
    run 63 and after), consistent with issue 18, because each adds an LSR
    net. Synthesis therefore merges the synchronizers of the ports and the
    host link, so the three capture FIFO read sides share one. The fifo and
    pixel resets still pass through a LUT of the crossing cells inside the
    host link and each port. The synthesis step checks the reset tree
    of the netlist (`tools/reset_tree.py`, from the commit after 0835771):
    at most one LUT in front of a reset input, the memory domain
    synchronizer into synchronizers and clock monitors only, and 11 kept
    synchronizers. A registered reset counts as a flop, so the check does not
    tell it from a data register.
