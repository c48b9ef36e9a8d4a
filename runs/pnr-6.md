# Full-size place and route with the registered controller commands and the staged FIFO

Three netlists were routed at full size with `flow/pnr.sh` (router1 on a
static placement, the port regions of `flow/floorplan.py`, no
`--timing-allow-fail`), four seeds side by side with `make seeds` from a
worktree of each commit. A seed that misses a clock stops nextpnr with an
`ERROR: Max frequency` line after routing, so the figures of such a seed come
from the log and no hold check, report, routed checks or placement picture
exist for it.

| Netlist | Commit | Difference from the one before |
|---|---|---|
| H | 58ed04b | SDRAM controller with one registered candidate per command and issue flags in the first command stage (F of `runs/pnr-5.md` had the older controller) |
| I | 21b50cd | H with registered timer flags, the staged write data FIFO read through the block RAM output register, registered FIFO full flags and the completion token sum registered |
| J | 114089b | the RTL of I, synthesized again on another machine |

The report files and placement pictures of H and I were lost with the machine
they ran on, so their figures below come from the notes kept while they ran.
J has the RTL of I, and its seeds 2, 3 and 4 reproduced I figure for figure.

## Clocks

| Netlist | Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold | placement / routing |
|---|---|---|---|---|---|---|---|
| H | 1 | | | | | | stopped in `Strict legalising` after 30 minutes |
| H | 2 | | | | | | stopped in `Strict legalising` after 30 minutes |
| H | 3 | | 103.63 | | | | |
| H | 4 | | 113.49 | | | | |
| J | 1 | 67.51 | 101.95 | 105.26, 112.60, 109.13 | 96.19 | not run | 471 s / 996 s |
| J | 2 | 69.00 | 93.93 | 104.07, 114.09, 109.69 | 99.19 | not run | 588 s / 482 s |
| J | 3 | 71.14 | 131.77 | 93.01, 109.05, 107.20 | 100.11 | none | 432 s / 423 s |
| J | 4 | 64.67 | 85.40 | 105.91, 107.05, 105.15 | 99.95 | not run | 470 s / 690 s |

Seed 3 of J (and of I) meets every clock, the memory clock with 0.41 ns of
slack, with no hold violation, the routed crossing check clean (1,531 bits
through library cells) and the I/O check within its budgets. The committed
seed 1 misses the memory clock by 2.0 ns, so the release bar (the committed
seed and one of three others) is not met. Every other clock meets on every
seed, the pixel clocks with 2.7 ns of slack or more.

```
seed 3:  $glbnet$memory_clk  125.00  131.77  0.41
         hold violations: 0
         io_budget: every SDRAM and bridge pin registered in its I/O cell, routed figures within the budgets
seed 1:  ERROR: Max frequency for clock '$glbnet$memory_clk': 101.95 MHz (FAIL at 125.00 MHz)
```

![Placement of J, seed 3](pnr-6-placement-3.png)

## Memory paths

| Netlist, seed | Slack | Worst memory path |
|---|---|---|
| H, 3 and 4 | -1.65, -0.81 ns | `a_write` through `issue_write` to `a_finishing`, spread over x 81 to 121 with 8.4 ns of routing, and the controller reset from `controller_reset_sync` through an inverter LUT to the LSR of `fetch_keep` at (39, 64) |
| J, 1 | -1.81 ns | `a_write` through `issue_write`, `issue_read` and `a_finishing` to the enable of `command_pipe_bank`, 5 LUTs, 8.52 ns of routing, (117, 16) to (59, 25) and back to (114, 19) |
| J, 2 | -2.65 ns | `controller_reset_sync` at (26, 24) through the inverter LUT at (101, 21) to the LSR of `fetch_keep` at (31, 61), 9.62 ns of routing |
| J, 4 | -3.71 ns | `issue_read` through `a_finishing` to the enable of `command_pipe_bank`, 5 LUTs, 10.42 ns of routing, (123, 8) to (69, 35) and back to (119, 8) |

The misses are no longer in the arbiter or the FIFOs. Two causes remain.

The controller's `a_finishing` term is formed from the issue flags of the
same cycle and drives the enables of the command pipeline. The placer puts
the LUTs of this term anywhere between the lanes and the SDRAM pins on the
right edge, so a five-LUT path crosses the die twice. Forming `a_finishing`
one cycle ahead, as the issue flags already are, would end the path at a
register.

The memory reset leaves its synchronizer through an inverter LUT, because
the board flip-flops take only an active-high asynchronous reset. The LUT
drives every reset input of the controller from wherever the placer puts it.
A synchronizer with high stages and an inverted output removes the LUT, and
was committed as 9dddc31. It was reverted in 114089b before any run, because
a simulator that starts every flip-flop at zero then releases the resets
before the first clock edge (the controller's one-command assertion fired at
4 ns in every full-length case), and chained reset synchronizers failed the
crossing check with their first stage fed through logic. A reset tree with a
copy of the last stage near each group of consumers was not tried.

## Routability

Router1 finished every seed of J in 7 to 17 minutes. Two seeds of H stalled
in the static placer's strict legalisation and were stopped, while every seed
of J legalised within 10 minutes.

## Not run or not checked

* The fixes named above (`a_finishing` a cycle ahead, a reset tree without the
  inverter LUT) were not made, so no run shows their effect.
* The hold check, the routed crossing check and the I/O check ran on seed 3
  of J only, because nextpnr stops at the timing error on the others.
* The machine also ran seven full-length simulations during J, so the run
  times are not comparable with those of `runs/pnr-5.md`.
