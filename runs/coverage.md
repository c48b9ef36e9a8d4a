# Line coverage of the top-level testbench

The top-level testbench is built with Verilator line coverage
(`--coverage-line`) on the board cell list, and every design case of
`tests/tb` is run once. The counts are merged with `verilator_coverage` and
reported per unit and per file of `rtl/`. The release target is 90 % of the
lines. The run is

```
sh tests/coverage/run.sh
```

It needs the generated cases in `build/cases` (`make cases`). The coverage
build is the testbench's own `device` build with a design list that adds
`--coverage-line` and a hook, because its make file takes no extra flags. The
hook (`tests/coverage/coverage_hook.sv`, bound into `paff_top`) writes the
counts of a case to the file named by `+coverage_file` when the testbench calls
`final` on the model, so failed cases are counted too. A case that crashes or
times out leaves no counts and fails the run.

A line counts as covered when any coverage point on it was hit in any
instance, as in the lcov export of `verilator_coverage` (`-write-info`). The
total of `verilator_coverage --annotate` is also printed. It counts a line
only when every point on it was hit, so it reads lower. Files that have no
coverage point in the board build are not listed: `ecp5_primitives.sv` (read
for synthesis only), `cell_clock_gate.sv`, `cell_clock_divider.sv` and
`paff_sdram_phy.sv` (continuous assignments and instances only). The silicon
cells are not built by the testbench and are not measured.

## Result at 49fa8cc

Commit 49fa8cc (the capture FIFOs read through their output registers and the
controller's input valid flag in two flops), 36 design cases, all passed, on
a machine running place-and-route seeds and two full-length simulations
(707 s with six cases at a time, the coverage build 164 s of it):

| Unit | Lines | Hit | Coverage |
|---|---|---|---|
| cells/board | 122 | 96 | 78.7 % |
| cells/common | 103 | 102 | 99.0 % |
| host | 786 | 742 | 94.4 % |
| lane | 1,432 | 1,391 | 97.1 % |
| mem | 1,321 | 1,285 | 97.3 % |
| port | 194 | 192 | 99.0 % |
| top | 84 | 81 | 96.4 % |
| total | 4,042 | 3,889 | 96.2 % |

```
Total coverage (3821/4042) 94.00%
branch points       4897    4349     88.8%
PASS line coverage 96.2%
```

## Result at 1d405e2

Commit 1d405e2 (the controller's input register and the delayed pause and
resume events), 36 design cases, all passed, on a machine running four
place-and-route seeds and one full-length simulation (1,045 s with six cases
at a time, the coverage build 369 s of it):

| Unit | Lines | Hit | Coverage |
|---|---|---|---|
| cells/board | 122 | 95 | 77.9 % |
| cells/common | 103 | 102 | 99.0 % |
| host | 786 | 742 | 94.4 % |
| lane | 1,432 | 1,391 | 97.1 % |
| mem | 1,316 | 1,280 | 97.3 % |
| port | 191 | 189 | 99.0 % |
| top | 84 | 81 | 96.4 % |
| total | 4,034 | 3,880 | 96.2 % |

```
Total coverage (3815/4034) 94.00%
branch points       4862    4313     88.7%
PASS line coverage 96.2%
```

Both totals meet the target. The new lines of the controller's input register
and of the event delay in `paff_top` are all hit. The lines not hit in the
board cells, among them 8 of the 10 lines of `ecp5_primitives.sv`, were not
read from the annotated sources for this record.

## Result at 930bef0

Commit 930bef0 (the RTL of 9b9ca6b), 36 design cases, all passed, on a
machine running one full-length simulation (1,718 s with four cases at a
time, the coverage build 301 s of it):

| Unit | Lines | Hit | Coverage |
|---|---|---|---|
| cells/board | 122 | 95 | 77.9 % |
| cells/common | 103 | 102 | 99.0 % |
| host | 786 | 742 | 94.4 % |
| lane | 1,432 | 1,391 | 97.1 % |
| mem | 1,302 | 1,266 | 97.2 % |
| port | 191 | 189 | 99.0 % |
| top | 76 | 73 | 96.1 % |
| total | 4,012 | 3,858 | 96.2 % |

```
Total coverage (3793/4012) 94.00%
branch points       4851    4302     88.7%
PASS line coverage 96.2%
```

Both totals meet the target. The board cells fell from 103 to 95 lines hit
and the port from 191 to 189, and `rtl/cells/board/ecp5_primitives.sv` is now
listed with 2 of 10 lines. Which lines these are was not read from the
annotated sources for this record.

## Result at 5330cf9

Commit 5330cf9 (the RTL of 5ec21f6), 36 design cases, all passed, on a
machine running other jobs (2,931 s with six cases at a time):

| Unit | Lines | Hit | Coverage |
|---|---|---|---|
| cells/board | 122 | 103 | 84.4 % |
| cells/common | 84 | 83 | 98.8 % |
| host | 786 | 742 | 94.4 % |
| lane | 1,432 | 1,391 | 97.1 % |
| mem | 1,274 | 1,240 | 97.3 % |
| port | 191 | 191 | 100.0 % |
| top | 79 | 76 | 96.2 % |
| total | 3,968 | 3,826 | 96.4 % |

```
Total coverage (3761/3968) 94.00%
branch points       4734    4360     92.1%
PASS line coverage 96.4%
```

Both totals meet the target. The trace unit (`rtl/host/paff_trace.sv`) now
has 130 of its 131 lines covered, against 49.6 % before its top-level cases,
and the result mover 167 of 172. The line never reached in the trace unit is
the `default` of its state machine. The worst-covered files:

| File | Lines | Hit | Coverage | Lines not reached |
|---|---|---|---|---|
| `rtl/cells/board/cell_sad_column.sv` | 30 | 16 | 53.3 % | the function that computes the LUT contents, which runs at elaboration only |
| `rtl/mem/paff_memory_registers.sv` | 74 | 51 | 68.9 % | bus counter and window registers, reads of the debug registers, a debug access during a memory reset |
| `rtl/mem/paff_bus_counters.sv` | 33 | 25 | 75.8 % | the end of a counter window |
| `rtl/lane/paff_channel_registers.sv` | 77 | 63 | 81.8 % | `RING_RESUME` values outside 1 to 21, reads of the kernel, lambda, weight and lane registers, `RING_STATUS` during a memory reset |
| `rtl/host/paff_register_master.sv` | 45 | 37 | 82.2 % | unmapped and time-out answers |

The reasons given for the other four files were read from the annotated
sources of the earlier run and not checked again line by line. The annotated sources are written to `build/coverage/annotated`.

## Earlier result

Commit f6a5695, 26 design cases: 93.8 % (3,465 of 3,696 lines), annotate
total 91.0 %, trace unit 49.6 %.

## First run

The first run, on commit abfd47d, gave 64.1 % (the annotate
total 58.0 %). Every design case then stopped at 204.7 us with `MODE to the
extended mode register, which is not modeled`, because the SDRAM
controller's MODE command carried the unreset bank of its burst slot (see the
four-state run record), so only the start-up and the first register accesses
were covered. The MODE bank was fixed in `rtl/mem` before the second run.

| Run | Cases passed | Line coverage | Annotate total |
|---|---|---|---|
| abfd47d | 0 of 21 | 64.1 % | 58.0 % |
| f6a5695 | 26 of 26 | 93.8 % | 91.0 % |

## Time

The coverage build takes 130 s. The cases take 210 s two at a time, the
longest being `ring_reclaim_reads` and `ring_full_resume` at about 50 s each.
The whole run took 340 s with two jobs.

## Run of 1518a9e (2.1, core reset on a global network, FIFO fetch flag)

`sh tests/coverage/run.sh` in a clone of main at 1518a9e, whose coverage
build was made at 385ff02 (the same RTL and testbench), three cases at a
time at a lower priority, beside a clean-clone `.ci/run` and the memory
subsystem out of context: the run failed after 3,352 s, because
`ring_reclaim_reads` and `ring_full_resume` wrote no coverage data. Each
was stopped at the case limit of 900 s of wall time (`CASE_TIMEOUT`); the
run at 385ff02, beside eight place-and-route seeds, failed on the same two. Run
alone afterwards with the same coverage build on a quiet machine, they
passed in 479 and 486 s. Their data merged with that of the other 51 cases,
by the script's own merge and report commands, gives:

| Run | Cases passed | Line coverage | Branch points |
|---|---|---|---|
| 1518a9e | 53 of 53 (2 rerun alone) | 96.7 % (4,239 of 4,382) | 90.4 % (4,773 of 5,278) |

The two ring cases simulate 21.6 and 22.7 ms each, and on the device build
of the test command they took 374 to 574 s with the load, so on a loaded
machine the coverage build needs more than the case limit for them.
