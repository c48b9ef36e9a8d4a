# Release 1.0

Written by `tools/release_record.py` from the logs that `flow/release.sh` (`make release`) left in `build/release/`.

The release was built from a clean checkout of 5bd5c14b67ab5d4289331e0471a8cfad3da04960 with an empty build folder, starting 2026-12-23 08:36 UTC and taking 1 h 39 min.

The release failed, because these steps did not pass: place and route, second run of the committed seed, full-length runs. The last section says why.

The long steps take the synthesized netlist and the short cases that the test command built, so make is told not to remake them (`-o synth`, `-o cases`) while the place-and-route runs read them.

Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1), Project Trellis ecppack Version 1.4-12-ge821bcb, Verilator 5.046 2026-02-28 rev conda-forge build 0, Icarus Verilog version 13.0 (stable) (v13_0), rumur Rumur version v2025.02.02-1.

| Step | Command | Result | Time | Log |
|---|---|---|---|---|
| Test command | `make -j6 test` | passed | 6 min 30 s | `build/release/test.log` |
| Ring protocol models | `make model` | passed | 2 min 53 s | `build/release/model.log` |
| Four-state run | `make fourstate` | passed | 1 min 33 s | `build/release/fourstate.log` |
| Place and route | `make -o synth seeds SEED=1` | failed | 1 h 30 min | `build/release/seeds.log` |
| Second run of the committed seed | `flow/pnr.sh build/repeat 1` | failed | 36 min 48 s | `build/release/repeat.log` |
| Bitstream | `make bitstream` for both runs, `tools/release_record.py compare` | passed | 4 s | `build/release/bitstream.log` |
| Full-length runs | `make -o cases full` | failed | 1 h 5 min | `build/release/full.log` |
| Line coverage | `make -o cases coverage` | passed | 32 min 13 s | `build/release/coverage.log` |
| Netlist smoke test | `make -o cases -o synth netlist-smoke` | passed | 53 min 29 s | `build/release/netlist.log` |

## Test command

| Figure | Value |
|---|---|
| top-level testbench | 48 of 48 cases passed |
| listed misses, unlisted failures, listed but passing | 0, 0, 0 |
| self-tests of the checks | 49 of 49 as they must |
| planted faults | 3 caught, 0 missed |
| pins with pin and I/O standard | 145 |
| lint | both cell variants pass |
| after synthesis | 28,749 LUT4, 56,102 TRELLIS_FF, 149 DP16KD, 36 MULT18X18D |
| crossing bits through library cells | 1533 |
| clocks in the synthesized netlist | 7 |

Read from `build/release/test.log`. Excerpt in `runs/release-1.0/test.txt`.

## Ring protocol models

| Run | Result | States | Rules fired | Time | Error |
|---|---|---|---|---|---|
| messages | pass | 2,672,352 | 10,622,044 | 43 s |  |
| messages3 | pass | 4,623,272 | 18,662,861 | 32 s |  |
| pipeline | pass | 6,111,104 | 25,522,368 | 39 s |  |
| pipeline_progress | pass | 1,328,896 | 6,024,032 | 41 s |  |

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
| verdict | the committed seed is NOT MET and 0 other seeds met every check |
| time limit of each seed | 90 min of nextpnr |
| seed 1 | NOT MET, no routed crossing check, I/O budgets written, clocks and hold read with `flow/timing.py --allow-fail` from the report nextpnr wrote before it stopped, its log says `pnr: seed 1 NOT MET, nextpnr exited with status 1 in timing analysis after 2224 s, last progress: ERROR: Max frequency for clock '$glbnet$memory_clk': 119.95 MHz (FAIL at 125.00 MHz)` |
| seed 2 | NOT MET, no routed crossing check, I/O budgets written, clocks and hold read with `flow/timing.py --allow-fail` from the report nextpnr wrote before it stopped, its log says `pnr: seed 2 NOT MET, nextpnr exited with status 1 in timing analysis after 2026 s, last progress: ERROR: Max frequency for clock '$glbnet$memory_clk': 124.60 MHz (FAIL at 125.00 MHz)` |
| seed 3 | NOT MET, no routed timing, routed crossing check, I/O budgets written, its log says `pnr: seed 3 NOT MET, stopped at the time limit of 90 min in legalisation after 5400 s, last progress: Info: Strict legalising 56888 cells...` |
| seed 4 | NOT MET, no routed timing, routed crossing check, I/O budgets written, its log says `pnr: seed 4 NOT MET, stopped at the time limit of 90 min in legalisation after 5400 s, last progress: Info: Strict legalising 56888 cells...` |

Each clock's achieved frequency in MHz, its target and its slack:

| Seed | Verdict | core (50) | memory (125) | pixel 0 (74.25) | pixel 1 (74.25) | pixel 2 (74.25) | fifo (60) | reference (25) |
|---|---|---|---|---|---|---|---|---|
| 1 | NOT MET | 78.19 (+7.21 ns) | 119.95 (-0.34 ns, missed) | 100.93 (+3.56 ns) | 114.80 (+4.76 ns) | 89.31 (+2.27 ns) | 92.80 (+5.89 ns) | 210.17 (+35.24 ns) |
| 2 | NOT MET | 73.23 (+6.34 ns) | 124.60 (-0.03 ns, missed) | 93.79 (+2.81 ns) | 114.12 (+4.71 ns) | 86.72 (+1.94 ns) | 99.49 (+6.62 ns) | 206.74 (+35.16 ns) |
| 3 | NOT MET | not reached | not reached | not reached | not reached | not reached | not reached | not reached |
| 4 | NOT MET | not reached | not reached | not reached | not reached | not reached | not reached | not reached |

| Seed | Hold violations | Routed crossings | I/O budgets | Run time |
|---|---|---|---|---|
| 1 | 0 | not reached | not reached | 37 min 4 s |
| 2 | 0 | not reached | not reached | 33 min 46 s |
| 3 | not reached | not reached | not reached | 1 h 30 min |
| 4 | not reached | not reached | not reached | 1 h 30 min |

Device use on the committed seed:

| Cell | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB | 56,987 | 83,640 | 68.1 % |
| TRELLIS_FF | 55,920 | 83,640 | 66.9 % |
| DP16KD | 149 | 208 | 71.6 % |
| MULT18X18D | 36 | 156 | 23.1 % |
| TRELLIS_IO | 145 | 365 | 39.7 % |
| EHXPLLL | 1 | 4 | 25.0 % |
| IOLOGIC | 90 | 224 | 40.2 % |
| SIOLOGIC | 13 | 141 | 9.2 % |

Read from `build/release/seeds.log`, `build/pnr/seed1/timing-allow-fail.txt`, `build/pnr/seed1/time.txt`, `build/pnr/seed1.out`, `build/pnr/seed2/timing-allow-fail.txt`, `build/pnr/seed2/time.txt`, `build/pnr/seed2.out`, `build/pnr/seed3/time.txt`, `build/pnr/seed3.out`, `build/pnr/seed4/time.txt`, `build/pnr/seed4.out`. Excerpt in `runs/release-1.0/seeds.txt`.

## Second run of the committed seed

| Figure | Value |
|---|---|
| clocks against the first run | identical |

Each clock's achieved frequency in MHz, its target and its slack:

| Seed | Verdict | core (50) | memory (125) | pixel 0 (74.25) | pixel 1 (74.25) | pixel 2 (74.25) | fifo (60) | reference (25) |
|---|---|---|---|---|---|---|---|---|
| 1 | not met | 78.19 (+7.21 ns) | 119.95 (-0.34 ns, missed) | 100.93 (+3.56 ns) | 114.80 (+4.76 ns) | 89.31 (+2.27 ns) | 92.80 (+5.89 ns) | 210.17 (+35.24 ns) |

| Seed | Hold violations | Routed crossings | I/O budgets | Run time |
|---|---|---|---|---|
| 1 | 0 | not reached | not reached | 36 min 48 s |

Read from `build/release/repeat.log`, `build/repeat/pnr/seed1/timing-allow-fail.txt`, `build/repeat/pnr/seed1/time.txt`. Excerpt in `runs/release-1.0/repeat.txt`.

## Bitstream

| Figure | Value |
|---|---|
| bitstream | `build/bitstream/paff_top.bit`, from seed 1 |
| size | 2,273,107 bytes |
| SHA-256 | `b4787eff6b905a8de11b6811e1dc296b9b61c2d77f27686bacf1dccd7304d6a4` |
| second run of the committed seed | identical bitstream |

Read from `build/release/bitstream.log`. Excerpt in `runs/release-1.0/bitstream.txt`.

## Full-length runs

| Figure | Value |
|---|---|
| cases | 7 passed, 1 failed |
| listed misses, unlisted failures, listed but passing | 0, 1, 0 |

| Case | Result | Simulated | Wall | Pictures per second under full capture | Bus efficiency, mean and lowest | Ring |
|---|---|---|---|---|---|---|
| `full_static` | passed | 178.6 ms | 32 min 27 s | 27.6 to 28.3 | 89.46 %, 86.24 % |  |
| `full_vertical` | passed | 251.2 ms | 50 min 20 s | 27.4 to 28.3 | 89.45 %, 86.24 % |  |
| `full_pan` | passed | 251.2 ms | 50 min 7 s | 27.4 to 28.3 | 89.45 %, 86.24 % |  |
| `full_cut` | passed | 251.2 ms | 50 min 27 s | 27.4 to 28.3 | 89.45 %, 86.24 % |  |
| `full_source` | passed | 235.7 ms | 44 min 3 s | 27.7 to 28.3 | 87.09 %, 62.42 % |  |
| `full_edges` | passed | 251.2 ms | 49 min 21 s | 27.4 to 28.3 | 89.45 %, 86.24 % |  |
| `full_ring` | failed |  |  | not reached | not reached |  |
| `silicon_full_ring` | passed | 1,547.8 ms | 59 min 4 s | 28.2 to 28.3 | 82.87 %, 75.87 % | pause at 21, resume at 24, missed 3 |

Read from `build/release/full.log`. Excerpt in `runs/release-1.0/full.txt`.

## Line coverage

| Figure | Value |
|---|---|
| coverage cases: listed misses, unlisted failures, listed but passing | 0, 0, 0 |
| line coverage of rtl/ | 96.3 % (target 90 %) |
| annotate total, every point of a line hit | 94.00 % |

| Unit | Lines | Hit | Coverage |
|---|---|---|---|
| cells/board | 116 | 90 | 77.6 % |
| cells/common | 110 | 109 | 99.1 % |
| host | 786 | 742 | 94.4 % |
| lane | 1,432 | 1,392 | 97.2 % |
| mem | 1,389 | 1,353 | 97.4 % |
| port | 194 | 192 | 99.0 % |
| top | 109 | 105 | 96.3 % |
| total | 4,136 | 3,983 | 96.3 % |

Read from `build/release/coverage.log`. Excerpt in `runs/release-1.0/coverage.txt`.

## Netlist smoke test

| Figure | Value |
|---|---|
| smoke case | generated_static_256x64: passed (3099 us simulated, 2681482 steps, 132.5 s) |
| records per channel | 6, 6, 6 |
| netlist build and smoke case | 53 min 29 s |

Read from `build/release/netlist.log`. Excerpt in `runs/release-1.0/netlist.txt`.

## Not run or failed

* Place and route (failed): seed 1: NOT MET; pnr: seed 1 NOT MET, nextpnr exited with status 1 in timing analysis after 2224 s, last progress: ERROR: Max frequency for clock '$glbnet$memory_clk': 119.95 MHz (FAIL at 125.00 MHz); seed 2: NOT MET; pnr: seed 2 NOT MET, nextpnr exited with status 1 in timing analysis after 2026 s, last progress: ERROR: Max frequency for clock '$glbnet$memory_clk': 124.60 MHz (FAIL at 125.00 MHz); seed 3: NOT MET; pnr: seed 3 NOT MET, stopped at the time limit of 90 min in legalisation after 5400 s, last progress: Info: Strict legalising 56888 cells...; seed 4: NOT MET; pnr: seed 4 NOT MET, stopped at the time limit of 90 min in legalisation after 5400 s, last progress: Info: Strict legalising 56888 cells...
* Second run of the committed seed (failed): its log says `pnr: seed 1 NOT MET, nextpnr exited with status 1 in timing analysis after 2208 s, last progress: ERROR: Max frequency for clock '$glbnet$memory_clk': 119.95 MHz (FAIL at 125.00 MHz)`
* Full-length runs (failed): case full_ring: failed (no result line, crashed or timed out); listed misses: 0, unlisted failures: 1, listed but passing: 0

The release does not run the planted faults of the models (`make -C models check-mutants`), the out-of-context runs (`make ooc`) or anything of the second release.
