# Full-size place and route with the early controller flags and the register-driven resets

Four netlists were routed at full size with `flow/pnr.sh` (router1 on a
static placement, the port regions of `flow/floorplan.py`, no
`--timing-allow-fail`), four seeds side by side with `make seeds` from a
worktree of each commit. J is the netlist of `runs/pnr-6.md`. A seed that
misses a clock stops nextpnr with an `ERROR: Max frequency` line after
routing, so its figures come from the log and it has no hold check, routed
checks or placement picture.

| Netlist | Commit | Difference from the one before |
|---|---|---|
| J | 114089b | as in `runs/pnr-6.md` |
| K | 9b9ca6b | SDRAM controller with its column and last-column flags registered a cycle ahead and the promotion enable without the finishing term, reset synchronizers that hold their stages high and drive every reset net from `sync_stage1`, `warm_reset` removed |
| L | ada6a9f | K with the arbiter's choices and requester fields formed a cycle ahead (`runs/ooc-memory.md`, runs 48 to 54) |
| M | 0cbf5c3 | L with the controller's `burst_ready` from a register |
| N | f29daf4 | M with the controller's activate, precharge, read and write flags registered per bank (`runs/ooc-memory.md`, run 56) |

## Causes and fixes

At J the memory clock missed on seeds 1, 2 and 4. Two causes were read from
the reports. The controller's `a_finishing` term was formed from the issue
flags of the same cycle and drove the enables of the burst slot registers,
five LUTs spread between the lanes and the SDRAM pins. The memory reset left
its synchronizer through an inverter LUT, because the board flip-flops take
only an active-high asynchronous reset.

In K the controller registers `go_column` and `go_finish` with the other
candidates. A column command only follows a cycle without a command or a
promotion, so the last-column flag is the same in the candidate's cycle and
at the issue, and `a_finishing` is one LUT from two registers. A promotion
needs slot A empty and so never meets a column command, and the slot
registers load on the promotion alone. A simulation check in the controller
compares both flags with their former form in every cycle, and the memory unit
tests stop on it with a planted fault (`plant-finish-ahead`).

The reset synchronizer's stages now hold the reset high and its output is
their inverse, so synthesis cancels the inversion in front of every reset
input and `sync_stage1` drives the reset net itself. The stages start high,
because a simulator that starts at zero sees no edge on a reset held from
time zero (the cause of the revert in 114089b). The host link samples the
other side's reset high-true for the same reason, which cleared the two
crossing-check failures of the chained form. Synthesis of K gives 28,297
LUT4 and 55,377 flip-flops, and the eight largest reset nets (300 to 5,789
reset inputs each) are driven by `sync_stage1` registers.

```
K seed 1:  $glbnet$memory_clk   125.00   125.57   0.04
           hold violations: 0
           crossings: 114 words checked against their bounds, worst margin 4.0 ns
           io_budget: every SDRAM and bridge pin registered in its I/O cell, routed figures within the budgets
```

## Clocks

| Netlist | Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold | placement / routing |
|---|---|---|---|---|---|---|---|
| J | 1 | 67.51 | 101.95 | 105.26, 112.60, 109.13 | 96.19 | not run | 471 s / 996 s |
| J | 2 | 69.00 | 93.93 | 104.07, 114.09, 109.69 | 99.19 | not run | 588 s / 482 s |
| J | 3 | 71.14 | 131.77 | 93.01, 109.05, 107.20 | 100.11 | none | 432 s / 423 s |
| J | 4 | 64.67 | 85.40 | 105.91, 107.05, 105.15 | 99.95 | not run | 470 s / 690 s |
| K | 1 | 74.56 | 125.57 | 124.49, 106.34, 93.46 | 104.14 | none | 2,378 s / 1,612 s |
| K | 2 | | | | | | stopped in `Strict legalising` after 80 minutes |
| K | 3 | 73.88 | 126.47 | 116.73, 106.86, 94.66 | 89.32 | none | 2,184 s / 1,866 s |
| K | 4 | 67.90 | 127.23 | 122.23, 103.98, 97.31 | 97.82 | none | 2,259 s / 1,441 s |
| L | 1 | 70.31 | 114.17 | 85.24, 126.01, 111.16 | 85.90 | not run | 1,289 s / 1,865 s |
| L | 2 | | | | | | stopped in routing after 41 minutes, 92,148 arcs left |
| L | 3 | 74.63 | 121.30 | 83.06, 106.09, 99.78 | 94.42 | not run | 1,327 s / 2,731 s |
| L | 4 | | | | | | stopped in `Strict legalising` after 55 minutes |
| M | 1 | 74.91 | 116.60 | 111.25, 111.88, 95.84 | 87.49 | not run | 1,403 s / 2,264 s |
| M | 2 | 66.80 | 116.44 | 104.46, 110.36, 116.92 | 90.47 | not run | 1,753 s / 1,512 s |
| M | 3 | 74.31 | 126.15 | 102.63, 104.40, 101.58 | 91.08 | none | 1,641 s / 1,779 s |
| M | 4 | 74.24 | 117.95 | 105.82, 112.38, 87.48 | 84.99 | not run | 1,458 s / 1,789 s |
| N | 1 | 66.57 | 124.19 | 86.51, 108.53, 100.34 | 94.64 | not run | 1,296 s / 1,869 s |
| N | 2 | | | | | | stopped in `Strict legalising` after 60 minutes |
| N | 3 | | | | | | stopped in routing after 36 minutes, 106,375 arcs left |
| N | 4 | | | | | | stopped in `Strict legalising` after 60 minutes |

K meets every clock on the committed seed 1 and on seeds 3 and 4, with no
hold violation, the routed crossing check clean (1,531 bits, 114 words within
their bounds) and the I/O check within its budgets on each. The memory clock
has 0.04 to 0.14 ns of slack. Seed 2 stalled in the static placer's strict
legalisation, as two seeds of H did, and was stopped. The placement and
routing times of K are several times those of J, because the machine
ran the four seeds of K beside four out-of-context runs, the top-level
testbench and a full-length simulation.

![Placement of K, seed 1](pnr-7-placement-k1.png)

![Placement of M, seed 3](pnr-7-placement-m3.png)

![Placement of N, seed 1, which missed the memory clock (drawn from its routed netlist)](pnr-7-placement-n1.png)

## Memory paths

| Netlist, seed | Slack | Worst memory path |
|---|---|---|
| K, 1 | 0.04 ns | controller `running` at (121, 52) through `burst_ready` and `queue_pop` to the arbiter's `queue_free` at (27, 60), 3 LUTs, 6.67 ns of routing |
| K, 3 | 0.09 ns | the same path, (103, 27) to (47, 66), 6.61 ns of routing |
| K, 4 | 0.14 ns | the same path, (118, 20) to (55, 53), 6.57 ns of routing |
| L, 1 | -0.76 ns | the same path, (116, 8) to (63, 73), 7.47 ns of routing |
| L, 3 | -0.24 ns | controller `running` at (119, 49) through `queue_pop` in the arbiter at (79, 60) and back into the controller's slot enables at (117, 60), 7.16 ns of routing |
| M, 1 | -0.58 ns | read enable of the capture FIFO of port 2, formed at (15, 48) next to the port and taken to its block RAM at (87, 46), 6.99 ns of routing |
| M, 2 | -0.59 ns | registered `burst_ready` at (65, 42) through `queue_pop` at (54, 43) to (114, 43) and back into a slot B enable at (54, 43), 7.71 ns of routing |
| M, 3 | 0.07 ns | the capture FIFO read enable of port 2, (15, 47) to (69, 46), 6.34 ns of routing |
| M, 4 | -0.48 ns | a controller register at (88, 49) through `promote` at (104, 24) into `a_last_command` at (82, 61), 7.19 ns of routing |
| N, 1 | -0.05 ns | registered `burst_ready` at (53, 54) through `queue_pop` at (58, 51) to (115, 51) and back into a slot B enable at (58, 51), 7.18 ns of routing |

Neither cause of J appears in K. The limit is now the burst queue's pop,
taken from the controller's `burst_ready` at the SDRAM pins into the
registered `queue_free` of the arbiter next to the lanes, two nets of 2.4 to
3.3 ns each. The arbiter change of L does not touch this path, and L misses
on both seeds that routed, by 0.76 and 0.24 ns. Seeds 2 and 4 of L were
stopped once seed 1 had shown the cause, to free the machine for the next
run.

In M the registered `burst_ready` removed the first of the two long nets, but
the slot B registers of the controller, which take the queue head, are
placed next to the arbiter, and their enable still combines the pop with
controller state at the pins, so the path crosses the die twice between two
registers (M, 2 and N, 1). The other misses of M are spread: the capture FIFO
read enable of port 2 to a block RAM 70 tiles away, and the promotion into
`a_last_command`. The per-bank flags of N raised the out-of-context figures
(`runs/ooc-memory.md`, run 56) but did not change these paths. Each of L, M
and N missed the memory clock on the committed seed, by 0.05 to 0.76 ns,
while K met it on three seeds. The arbiter and the controller were therefore
returned to their form of 9b9ca6b in 62db93a, whose RTL is that of K, so the
figures of K are those of the committed design.

The next fix the reports point to is a register slice on the burst interface
between the arbiter's queue and the controller's slot B, so that no path
holds both the queue head next to the lanes and the slot state at the SDRAM
pins. It changes the burst latency and the ring pipeline model, and it was
not made.

## Not run or not checked

* Seed 2 of K, seed 4 of L and seeds 2 and 4 of N stalled in the static
  placer's strict legalisation for 55 to 80 minutes and were stopped.
  Seed 2 of L and seed 3 of N were stopped in routing. The cause of the
  stall was not found. It hit four of sixteen seeds here and two of eight in
  `runs/pnr-6.md`.
* The hold check, the routed crossing check and the I/O check ran only on
  seeds that routed without a timing error (K 1, 3, 4 and M 3).
* The machine ran three to four runs of this record at once beside a
  full-length simulation, so the run times are not comparable with those of
  `runs/pnr-6.md`.
* The design of 62db93a was not placed again, and its netlist is that of K
  only by the RTL being equal (`git diff 9b9ca6b 62db93a -- rtl` is empty).

