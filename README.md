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
below are from the clean-checkout runs of `.ci/run` at commits 79d6a47 and
c8a4ad0 (about 10 minutes each, on a machine loaded with place-and-route runs).

| Requirement | State |
|---|---|
| Specification, interface document, review table | written (`doc/`) |
| Bit-exact model, unit tests, sequence generator | done, 31 model tests, 14 generator tests and 11 tool tests pass |
| Ring protocol model-checked (`make model`) | done, three clean runs and every planted fault caught (`runs/model.md`) |
| Lanes, memory subsystem, host link, top level | written at full width with R1 ranges, both cell variants lint clean |
| Unit testbenches against the model | lane (351 checks), search (4,288 regions), host, memory (18 runs), cells, port, clock/reset pass on both cell variants |
| Top-level testbench against the model | 35 of 35 cases pass: 26 design cases on three drifting ports at 256 x 64, 256 x 72 and 384 x 96, and 9 self-tests |
| Planted faults | 3 live faults, each caught; 3 more shown equivalent and listed (`tests/faults/table.tsv`) |
| Line coverage of the top-level testbench | 93.8 % of the lines of `rtl/` (`runs/coverage.md`) |
| Four-state Icarus run after reset | passes on both cell variants, in CI (`runs/fourstate.md`) |
| Netlist smoke test | fails, see known issues (`runs/netlist-smoke.md`) |
| Every clock crossing through a library cell | 1,574 crossing bits of the synthesized design, none outside, in CI |
| Out-of-context timing | port 111.6 MHz (target 99), lane 81.9 (67), search 111.8 (67), host core 114.1 (67) and fifo 116.9 (80) met; memory 107.3 MHz against 167, not met |
| Full-size synthesis and pack | 70,331 of 83,640 LUT positions (84 %), 54,358 FF, 141 EBR, 36 multipliers, 145 I/O |
| Full-size place and route | placed in ten of fourteen attempts, none routed, see known issues and `runs/pnr-1.md`, `runs/pnr-2.md` |

## Known issues

1. **Full-size routing does not complete.** The design fills 84 % of the LUT
   positions after packing (the three search units alone take 35,000 against
   26,400 in the requirements' estimate, and short carry chains add about
   9,000 cells). Placement finishes in 13 to 25 minutes, but router2 stalls
   at 5,000 to 20,000 overused wires on every seed tried, and the
   floorplanned placements did not legalise. Router1 on a static placement
   kept converging (44,877 of 266,673 arcs left after 95 minutes) but needed
   more time than was left. No routed
   figures, hold check, routed crossing-delay report or routed placement
   picture of the whole design exist yet (`runs/pnr-1.md`, `runs/pnr-2.md`,
   which also lists the fixes that follow).
2. **No clock meets its target in the full device by the placer's estimate.**
   After placement the estimates were 42 to 55 MHz for the core (target 50),
   34 to 52 MHz for the memory clock (target 125) and 48 to 84 MHz for the
   pixel clocks (target 74.25), because the memory subsystem and the ports
   are placed far from their pins (`runs/pnr-2.md`). The limiting paths are not known until a
   seed routes.
3. **The memory subsystem misses its out-of-context target.** It reaches
   107.3 MHz (best 113.3) against 167 MHz, and so also misses its 125 MHz
   clock. The slot pipeline's R and D stages and the controller's burst
   promotion limit it (`runs/ooc-memory.md`).
4. **A board reset in mid-traffic** leaves the bank that was open at the reset
   active through the 200 us initialization wait, past tRAS max. A reset by
   `RESET_COMMAND` precharges early and is not affected.
5. **Full-length runs have not been made.** The rates at 1920 x 1080 (lane
   cycles per picture with all ports capturing, bus efficiency under the real
   mix) are derived and measured only in the unit testbenches (1.76 M lane
   cycles per picture, 92 % bus efficiency on 1920 x 64 pictures).
6. **The netlist smoke test fails.** On the netlist of commit abfd47d the
   first record of channels 1 and 2 matched the model and no further records
   came. The cause is not found (candidates are the block RAM and PLL
   stand-ins, start-up values, and 121 flops that yosys reports without an
   asynchronous load value). It was not rerun on the current design, because
   one netlist build took 66 minutes on the loaded machine
   (`runs/netlist-smoke.md`).
7. **The trace unit is not exercised by the top-level testbench** (49.6 % of
   its lines), only by the host unit testbench.
8. **The second release (R2) was synthesized and timed only out of context**
   (search unit 103.9 MHz, 0.2 % larger than R1). It was not placed in the
   full device.
9. **Pause and resume events** follow the ring state after a core reset, so a
   pause can be reported again, and a memory reset can report a resume
   without a picture start.
10. **The host link writes one byte every second FIFO clock** (30 MB/s). A
    record takes 0.55 ms and a trace dump 1.84 ms on the link, so a register
    answer can wait that long behind them.
11. **The arbiter's RTL differs from the model-checked pipeline** by one cycle
    of interlock and by offering the lane requesters in turn. The models do
    not cover those two differences (ring section of the specification).
12. **The external interface budgets rest on assumed figures.** The SDRAM and
    bridge timing budgets (memory and host link sections of the
    specification) use assumed datasheet and I/O figures, marked as such, and
    no routed I/O timing exists to check them against.
