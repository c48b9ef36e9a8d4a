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
| `tests/tb/README.rst` | the top-level testbench, its models and cases |
| `runs/` | records of the runs that decided something |

## Build and test

The test command is

    make test

which `.ci/run` calls after installing what it needs. It checks the documents
parse, runs the self-tests of the project's own checks on bad inputs, lints
both cell variants (Verilator, Icarus, slang), runs the cell, clock/reset and
port testbenches (Icarus) and the lane, search and host unit testbenches
(Verilator), builds and tests the bit-exact model, generates the short test
sequences, runs the top-level testbench against the model, synthesizes the
whole design (yosys `synth_ecp5 -nowidelut`), packs it for the device,
checks the pin plan and plants the fault table's faults.

Other targets, outside CI:

| Target | What it runs |
|---|---|
| `make model` | both Murphi models of the ring protocol (installs `rumur` if missing) |
| `make pnr SEED=n` | full-size place and route of one seed |
| `make seeds` | four seeds side by side |
| `make ooc UNIT=name` | out-of-context timing of one unit |
| `make release` | everything a release needs, from a clean checkout |

`build/` holds every product and is never committed.

## Status

Figures come from the commits named in each `runs/` record. The test figures
below are from the clean-checkout runs of `.ci/run` at commits b0a4ff8
(23 minutes, with five place-and-route jobs running alongside) and 47896b8
(23 minutes on an otherwise idle machine).

| Requirement | State |
|---|---|
| Specification, interface document, review table | written (`doc/`) |
| Bit-exact model, unit tests, sequence generator | done, 31 model tests, 14 generator tests and 11 tool tests pass |
| Ring protocol model-checked (`make model`) | done, three clean runs and every planted fault caught (`runs/model.md`) |
| Lanes, memory subsystem, host link, top level | written at full width with R1 ranges, both cell variants lint clean |
| Unit testbenches against the model | lane, search, host, memory, cells (column cell included), port, clock/reset pass on both cell variants |
| Top-level testbench against the model | 35 of 35 cases pass: 26 design cases on three drifting ports at 256 x 64, 256 x 72 and 384 x 96, and 9 self-tests |
| Planted faults | 3 live faults, each caught; 3 more shown equivalent and listed (`tests/faults/table.tsv`) |
| Line coverage of the top-level testbench | 93.8 % of the lines of `rtl/` at its commit (`runs/coverage.md`) |
| Four-state Icarus run after reset | passes on both cell variants, in CI (`runs/fourstate.md`) |
| Netlist smoke test | the netlist of 58b2127 passes the smoke case, and its named registers follow the RTL's except for values the design never reads (`runs/netlist-smoke.md`); not rerun on later commits |
| Every clock crossing through a library cell | 1,531 crossing bits of the synthesized design, none outside and no synchronizer fed through logic, in CI; the routed check of seed 54 passes (`runs/pnr-4.md`) |
| Out-of-context timing | port 111.6 MHz (target 99), lane 81.9 (67), search 108.1 (67), host core 114.1 (67) and fifo 116.9 (80) met; memory 124.8 to 151.3 MHz over three seeds against 167, not met (commit 6ced27c, `runs/ooc-memory.md`) |
| Full-size synthesis and pack | 55,656 of 83,640 LUT positions (66.5 %), 54,864 FF, 141 EBR, 36 multipliers, 145 I/O (commit 6ced27c, `runs/pnr-4.md`) |
| Full-size place and route | routed with router1 on static placements and `--timing-allow-fail`: seed 22 of 58b2127 (`runs/pnr-3.md`), seed 54 of 6ced27c as committed, and seeds 61 and 62 of the same design files with the silicon column cell on the board (`runs/pnr-4.md`) |
| Clocks in the routed design (seed 54 of 6ced27c) | core 65.7 MHz (target 50), pixel 87.4, 92.1 and 77.0 (74.25), fifo 99.1 (60) met; memory 116.5 (125) not met by 0.58 ns; no hold violation; routed crossing check passes |

## Known issues

1. **The memory clock misses its target in the routed design by 0.58 ns.**
   Seed 54 of 6ced27c (`runs/pnr-4.md`) reaches 116.5 MHz against 125. The
   worst path is inside the arbiter, from the channel operation of stage D to
   the release winner of the next S, six LUTs with two hops across 21
   columns, and the placer keeps the memory subsystem in the lower left, away
   from the SDRAM pins. The floorplan of `flow/floorplan.py` did not legalise
   with the static placer, and a memory-only region with the heap placer did
   not raise the memory estimate (`runs/pnr-3.md`, `runs/pnr-4.md`). Only one
   seed of the committed configuration routed, and the video2 pixel clock met
   its target there by 0.48 ns while seeds 61 and 62 of the behavioral-cell
   experiment missed pixel targets by up to 0.98 ns, so the pixel margin
   depends on the seed.
2. **The committed board column cell routes slowly.** With the CCU2C column
   cells (`runs/area-matcher.md`) the design packs into 55,656 LUT positions
   instead of 65,847, but router1 took 63 minutes on seed 54 against 18 and
   24 minutes for the behavioral cells, and seeds 51 and 53 were stopped
   with 43,000 to 62,000 arcs left after 79 minutes. Its chains fill whole
   rows of tiles and its pair adders use all four LUT inputs. Router2 does
   not converge on any netlist of this design; it came within 234 overused
   wires once and then diverged.
3. **The memory subsystem misses its out-of-context target.** It reaches
   124.8 to 151.3 MHz over three seeds against 167 MHz. Its remaining paths
   are five to seven LUTs deep and mostly routing, and a block RAM read of the
   board cell, which does not use the DP16KD output register, costs about
   6.4 ns and bounds the unit near 155 MHz (`runs/ooc-memory.md`).
4. **A board reset in mid-traffic** leaves the bank that was open at the reset
   active through the 200 us initialization wait, past tRAS max. A reset by
   `RESET_COMMAND` precharges early and is not affected.
5. **Full-length runs have not been made.** The rates at 1920 x 1080 (lane
   cycles per picture with all ports capturing, bus efficiency under the real
   mix) are derived and measured only in the unit testbenches (1.76 M lane
   cycles per picture, 92 % bus efficiency on 1920 x 64 pictures).
6. **The netlist smoke test runs one case and only outside CI.** One build of
   the netlist testbench takes 10 to 66 minutes, so it is part of `make
   release`, not of the test command. It was last run on the netlist of
   58b2127.
7. **The arbiter reads its three-entry channel tables with channel 3** on
   bursts that are not channel operations. The value read is never used, but
   the RTL and the netlist read different entries there, and a four-state
   simulator reads X.
8. **The trace unit is not exercised by the top-level testbench** (49.6 % of
   its lines), only by the host unit testbench.
9. **The second release (R2) was synthesized and timed only out of context**
   (search unit 111.2 MHz with the column cells). It was not placed in the
   full device.
10. **Pause and resume events** follow the ring state after a core reset, so a
   pause can be reported again, and a memory reset can report a resume
   without a picture start.
11. **The host link writes one byte every second FIFO clock** (30 MB/s). A
    record takes 0.55 ms and a trace dump 1.84 ms on the link, so a register
    answer can wait that long behind them.
12. **The arbiter's RTL differs from the model-checked pipeline** by one cycle
    of interlock and by offering the lane requesters in turn. The models do
    not cover those two differences (ring section of the specification).
13. **The external interface budgets rest on assumed figures.** The SDRAM and
    bridge timing budgets (memory and host link sections of the
    specification) use assumed datasheet and I/O figures, marked as such, and
    the routed I/O timing has not been checked against them.
14. **The column cell's use of the CCU2C D input as data** was checked only in
    simulation, against the yosys primitive model and the project's own, not
    on a device.
15. **The reset status bits** register the PLL lock in the reference domain
    without a synchronizer of their own before the host synchronizes them, so
    a status read can lag the lock by one reference clock.
16. **The descriptor read of the slot pipeline is registered at the end of R**
    because an offer or reclaim of another channel right behind could
    overwrite it. No testbench case makes that pair of operations, so the
    fix has no test of its own.
17. **The test command takes 23 minutes**, over the 20 aimed at. The
    Verilator build of the top-level testbench alone takes about 8 minutes.
