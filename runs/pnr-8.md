# Full-size place and route with the controller's input register

Six netlists were routed at full size with `flow/pnr.sh` (router1 on a
static placement, the port regions of `flow/floorplan.py`, no
`--timing-allow-fail`), four seeds side by side with `make seeds` from a
clean worktree of each commit. K is the committed netlist of `runs/pnr-7.md`.

| Netlist | Commit | Difference from K |
|---|---|---|
| K | 9b9ca6b | as in `runs/pnr-7.md` |
| P | 09ab1c3 | the SDRAM controller takes each burst into an input register ahead of slot B |
| Q | a3c9a40 | P with the arbiter of ada6a9f and the per-bank command flags of f29daf4 |
| V | 1d405e2 | P with the pause and resume events raised 32 core cycles after the ring report |
| W | 5655f92 | V with the capture FIFOs read through the block RAM's output register |
| X | 49fa8cc | W with the controller's input valid flag in two flops, one for the queue and one for slot B, and the popped capture FIFO word out of the port regions |

## Cause and fix

Every routed seed of K was limited by the burst queue's pop. `burst_ready` was
formed from slot B's valid flag in the controller next to the SDRAM pins, and
the pop drove the arbiter's `queue_free` next to the lanes, two nets of 2.4 to
3.3 ns. Registering `burst_ready` (M in `runs/pnr-7.md`) left slot B's
registers next to the arbiter with their enable still formed from controller
state, so the path crossed the die twice.

In P the controller takes each burst from the queue head into an input
register that is loaded whenever it is empty. `burst_ready` is the inverse of
its valid flag, and slot B loads from the input register when B is empty and
the controller runs. No path now holds both the queue head and the slot
state. A burst that finds B empty waits one cycle more, and the worst capture
service interval of the memory section grows from 432 to 526 cycles. Out of
context P meets 167 MHz on seeds 1, 3 and 4 (`runs/ooc-memory.md`, run 57).

Q adds back the arbiter and controller retimes that met the out-of-context
target on more seeds (run 58) but had missed the full device in L, M and N.
At full size Q is slower than P on the seeds that finished, so 1d405e2
returns the arbiter and controller to their form of P.

The top-level case `ring_full_resume` failed on P and Q. The resume event
named picture 22 while capture resumed at picture 23, because the core took
the event's count from the port's own count crossing, which trailed the ring
report by a few cycles after the changed burst timing. V raises pause and
resume events 32 core cycles after the ring report (interface document,
events), and the case passes.

V met every clock on seeds 2, 3 and 4 but missed the memory clock on the
committed seed 1, at 110.16 MHz. Its worst memory path has no logic at all:
the capture FIFO of port 2 read its block RAM without the output register, so
the word left the RAM 5.05 ns after the clock, and the RAM, at (78, 46), and
the capture writer's word register, at (22, 63), were 56 tiles apart (4.03 ns
of routing). The out-of-context runs of the memory subsystem never showed
this path, because the capture FIFOs belong to the ports. W reads each
capture FIFO through its output register into four staging registers (the
library FIFO with `OUTPUT_REGISTER` set), and the port holds the popped word
for the cycle after the read enable, so the capture writer sees the same
timing as before (specification, capture FIFO words). The port meets 99 MHz
out of context with the change on three seeds (`runs/ooc-port.md`), and the
top-level testbench passes all 47 cases.

W missed the memory clock on both seeds that routed, 1 and 3; seeds 2 and 4
stalled in the static placer's strict legalisation and were stopped after 72
minutes. On seed 1 the worst path was the one of Q, 4: the input register's
valid flag at (49, 67), next to the arbiter, through `burst_accept` in the
controller at (61, 5) and back, 3.89 and 4.09 ns of routing. The flag feeds
the queue's pop and, through `burst_accept`, its own next state, so one flop
placed anywhere between the arbiter and the pins has a path that crosses the
die twice. X keeps the flag in two flops with the same next state, one for
the pop (`in_valid_queue`) and one for slot B's load and `burst_accept`
(`in_valid`). Each path from a copy back to itself now crosses at most once.
A simulation check compares the two copies in every cycle, and the memory unit
tests catch a planted fault in the queue copy through it. X also keeps the
register of the popped capture FIFO word out of the port regions, because it
feeds the capture writer in the memory domain. On seed 3 of W the worst path
ran inside the controller, from the issue choice at (98, 35) through
`promote` at (119, 14) into the enable of a slot A register at (61, 36) that
the placer had pulled towards the write data path; X does not change it.

## Clocks

| Netlist | Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold | placement / routing |
|---|---|---|---|---|---|---|---|
| K | 1 | 74.56 | 125.57 | 124.49, 106.34, 93.46 | 104.14 | none | 2,378 s / 1,612 s |
| K | 3 | 73.88 | 126.47 | 116.73, 106.86, 94.66 | 89.32 | none | 2,184 s / 1,866 s |
| K | 4 | 67.90 | 127.23 | 122.23, 103.98, 97.31 | 97.82 | none | 2,259 s / 1,441 s |
| P | 1 | 68.75 | 130.60 | 93.79, 109.54, 100.14 | 93.76 | none | 4,254 s in all, router1 1,544 s |
| P | 2 | 73.74 | 140.39 | 90.42, 111.57, 98.30 | 85.08 | none | 4,339 s in all, router1 1,501 s |
| P | 3 | 73.31 | 142.98 | 95.94, 114.44, 100.43 | 89.59 | none | 4,357 s in all, router1 1,668 s |
| P | 4 | 71.33 | 125.03 | 111.94, 98.85, 109.71 | 103.21 | none | 4,147 s in all, router1 1,227 s |
| Q | 1 | | | | | | stopped in routing after about 3,044 s, 56,755 arcs left |
| Q | 2 | 74.55 | 133.33 | 105.44, 107.55, 94.62 | 91.81 | none | 4,406 s in all, router1 1,744 s |
| Q | 3 | 68.54 | 131.98 | 115.57, 111.77, 98.99 | 95.58 | none | 3,663 s in all, router1 1,223 s |
| Q | 4 | | 124.56 | | | not run | missed the memory clock, router1 3,001 s; the other clocks were not copied from its log before the machine was restarted |
| V | 1 | 73.54 | 110.16 | 83.40, 96.65, 83.31 | 98.59 | none | SA placement 490 s, router1 1,286 s, about 2,090 s in all |
| V | 2 | 74.39 | 128.16 | 100.74, 98.87, 82.57 | 98.11 | none | SA placement 658 s, router1 802 s, 1,765 s in all |
| V | 3 | 73.06 | 130.17 | 109.95, 109.17, 90.60 | 93.77 | none | SA placement 376 s, router1 630 s, 1,373 s in all |
| V | 4 | 67.04 | 134.03 | 106.12, 99.85, 88.16 | 94.26 | none | SA placement 468 s, router1 456 s, 1,241 s in all |
| W | 1 | 76.28 | 111.40 | 98.08, 110.98, 99.06 | 104.38 | none | SA placement 574 s, router1 1,055 s, about 1,930 s in all |
| W | 2 | | | | | | stopped in `Strict legalising` after 72 minutes |
| W | 3 | 77.35 | 118.61 | 91.79, 103.89, 96.84 | 103.64 | none | SA placement 736 s, router1 1,376 s, about 2,340 s in all |
| W | 4 | | | | | | stopped in `Strict legalising` after 72 minutes |
| X | 1 | 67.42 | 137.29 | 102.90, 109.60, 86.71 | 90.28 | none | SA placement 551 s, router1 609 s, 1,373 s in all |
| X | 2 | 69.09 | 137.49 | 110.23, 100.90, 91.62 | 91.52 | none | SA placement 436 s, router1 1,921 s, 2,590 s in all |
| X | 3 | | | | | | stopped in `Strict legalising` after 59 minutes, 62 minutes in all |
| X | 4 | | | | | | SA placement 553 s, stopped in routing after 4,878 s of router1, 35,834 arcs left |

Every seed of P met every clock, with no hold violation, the routed crossing
check within its bounds (114 words, worst margin 3.73 to 4.78 ns) and the I/O
check within its budgets. Q met on seeds 2 and 3 only. V met on seeds 2, 3
and 4 (crossing margins 4.53 to 5.12 ns, I/O within budgets) but missed the
memory clock on the committed seed 1 by 1.08 ns, with no hold violation. P and
Q ran on a machine that also ran out-of-context runs, the test command and a
full-length simulation; V ran beside one full-length simulation and one run
of the test command, so its run times are about a third of P's.

W missed the memory clock on seeds 1 and 3 by 0.98 and 0.43 ns, with no hold
violation, and its other two seeds stalled in placement. X, the committed
design, meets every clock on the committed seed 1 and on seed 2, with no hold
violation, the routed crossing check within its bounds (114 words, worst
margin 4.06 and 4.90 ns) and the I/O check within its budgets, so `make
seeds` passes on it (`seeds: the committed seed and 1 other seeds met every
check`). Seed 3 of X stalled in the static placer's strict legalisation. On
seed 4 router1 came down to 35,392 arcs left in 1,909 s and then made no
progress for 50 minutes, so it was stopped. The pixel clocks of X keep 1.94
to 4.40 ns of slack on both seeds, and the core clock 5.17 and 5.53 ns.

![Placement of X, seed 1, the committed seed of the committed design](pnr-8-placement-x1.png)

![Placement of V, seed 1, which missed the memory clock (drawn from its routed netlist)](pnr-8-placement-v1.png)

![Placement of W, seed 1, which missed the memory clock (drawn from its routed netlist)](pnr-8-placement-w1.png)

## Memory paths

| Netlist, seed | Slack | Worst memory path |
|---|---|---|
| P, 1 | 0.34 ns | acknowledge synchronizer of the offer crossing of lane 1 through the arbiter's ring pick into `winner_reclaim`, 8 LUTs |
| P, 2 | 0.88 ns | stage 1 of the memory reset synchronizer into the reset of the status crossing, one net of 4.27 ns |
| P, 3 | 1.01 ns | the arbiter's grant into the clock enable of the staging buffer write of capture writer 2, one net of 3.69 ns |
| P, 4 | 0.00 ns | as P, 1 |
| Q, 4 | -0.03 ns | the controller's input valid flag through `burst_accept` at (90, 17) and back to the input register at (53, 47), 2 LUTs, 7.15 ns of routing |
| V, 1 | -1.08 ns | block RAM output of the capture FIFO of port 2 at (78, 46), without its output register (5.05 ns), to the word register of capture writer 2 at (22, 63), no LUT, 4.03 ns of routing |
| V, 2 | 0.20 ns | the controller's `running` at (113, 20) through `burst_accept` at (91, 36) and the issue choice back at (120, 20) into `a_activate_ready`, 4 LUTs, 6.51 ns of routing |
| V, 3 | 0.32 ns | slot B's row register at (46, 28) through the row compare at (116, 20) into `b_row_equal`, 4 LUTs, 6.38 ns of routing |
| V, 4 | 0.54 ns | acknowledge synchronizer of the offer crossing of lane 0 at (52, 61) through the ring pick into `winner_reclaim` at (47, 68), 8 LUTs, 5.34 ns of routing |
| W, 1 | -0.98 ns | the controller's input valid flag at (49, 67) through `burst_accept` at (61, 5) and back, 2 LUTs, 3.89 and 4.09 ns nets |
| W, 3 | -0.43 ns | the issue choice at (98, 35) through `promote` at (119, 14) and the column-ready logic at (112, 33) into the enable of a slot A register at (61, 36), 2 LUTs, 7.55 ns of routing |
| X, 1 | 0.72 ns | stage 1 of the memory reset synchronizer at (8, 8) through one LUT at (28, 67) into the reset of the status crossing's synchronizer at (23, 89), 4.36 and 1.90 ns nets |
| X, 2 | 0.73 ns | acknowledge synchronizer of the offer crossing of lane 1 at (24, 71) through the ring pick into `winner_reclaim` at (26, 77), 8 LUTs, 5.14 ns of routing |

The input register of P took the burst queue's pop off every worst path: no
seed of P, V, W or X is limited by the path through `burst_ready` that limited
K. The input register's valid flag, however, feeds both the arbiter's pop and
slot B's load, and where the placer put it between the two the path crossed
the die twice (Q, 4 and W, 1). X keeps a copy of the flag for each side. The ring pick into
`winner_reclaim` (P, 1 and 4, V, 4) runs 8 LUTs deep between two registers
and meets on every seed that routed; a pick written for fewer LUT levels was
not made.

## Not run or not checked

* Seeds 2 and 4 of W and seed 3 of X stalled in the static placer's strict
  legalisation and were stopped after 59 to 72 minutes (README, known
  issues). Seed 1 of Q and seed 4 of X were stopped in routing, with 56,755
  and 35,834 arcs left.
* The routed crossing check and the I/O check ran only on seeds that routed
  without a timing error; for V, 1, W, 1 and W, 3 the clock figures and the
  hold count were read with `flow/timing.py --allow-fail` from the reports
  that nextpnr wrote before it stopped on the missed clock.
* The placement pictures of P and Q and the logs of Q, 4 were lost with the
  machine they ran on, before they were copied; their figures here are those
  written down while they ran. The worst paths of P are given as then read,
  without coordinates.
* P and Q ran on a loaded machine; V, W and X ran beside at most two
  full-length simulations, the test command, out-of-context runs and one
  coverage run, so their run times are not comparable with P's.
* The full-length `full_ring` case passed on the board cells at 1d405e2 and
  at 5655f92, the RTL of W (`runs/full-length.md`, launches 7 and 8); the RTL
  of X was run through the
  top-level testbench's 47 cases, the memory unit tests, the four-state run
  and the coverage cases, not through the full-length cases.
