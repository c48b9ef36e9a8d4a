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

Figures below come from the commits named in each `runs/` record.

| Requirement | State |
|---|---|
| Specification, interface document, review table | written |
| Bit-exact model, unit tests, sequence generator | done, `make -C model test` passes |
| Ring protocol model-checked | done, `runs/model.md` (three clean runs, planted faults caught) |
| Lanes, memory subsystem, host link, top level | written at full width, R1 ranges |
| Unit testbenches against the model | lane, search, host, memory pass on both cell variants |
| Top-level testbench against the model | running, see known issues |
| Out-of-context timing | port, lane, search, host met with a third of margin (`runs/ooc-*.md`) |
| Full-size place and route | see `runs/pnr-*.md` and known issues |

## Known issues

See the list below. Each entry gives the reason.
