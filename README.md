# PAFF lookahead analyzer prototype

Pre-silicon prototype of the PAFF lookahead analyzer of an H.264 broadcast
encoder: three channel lanes behind three 1080i ports, an SDR SDRAM picture
ring and a USB FIFO host link, on one LFE5U-85F-7 in the CABGA554 package. The
lanes are written in ASIC style, with every memory, clock gate, divider,
synchronizer, PLL and I/O register behind a library cell that has a silicon and
a board variant.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | formats, arithmetic, search, ring, resets, host link, sizes and margins |
| `doc/interface.rst` | top-level ports and registers |
| `doc/pinplan.rst` | pin and bank plan, clock and reset plan |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `runs/` | records of the runs that decided something |

## Build and test

The test command is

    make test

which `.ci/run` calls after installing what it needs. It lints both cell
variants, builds and tests the bit-exact model, generates the short test
sequences, runs the top-level testbench, synthesizes the whole design, packs
it for the device, checks the pin plan and plants the fault table's faults.

Other targets, outside CI:

| Target | What it runs |
|---|---|
| `make model` | both Murphi models of the ring protocol (needs the `rumur` package) |
| `make pnr SEED=n` | full-size place and route of one seed |
| `make seeds` | four seeds side by side |
| `make ooc UNIT=name` | out-of-context timing of one unit |
| `make release` | everything a release needs, from a clean checkout |

`build/` holds every product and is never committed.

## Status

Work in progress. The status of each requirement is listed below with the
commit its figures come from.

## Known issues

None recorded yet.
