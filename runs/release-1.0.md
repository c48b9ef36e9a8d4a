# Release 1.0

Written by `tools/release_record.py` from the logs that `flow/release.sh` (`make release`) left in `build/release/`.

The release was built from a clean checkout of 0835771039fe6565a4eab635f424c8a6c1256590 with an empty build folder, starting 2026-12-23 12:27 UTC and taking 2 h 54 min.

Every step passed.

The long steps take the synthesized netlist and the short cases that the test command built, so make is told not to remake them (`-o synth`, `-o cases`) while the place-and-route runs read them.

Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1), Project Trellis ecppack Version 1.4-12-ge821bcb, Verilator 5.046 2026-02-28 rev conda-forge build 0, Icarus Verilog version 13.0 (stable) (v13_0), rumur Rumur version v2025.02.02-1.

| Step | Command | Result | Time | Log |
|---|---|---|---|---|
| Test command | `make -j6 test` | passed | 7 min 19 s | `build/release/test.log` |
| Ring protocol models | `make model` | passed | 2 min 48 s | `build/release/model.log` |
| Four-state run | `make fourstate` | passed | 1 min 51 s | `build/release/fourstate.log` |
| Place and route | `make -o synth seeds SEED=1` | passed | 33 min 26 s | `build/release/seeds.log` |
| Second run of the committed seed | `flow/pnr.sh build/repeat 1` | passed | 28 min 17 s | `build/release/repeat.log` |
| Bitstream | `make bitstream` for both runs, `tools/release_record.py compare` | passed | 4 s | `build/release/bitstream.log` |
| Full-length runs | `make -o cases full` | passed | 2 h 44 min | `build/release/full.log` |
| Line coverage | `make -o cases coverage` | passed | 27 min 13 s | `build/release/coverage.log` |
| Netlist smoke test | `make -o cases -o synth netlist-smoke` | passed | 37 min 52 s | `build/release/netlist.log` |

## Test command

| Figure | Value |
|---|---|
| top-level testbench | 48 of 48 cases passed |
| listed misses, unlisted failures, listed but passing | 0, 0, 0 |
| self-tests of the checks | 49 of 49 as they must |
| planted faults | 3 caught, 0 missed |
| pins with pin and I/O standard | 145 |
| lint | both cell variants pass |
| after synthesis | 28,660 LUT4, 56,150 TRELLIS_FF, 149 DP16KD, 36 MULT18X18D |
| crossing bits through library cells | 1533 |
| clocks in the synthesized netlist | 7 |

Read from `build/release/test.log`. Excerpt in `runs/release-1.0/test.txt`.

## Ring protocol models

| Run | Result | States | Rules fired | Time | Error |
|---|---|---|---|---|---|
| messages | pass | 2,672,352 | 10,622,044 | 40 s |  |
| messages3 | pass | 4,623,272 | 18,662,861 | 34 s |  |
| pipeline | pass | 6,111,104 | 25,522,368 | 41 s |  |
| pipeline_progress | pass | 1,328,896 | 6,024,032 | 33 s |  |

Read from `build/release/model.log`. Excerpt in `runs/release-1.0/model.txt`.

## Four-state run

| Figure | Value |
|---|---|
| board cells | no unknown control output after reset |
| silicon cells | no unknown control output after reset |
| planted fault plant_cke | caught (sdram_cke) |
| planted fault plant_mode | caught (fifo phy mode) |

Read from `build/release/fourstate.log`. Excerpt in `runs/release-1.0/fourstate.txt`.

## Place and route

| Figure | Value |
|---|---|
| verdict | the committed seed and 3 other seeds met every check |
| time limit of each seed | 90 min of nextpnr |

Each clock's achieved frequency in MHz, its target and its slack:

| Seed | Verdict | core (50) | memory (125) | pixel 0 (74.25) | pixel 1 (74.25) | pixel 2 (74.25) | fifo (60) | reference (25) |
|---|---|---|---|---|---|---|---|---|
| 1 | met | 75.45 (+6.75 ns) | 130.36 (+0.33 ns) | 94.35 (+2.87 ns) | 118.19 (+5.01 ns) | 91.74 (+2.57 ns) | 99.05 (+6.57 ns) | 203.54 (+35.09 ns) |
| 2 | met | 62.96 (+4.12 ns) | 140.27 (+0.87 ns) | 98.02 (+3.27 ns) | 107.53 (+4.17 ns) | 90.96 (+2.47 ns) | 86.24 (+5.07 ns) | 204.67 (+35.11 ns) |
| 3 | met | 77.11 (+7.03 ns) | 132.75 (+0.47 ns) | 91.33 (+2.52 ns) | 107.08 (+4.13 ns) | 95.14 (+2.96 ns) | 93.04 (+5.92 ns) | 201.69 (+35.04 ns) |
| 4 | met | 74.22 (+6.53 ns) | 140.49 (+0.88 ns) | 107.26 (+4.15 ns) | 109.19 (+4.31 ns) | 98.25 (+3.29 ns) | 92.92 (+5.90 ns) | 217.58 (+35.40 ns) |

| Seed | Hold violations | Routed crossings | I/O budgets | Run time |
|---|---|---|---|---|
| 1 | 0 | 116 words, worst margin 3.99 ns | SDRAM setup 1.90 ns, hold 2.60 ns, read delay 3.10 to 4.70 ns in 1.8 to 6.1 ns, bridge 3.60 ns of 6.0 ns, within the budgets | 27 min 51 s |
| 2 | 0 | 116 words, worst margin 4.66 ns | SDRAM setup 1.90 ns, hold 2.60 ns, read delay 3.10 to 4.70 ns in 1.8 to 6.1 ns, bridge 3.60 ns of 6.0 ns, within the budgets | 33 min 5 s |
| 3 | 0 | 116 words, worst margin 4.29 ns | SDRAM setup 1.90 ns, hold 2.60 ns, read delay 3.10 to 4.70 ns in 1.8 to 6.1 ns, bridge 3.60 ns of 6.0 ns, within the budgets | 27 min 45 s |
| 4 | 0 | 116 words, worst margin 4.47 ns | SDRAM setup 1.90 ns, hold 2.60 ns, read delay 3.10 to 4.70 ns in 1.8 to 6.1 ns, bridge 3.60 ns of 6.0 ns, within the budgets | 27 min 9 s |

Device use on the committed seed:

| Cell | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB | 56,902 | 83,640 | 68.0 % |
| TRELLIS_FF | 55,968 | 83,640 | 66.9 % |
| DP16KD | 149 | 208 | 71.6 % |
| MULT18X18D | 36 | 156 | 23.1 % |
| TRELLIS_IO | 145 | 365 | 39.7 % |
| EHXPLLL | 1 | 4 | 25.0 % |
| IOLOGIC | 90 | 224 | 40.2 % |
| SIOLOGIC | 13 | 141 | 9.2 % |

Read from `build/release/seeds.log`, `build/pnr/seed1/timing.txt`, `build/pnr/seed1/crossings.txt`, `build/pnr/seed1/io_budget.txt`, `build/pnr/seed1/time.txt`, `build/pnr/seed2/timing.txt`, `build/pnr/seed2/crossings.txt`, `build/pnr/seed2/io_budget.txt`, `build/pnr/seed2/time.txt`, `build/pnr/seed3/timing.txt`, `build/pnr/seed3/crossings.txt`, `build/pnr/seed3/io_budget.txt`, `build/pnr/seed3/time.txt`, `build/pnr/seed4/timing.txt`, `build/pnr/seed4/crossings.txt`, `build/pnr/seed4/io_budget.txt`, `build/pnr/seed4/time.txt`. Excerpt in `runs/release-1.0/seeds.txt`.

## Second run of the committed seed

| Figure | Value |
|---|---|
| clocks against the first run | identical |

Each clock's achieved frequency in MHz, its target and its slack:

| Seed | Verdict | core (50) | memory (125) | pixel 0 (74.25) | pixel 1 (74.25) | pixel 2 (74.25) | fifo (60) | reference (25) |
|---|---|---|---|---|---|---|---|---|
| 1 | met | 75.45 (+6.75 ns) | 130.36 (+0.33 ns) | 94.35 (+2.87 ns) | 118.19 (+5.01 ns) | 91.74 (+2.57 ns) | 99.05 (+6.57 ns) | 203.54 (+35.09 ns) |

| Seed | Hold violations | Routed crossings | I/O budgets | Run time |
|---|---|---|---|---|
| 1 | 0 | 116 words, worst margin 3.99 ns | SDRAM setup 1.90 ns, hold 2.60 ns, read delay 3.10 to 4.70 ns in 1.8 to 6.1 ns, bridge 3.60 ns of 6.0 ns, within the budgets | 27 min 58 s |

Read from `build/release/repeat.log`, `build/repeat/pnr/seed1/timing.txt`, `build/repeat/pnr/seed1/crossings.txt`, `build/repeat/pnr/seed1/io_budget.txt`, `build/repeat/pnr/seed1/time.txt`. Excerpt in `runs/release-1.0/repeat.txt`.

## Bitstream

| Figure | Value |
|---|---|
| bitstream | `build/bitstream/paff_top.bit`, from seed 1 |
| size | 2,273,107 bytes |
| SHA-256 | `d224a68b2350d719e88fbdbea6d6f996df2be487ff18e1ccc151eaafe7c18027` |
| second run of the committed seed | identical bitstream |

Read from `build/release/bitstream.log`. Excerpt in `runs/release-1.0/bitstream.txt`.

## Full-length runs

| Figure | Value |
|---|---|
| cases | 8 passed, 0 failed |
| listed misses, unlisted failures, listed but passing | 0, 0, 0 |

| Case | Result | Simulated | Wall | Pictures per second under full capture | Bus efficiency, mean and lowest | Ring |
|---|---|---|---|---|---|---|
| `full_static` | passed | 178.6 ms | 26 min 26 s | 27.6 to 28.3 | 89.46 %, 86.24 % |  |
| `full_vertical` | passed | 251.2 ms | 36 min 19 s | 27.4 to 28.3 | 89.45 %, 86.24 % |  |
| `full_pan` | passed | 251.2 ms | 36 min 7 s | 27.4 to 28.3 | 89.45 %, 86.24 % |  |
| `full_cut` | passed | 251.2 ms | 36 min 27 s | 27.4 to 28.3 | 89.45 %, 86.24 % |  |
| `full_source` | passed | 235.7 ms | 33 min 41 s | 27.7 to 28.3 | 87.09 %, 62.42 % |  |
| `full_edges` | passed | 251.2 ms | 36 min 23 s | 27.4 to 28.3 | 89.45 %, 86.24 % |  |
| `full_ring` | passed | 1,547.8 ms | 2 h 36 min | 28.2 to 28.3 | 82.87 %, 75.87 % | pause at 21, resume at 24, missed 3 |
| `silicon_full_ring` | passed | 1,547.8 ms | 41 min 44 s | 28.2 to 28.3 | 82.87 %, 75.87 % | pause at 21, resume at 24, missed 3 |

Read from `build/release/full.log`. Excerpt in `runs/release-1.0/full.txt`.

## Line coverage

| Figure | Value |
|---|---|
| coverage cases: listed misses, unlisted failures, listed but passing | 0, 0, 0 |
| line coverage of rtl/ | 96.4 % (target 90 %) |
| annotate total, every point of a line hit | 94.00 % |

| Unit | Lines | Hit | Coverage |
|---|---|---|---|
| cells/board | 116 | 90 | 77.6 % |
| cells/common | 110 | 109 | 99.1 % |
| host | 786 | 742 | 94.4 % |
| lane | 1,432 | 1,392 | 97.2 % |
| mem | 1,445 | 1,409 | 97.5 % |
| port | 194 | 192 | 99.0 % |
| top | 111 | 107 | 96.4 % |
| total | 4,194 | 4,041 | 96.4 % |

Read from `build/release/coverage.log`. Excerpt in `runs/release-1.0/coverage.txt`.

## Netlist smoke test

| Figure | Value |
|---|---|
| smoke case | generated_static_256x64: passed (3099 us simulated, 2681482 steps, 112.6 s) |
| records per channel | 6, 6, 6 |
| netlist build and smoke case | 37 min 52 s |

Read from `build/release/netlist.log`. Excerpt in `runs/release-1.0/netlist.txt`.

## Not run or failed

Every step ran and passed.

The release does not run the planted faults of the models (`make -C models check-mutants`), the out-of-context runs (`make ooc`) or anything of the second release.
