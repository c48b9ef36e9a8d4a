# Release 2.0

Written by `tools/release_record.py` from the logs that `flow/release.sh` (`make release`) left in `build/release/`.

The release was built from a clean checkout of edade3ceb4bcde2ea884dfeedce0d8ecdcfa9bda with an empty build folder, starting 2026-12-24 03:07 UTC and taking 4 h 10 min.

The release build has the search range R2 and `VERSION` 0x00020002.

Every step passed.

The long steps take the synthesized netlist and the short cases that the test command built, so make is told not to remake them (`-o synth`, `-o cases`) while the place-and-route runs read them.

Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1), Project Trellis ecppack Version 1.4-12-ge821bcb, Verilator 5.046 2026-02-28 rev conda-forge build 0, Icarus Verilog version 13.0 (stable) (v13_0), rumur Rumur version v2025.02.02-1.

| Step | Command | Result | Time | Log |
|---|---|---|---|---|
| Test command | `make -j6 test` | passed | 13 min 45 s | `build/release/test.log` |
| Search range and VERSION | `iverilog` and `vvp` on `rtl/board.f` at the synthesized range | passed | 23 s | `build/release/version.log` |
| Ring protocol models | `make model` | passed | 3 min 25 s | `build/release/model.log` |
| Four-state run | `make fourstate` | passed | 2 min 29 s | `build/release/fourstate.log` |
| Place and route | `make -o synth seeds SEED=1` | passed | 39 min 21 s | `build/release/seeds.log` |
| Second run of the committed seed | `flow/pnr.sh build/repeat 1` | passed | 33 min 28 s | `build/release/repeat.log` |
| Bitstream | `make bitstream` for both runs, `tools/release_record.py compare` | passed | 5 s | `build/release/bitstream.log` |
| Full-length runs | `make -o cases full` | passed | 3 h 52 min | `build/release/full.log` |
| Line coverage | `make -o cases coverage` | passed | 42 min 14 s | `build/release/coverage.log` |
| Netlist smoke test | `make -o cases -o synth netlist-smoke` | passed | 43 min 13 s | `build/release/netlist.log` |

## Test command

| Figure | Value |
|---|---|
| top-level testbench | 57 of 57 cases passed |
| `generated_r2_fields_256x64` on the R1 build | records differ from the model, as they must |
| listed misses, unlisted failures, listed but passing | 0, 0, 0 |
| self-tests of the checks | 92 of 92 as they must |
| planted faults | 3 caught, 0 missed |
| pins with pin and I/O standard | 145 |
| lint | both cell variants pass |
| after synthesis | 28,752 LUT4, 56,150 TRELLIS_FF, 149 DP16KD, 36 MULT18X18D |
| crossing bits through library cells | 1533 |
| clocks in the synthesized netlist | 7 |

Read from `build/release/test.log`, `build/tb/results/`. Excerpt in `runs/release-2.0/test.txt`.

## Search range and VERSION

| Figure | Value |
|---|---|
| search range of the synthesized netlist | R2 (`SEARCH_RELEASE` 2) |
| `VERSION` | 0x00020002 (release 2, range R2) |

Read from `build/release/version.log`. Excerpt in `runs/release-2.0/version.txt`.

## Ring protocol models

| Run | Result | States | Rules fired | Time | Error |
|---|---|---|---|---|---|
| messages | pass | 2,672,352 | 10,622,044 | 46 s |  |
| messages3 | pass | 4,623,272 | 18,662,861 | 38 s |  |
| pipeline | pass | 6,111,104 | 25,522,368 | 45 s |  |
| pipeline_progress | pass | 1,328,896 | 6,024,032 | 40 s |  |

Read from `build/release/model.log`. Excerpt in `runs/release-2.0/model.txt`.

## Four-state run

| Figure | Value |
|---|---|
| board cells | no unknown control output after reset |
| silicon cells | no unknown control output after reset |
| planted fault plant_cke | caught (sdram_cke) |
| planted fault plant_mode | caught (fifo phy mode) |

Read from `build/release/fourstate.log`. Excerpt in `runs/release-2.0/fourstate.txt`.

## Place and route

| Figure | Value |
|---|---|
| verdict | the committed seed and 3 other seeds met every check |
| time limit of each seed | 90 min of nextpnr |

Each clock's achieved frequency in MHz, its target and its slack:

| Seed | Verdict | core (50) | memory (125) | pixel 0 (74.25) | pixel 1 (74.25) | pixel 2 (74.25) | fifo (60) | reference (25) |
|---|---|---|---|---|---|---|---|---|
| 1 | met | 72.76 (+6.26 ns) | 145.92 (+1.15 ns) | 100.04 (+3.47 ns) | 104.42 (+3.89 ns) | 109.49 (+4.34 ns) | 91.27 (+5.71 ns) | 191.64 (+34.78 ns) |
| 2 | met | 77.01 (+7.01 ns) | 149.72 (+1.32 ns) | 93.98 (+2.83 ns) | 103.16 (+3.77 ns) | 102.52 (+3.71 ns) | 95.27 (+6.17 ns) | 208.94 (+35.21 ns) |
| 3 | met | 69.38 (+5.59 ns) | 140.41 (+0.88 ns) | 105.29 (+3.97 ns) | 116.17 (+4.86 ns) | 100.96 (+3.56 ns) | 95.90 (+6.24 ns) | 204.00 (+35.10 ns) |
| 4 | met | 73.69 (+6.43 ns) | 127.39 (+0.15 ns) | 101.81 (+3.65 ns) | 99.30 (+3.40 ns) | 104.21 (+3.87 ns) | 93.63 (+5.99 ns) | 205.13 (+35.12 ns) |

| Seed | Hold violations | Routed crossings | I/O budgets | Run time |
|---|---|---|---|---|
| 1 | 0 | 116 words, worst margin 2.02 ns | SDRAM setup 1.90 ns, hold 2.60 ns, read delay 3.10 to 4.70 ns in 1.8 to 6.1 ns, bridge 4.66 ns of 6.0 ns, within the budgets | 33 min 51 s |
| 2 | 0 | 116 words, worst margin 2.67 ns | SDRAM setup 1.90 ns, hold 2.60 ns, read delay 3.10 to 4.70 ns in 1.8 to 6.1 ns, bridge 4.21 ns of 6.0 ns, within the budgets | 36 min 37 s |
| 3 | 0 | 116 words, worst margin 2.85 ns | SDRAM setup 1.90 ns, hold 2.60 ns, read delay 3.10 to 4.70 ns in 1.8 to 6.1 ns, bridge 4.66 ns of 6.0 ns, within the budgets | 38 min 58 s |
| 4 | 0 | 116 words, worst margin 2.19 ns | SDRAM setup 1.90 ns, hold 2.60 ns, read delay 3.10 to 4.70 ns in 1.8 to 6.1 ns, bridge 4.21 ns of 6.0 ns, within the budgets | 36 min 2 s |

Device use on the committed seed:

| Cell | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB | 57,016 | 83,640 | 68.2 % |
| TRELLIS_FF | 55,968 | 83,640 | 66.9 % |
| DP16KD | 149 | 208 | 71.6 % |
| MULT18X18D | 36 | 156 | 23.1 % |
| TRELLIS_IO | 145 | 365 | 39.7 % |
| EHXPLLL | 1 | 4 | 25.0 % |
| IOLOGIC | 90 | 224 | 40.2 % |
| SIOLOGIC | 13 | 141 | 9.2 % |

Read from `build/release/seeds.log`, `build/pnr/seed1/timing.txt`, `build/pnr/seed1/crossings.txt`, `build/pnr/seed1/io_budget.txt`, `build/pnr/seed1/time.txt`, `build/pnr/seed2/timing.txt`, `build/pnr/seed2/crossings.txt`, `build/pnr/seed2/io_budget.txt`, `build/pnr/seed2/time.txt`, `build/pnr/seed3/timing.txt`, `build/pnr/seed3/crossings.txt`, `build/pnr/seed3/io_budget.txt`, `build/pnr/seed3/time.txt`, `build/pnr/seed4/timing.txt`, `build/pnr/seed4/crossings.txt`, `build/pnr/seed4/io_budget.txt`, `build/pnr/seed4/time.txt`. Excerpt in `runs/release-2.0/seeds.txt`.

## Second run of the committed seed

| Figure | Value |
|---|---|
| clocks against the first run | identical |

Each clock's achieved frequency in MHz, its target and its slack:

| Seed | Verdict | core (50) | memory (125) | pixel 0 (74.25) | pixel 1 (74.25) | pixel 2 (74.25) | fifo (60) | reference (25) |
|---|---|---|---|---|---|---|---|---|
| 1 | met | 72.76 (+6.26 ns) | 145.92 (+1.15 ns) | 100.04 (+3.47 ns) | 104.42 (+3.89 ns) | 109.49 (+4.34 ns) | 91.27 (+5.71 ns) | 191.64 (+34.78 ns) |

| Seed | Hold violations | Routed crossings | I/O budgets | Run time |
|---|---|---|---|---|
| 1 | 0 | 116 words, worst margin 2.02 ns | SDRAM setup 1.90 ns, hold 2.60 ns, read delay 3.10 to 4.70 ns in 1.8 to 6.1 ns, bridge 4.66 ns of 6.0 ns, within the budgets | 32 min 56 s |

Read from `build/release/repeat.log`, `build/repeat/pnr/seed1/timing.txt`, `build/repeat/pnr/seed1/crossings.txt`, `build/repeat/pnr/seed1/io_budget.txt`, `build/repeat/pnr/seed1/time.txt`. Excerpt in `runs/release-2.0/repeat.txt`.

## Bitstream

| Figure | Value |
|---|---|
| bitstream | `build/bitstream/paff_top.bit`, from seed 1 |
| size | 2,273,107 bytes |
| SHA-256 | `79c748ee2f162968f4ba4caabf6a0d63f0c03c97e69d3c904593d14ad5067309` |
| second run of the committed seed | identical bitstream |

Read from `build/release/bitstream.log`. Excerpt in `runs/release-2.0/bitstream.txt`.

## Full-length runs

| Figure | Value |
|---|---|
| cases | 8 passed, 0 failed |
| listed misses, unlisted failures, listed but passing | 0, 0, 0 |

| Case | Result | Simulated | Wall | Pictures per second under full capture | Bus cycles moving data, mean and lowest | Ring |
|---|---|---|---|---|---|---|
| `full_static` | passed | 239.1 ms | 40 min 43 s | 19.6 to 19.6 | 73.82 %, 70.35 % |  |
| `full_vertical` | passed | 341.1 ms | 56 min 5 s | 19.5 to 19.6 | 73.78 %, 70.35 % |  |
| `full_pan` | passed | 341.1 ms | 57 min 21 s | 19.5 to 19.6 | 73.78 %, 70.35 % |  |
| `full_cut` | passed | 341.1 ms | 56 min 44 s | 19.5 to 19.6 | 73.78 %, 70.35 % |  |
| `full_source` | passed | 290.1 ms | 48 min 55 s | 19.6 to 19.6 | 73.54 %, 72.00 % |  |
| `full_edges` | passed | 341.1 ms | 56 min 9 s | 19.5 to 19.6 | 73.78 %, 70.35 % |  |
| `full_ring` | passed | 1,872.8 ms | 3 h 43 min | 19.6 to 19.6 | 65.07 %, 60.77 % | pause at 21, resume at 25, missed 4 |
| `silicon_full_ring` | passed | 1,872.8 ms | 1 h 1 min | 19.6 to 19.6 | 65.07 %, 60.77 % | pause at 21, resume at 25, missed 4 |

Read from `build/release/full.log`. Excerpt in `runs/release-2.0/full.txt`.

## Line coverage

| Figure | Value |
|---|---|
| coverage cases: listed misses, unlisted failures, listed but passing | 0, 0, 0 |
| line coverage of rtl/ | 96.4 % (target 90 %) |
| annotate total, every point of a line hit | 94.00 % |

| Unit | Lines | Hit | Coverage |
|---|---|---|---|
| cells/board | 124 | 98 | 79.0 % |
| cells/common | 110 | 109 | 99.1 % |
| host | 786 | 742 | 94.4 % |
| lane | 1,432 | 1,392 | 97.2 % |
| mem | 1,445 | 1,409 | 97.5 % |
| port | 194 | 192 | 99.0 % |
| top | 111 | 107 | 96.4 % |
| total | 4,202 | 4,049 | 96.4 % |

Read from `build/release/coverage.log`. Excerpt in `runs/release-2.0/coverage.txt`.

## Netlist smoke test

| Figure | Value |
|---|---|
| smoke case | generated_static_256x64: passed (4334 us simulated, 3749879 steps, 175.5 s) |
| records per channel | 6, 6, 6 |
| netlist build and smoke case | 43 min 13 s |

Read from `build/release/netlist.log`. Excerpt in `runs/release-2.0/netlist.txt`.

## Not run or failed

Every step ran and passed.

The release does not run the planted faults of the models (`make -C models check-mutants`), the out-of-context runs (`make ooc`) or the growth check of the search units (`make growth`).
