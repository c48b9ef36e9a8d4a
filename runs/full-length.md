# Full-length runs at 1920 x 1080

The full-length cases of the top-level testbench (`tests/tb/cases_full.cpp`,
run by `make full`) drive `paff_top` with the board cells at 1920 x 1080, with
the 1080i line and field timing of SMPTE 274M on all three ports, the drifting
pixel clocks of the testbench and the model comparison on every record. The
tables below come from the third launch, on commit e4a708b (the RTL of abf4360
with the testbench of e4a708b), and the section on launch 4 repeats them on
114089b. Each launch built the device testbench with
`make -C tests/tb device` in a worktree of its commit and ran one case to a
process, on a machine shared with other jobs (load 30 to 45 on 15 cores).

| Launch | Commit | Cases | Outcome |
|---|---|---|---|
| 1 | testbench files of 89dffa7 on the RTL of deaf37c | all but `full_edges` | stopped at 10 to 50 ms of simulated time, `full_ring` because it cannot finish, the rest for speed |
| 2 | 89dffa7 (RTL of 8924a89) | all seven | `full_static` failed at 140.5 ms on a testbench time-out, the others were stopped at 20 to 80 ms |
| 3 | e4a708b (RTL of abf4360) | all seven | six passed, `full_ring` stopped after its first part |
| 4 | 114089b | all seven, and `full_ring` on the silicon cells | six passed on the board cells, `full_ring` passed on the silicon cells |
| 5 | 74166ba (RTL of 114089b) | `full_ring` on the board cells | stopped at 1,460.2 ms, before its verdict |
| 6 | 963fb68 (RTL of 9b9ca6b) | `full_ring` on the board cells | ended at about 680 ms by a restart of the machine |
| 7 | 1d405e2 | `full_ring` on the board cells | passed, 1,547.8 ms in 12,605 s |
| 8 | 5655f92 | `full_ring` on the board cells | passed, 1,547.8 ms in 12,623 s |
| release 2 | 5bd5c14 | all seven, and `full_ring` on the silicon cells (`make release`) | `full_ring` on the board cells stopped at 210 ms, the rest passed |
| release 3 | 0835771 | all seven, and `full_ring` on the silicon cells (`make release`) | all eight passed, `full_ring` on the board cells in 9,372 s on two threads (`runs/release-1.0.md`) |

## Simulation speed and plan

| Run | Processes | Simulated | Wall | Speed |
|---|---|---|---|---|
| launch 1, capture only | five in one shell session, about 0.33 core each | 20.2 ms | 1,048 s | 19 us/s |
| launch 3, capture only | one a session, one core each | 30.2 ms | 468 s | 65 us/s |
| launch 3, capture and lanes | one a session, one core each | 100 ms (30.2 to 130.2) | 1,644 s | 61 us/s |
| launch 3, `full_vertical` whole | one a session, one core each | 251.5 ms | 4,247 s | 59 us/s |

On the loaded machine the kernel shares the processor between sessions first,
so the five cases of launch 1 shared about one and a half cores. From launch 2
on, each case was started in its own session, which gives it a whole core.

A picture period is 1,125 x 2,200 clocks (33.33 ms), and a lane takes about
35.3 ms a picture, so a sequence case of `N` pictures simulates about
`33.3 + 35.5 N` ms. That is 0.18 s for the four pictures of
`static_1920x1080` and 0.25 s for the six-picture cases, 50 to 70 minutes each
at 60 us/s. All six sequence cases fit side by side in the 2.5 hours planned.

`full_ring` holds lane 0 (`LANE_CONTROL` 0) while all three ports capture, so
its ring fills in 21 picture periods (0.70 s). A lane that is only 2 ms a
picture slower than its port would need over 12 s of capture to fill it.
After the pause the lane reads two slots (71 ms), capture resumes, and the
lane works through its backlog of 22 pictures (0.78 s) before the resumed
record arrives. The case simulates about 1.55 s, or 7.2 hours at 60 us/s, which
did not fit, so only its first part was run (see Ring).

## Lane rate

The record's cycle field of every picture analyzed while all three ports
captured, in `full_vertical`. `full_pan`, `full_cut` and `full_edges` give
exactly the same counts, and `full_static` and `full_source` the same up to
the pictures they have, because the lane's timing does not depend on the
picture content.

| Lane | Records under full capture | Lane cycles | Pictures per second at 50 MHz | Record spacing when backlogged |
|---|---|---|---|---|
| 0 | 4 of 6 | 1,764,747 to 1,764,831 | 28.3 | 35.30 ms |
| 1 | 4 of 6 | 1,764,761 to 1,783,223 | 28.2 | 35.30 ms |
| 2 | 4 of 6 | 1,781,935 to 1,864,151 | 27.4 | 36.50 ms |

Against the budget of 5,000,000 cycles (ten pictures per second) and the aim
of 4,000,000, the slowest picture takes 1.86 M, so every lane meets both
with a margin of more than two. The search alone takes 1,762,560 cycles, and
the bus waits add up to 101,591 cycles (5.8 %), most of them on lane 2. With
only lanes 1 and 2 running (`full_ring`) lane 2 waits at most 20,927 cycles,
and the last picture, analyzed after the ports stopped, takes 1,764,727 to
1,764,791 cycles. At the end of every passing case `LANE_CYCLES` of each
channel equals the cycle field of its last record.

```
  lane 0: 4 of 6 records under full capture, lane cycles 1764747 to 1764831, mean 1764781 (28.3 pictures/s at 50 MHz, aim 4000000)
  lane 2: 4 of 6 records under full capture, lane cycles 1781935 to 1864151, mean 1823464 (27.4 pictures/s at 50 MHz, aim 4000000)
  lane 2: 3 back-to-back record intervals, mean 36.50 ms (27.4 pictures/s)
```

## Bus efficiency

`BUS_WINDOW` is set to 1,250,000 cycles (10 ms). A window counts as steady
when every source sent video on all of its 1 ms ticks and every lane was busy
at both of its ends. Figures from `full_vertical`:

| Traffic | Windows | `BUS_DATA_CYCLES` / `BUS_CYCLES` | SDRAM pins |
|---|---|---|---|
| capture only (0 to 30 ms) | 3 | 36.10 to 38.87 % | 36.11 to 38.87 % |
| capture and three lanes, steady | 16 | 86.34 to 91.63 %, mean 89.42 % | 86.66 to 91.99 % |
| three lanes after the ports stop | 4 | 52.40 to 53.38 % | 52.44 to 53.40 % |

The steady mean of 89.4 % is well above the 56.8 % that ten pictures per
second need and the 61.7 % of the 4.0 M aim. At 28 pictures per second the
lanes ask for 3 x 28.3 x 3,118,080 B = 265 MB/s besides the 186.6 MB/s of
capture, 90 % of the peak, so the bus runs close to its limit and the lanes
wait on it for up to 5.8 % of their cycles. The share is therefore a fair
measure of the controller's efficiency on this mix, and the best windows
(91.63 %) match the 91.6 % derived in the memory section and the 92.6 % of the
unit testbench.

```
80.2 ms: bus 91.50 % (pins 91.90 %), lanes busy 111, steady, 1262 s wall
110.2 ms: bus 87.02 % (pins 87.35 %), lanes busy 111, steady, 1773 s wall
  bus: 16 steady windows of 1250000 cycles, efficiency 89.42 % mean, 86.34 % lowest (needed 56.8 %, aim 61.7 %)
```

In `full_source` the window ending at 110.2 ms counts as steady at 62.43 %,
because the lanes had nothing to take between the end of picture 1 and the
end of picture 3 (picture 2 was broken by the clock loss) but were busy at
both ends of the window. Its steady mean is 86.88 %. Sampling `LANE_STATUS`
on every tick would keep such windows out.

With the lanes running, the words counted at the SDRAM model's pins exceed
`BUS_DATA_CYCLES` by 0.32 to 0.40 points. The register leaves out masked and
dropped words of a column command and the model counts them, but which bursts
carry such words was not traced. The case accepts a register value up to 1
point below the pins and never above them.

## Sequences

Every record matched the model field by field, and every channel's list of
analyzed pictures (source, count, missed) equals `analyzed.txt`. No picture
was missed while the rings had room, and no channel paused.

| Case | Pictures sent | Records per channel | Field pair | Simulated | Wall | Result |
|---|---|---|---|---|---|---|
| `full_static` | 4 | 4 | 0 | 178.6 ms | 2,964 s | passed |
| `full_vertical` | 6 | 6 | 5 | 251.5 ms | 4,247 s | passed |
| `full_pan` | 6 | 6 | 5 | 251.5 ms | 4,263 s | passed |
| `full_cut` | 6 | 6 | 2 | 251.5 ms | 4,250 s | passed |
| `full_source` | 8 | 5 | 3 | 235.7 ms | 3,962 s | passed |
| `full_edges` | 6 | 6 | 5 | 251.5 ms | 4,247 s | passed |

`full_source` loses the clock of all three ports in picture 2 and their syncs
in picture 4, and records 0/0/0, 1/1/0, 3/3/1, 6/5/1 and 7/6/0 (source, count,
missed) on every channel, as the sequences section of the specification
lists. The reference-valid flag of every record is compared with the
model's, which keeps the previous analyzed picture as the reference across a
gap.

## Ring

In launch 3, `full_ring` stopped at 440.2 ms of simulated time (7,343 s of
wall time), 13 picture periods into the fill of the ring of channel 0.

Launch 4 ran `full_ring` on both cell variants. On the silicon cells it
finished in 2,218 s (1,547.8 ms simulated, about 700 us/s), because the
behavioral column cells simulate about six times faster than the board's
CCU2C models. `tests/full/run.sh` now runs it on the silicon cells as
`silicon_full_ring` beside the board cases. The board run reached 1,053.6 ms
in 8,384 s (about 125 us/s) and was still running when this record was
written.

```
  ring of channel 0 full: pause at count 21, 700.1 ms, RING_STATUS 20 committed 0 free
  lane 0 enabled at 700.1 ms, two slots read at 770.6 ms, resume at count 24, 800.1 ms
  ring: 3 pictures skipped while full, marked as missed 3 in the record of count 24
  bus: 19 steady windows of 1250000 cycles, efficiency 82.89 % mean, 75.85 % lowest (needed 56.8 %, aim 61.7 %)
case full_ring: passed (1547774 us simulated, 1339083890 steps, 2217.9 s)
```

Lanes 1 and 2 recorded all 27 pictures and lane 0 24 of them (0 to 20, then
24 to 26 after the gap), every record matching the model. No picture was
missed while the ring had room. Capture paused at a picture boundary (event 3
at count 21), resumed after the lane had read two slots (event 4 at count
24), and the resumed record carries a missed count of 3. Lanes under full
capture took 1,764,727 to 1,880,815 cycles a picture (28.2 to 28.3 pictures
per second at 50 MHz).

## Launch 4

Launch 4 ran `make full` (seven processes) in a worktree of 114089b, with the
faster CCU2C simulation model, on a machine that also ran four place-and-route
seeds. The lane and bus figures equal those of launch 3 to within the drift of
the pixel clocks.

| Case | Simulated | Wall | Lane cycles under full capture | Bus efficiency, mean and lowest | Result |
|---|---|---|---|---|---|
| `full_static` | 178.6 ms | 1,471 s | 1,764,747 to 1,831,687 | 89.46 %, 86.27 % | passed |
| `full_vertical` | 251.5 ms | 2,052 s | 1,764,747 to 1,865,771 | 89.43 %, 86.27 % | passed |
| `full_pan` | 251.5 ms | 2,067 s | as `full_vertical` | 89.43 %, 86.27 % | passed |
| `full_cut` | 251.5 ms | 2,028 s | as `full_vertical` | 89.43 %, 86.27 % | passed |
| `full_edges` | 251.5 ms | 2,059 s | as `full_vertical` | 89.43 %, 86.27 % | passed |
| `full_source` | 235.7 ms | 1,906 s | 1,764,747 to 1,829,191 | 86.92 %, 62.46 % | passed |
| `full_ring`, silicon cells | 1,547.8 ms | 2,218 s | 1,764,727 to 1,880,815 | 82.89 %, 75.85 % | passed |

Lane 2 is again the slowest, at 27.4 pictures per second in the sequence
cases, against ten needed. `full_source` records 0/0/0, 1/1/0, 3/3/1, 6/5/1
and 7/6/0 on every channel, as before.

## Launch 5

Launch 5 ran `full_ring` alone on the board cells, built with
`make -C tests/tb device` in a worktree of 74166ba, on a machine that also
ran up to eight place-and-route seeds and the test command. It ran at 60 to
90 us of simulated time a second and had reached 1,460.2 ms in 19,862 s when
it was stopped for this record, so the end of the case was not reached.

```
  ring of channel 0 full: pause at count 21, 700.1 ms, RING_STATUS 20 committed 0 free
  lane 0 enabled at 700.1 ms, two slots read at 770.6 ms, resume at count 24, 800.1 ms
1441.872 ms: channel 0 record count 20 missed 0 cycles 1764727 field
1460.2 ms: bus 17.77 % (pins 17.77 %), lanes busy 100, 19862 s wall
```

The board cells repeat the events of the silicon run of launch 4 up to that
point. Capture on channel 0 paused at a picture boundary at count 21 with the
ring full and resumed at count 24 after lane 0 had read two slots. Lanes 1
and 2 recorded all 27 pictures and lane 0 had recorded counts 0 to 20
from its ring, with 1,764,727 to 1,880,815 lane cycles a picture. The
testbench reports its failures, the model comparison among them, at the end
of a case, so whether these records match the model is not known from launch
5. The record of count 24, which carries the missed count of 3, was not
reached.

## Failures and fixes

Launch 2 stopped `full_static` at 140.5 ms with

```
  140545.016 us: no answer to the read of 0009 within 300 us
  host at 140583.532 us: answer with sequence 99 address 0009, expected 100 0008
```

A register answer waits for the packet on the link, 0.55 ms for a full-size
record, and the bus sample of the case had met the three records of picture 2.
The host model's 300 us limit suits the short formats only. The full-length
cases now allow 1 ms for every access made while records flow, which still
checks the bound of the interface document (the rest of one packet). The
design was not at fault.

## Not run or not checked

* The board variant of `full_ring` has not been run to its end. Launch 5
  reached 1,460.2 of 1,547.8 ms, and the ring fill at full size was run to its
  end on the silicon cells only.
* The synthesized netlist and the R2 search ranges were not run at full size.
* The short cases of `make tb` (27 design cases) were run once on the build
  of launch 3 to check the changed video source at the short formats, and
  all passed. The self-test `self_video_1080i` passes in 0.2 s.

## Launches 6 to 8

Launch 6 ran `full_ring` on the board cells in a worktree of 963fb68 beside
eight place-and-route seeds and out-of-context runs, at 50 to 87 us of
simulated time a second. It had reached about 680 ms after 9,405 s when the
machine was restarted, which ended it; its log was lost with the machine.

Launch 7 ran `full_ring` on the board cells from a worktree of 1d405e2, built
with `make -C tests/tb device` and run as one process
(`tb --case full_ring`), on a machine that ran up to four place-and-route
seeds, out-of-context runs and the test command beside it, never more than
about seven busy cores of fifteen. It ran at 110 to 125 us/s and reached its
verdict, the first on the board cells:

```
  ring of channel 0 full: pause at count 21, 700.1 ms, RING_STATUS 20 committed 0 free
  lane 0 enabled at 700.1 ms, two slots read at 770.6 ms, resume at count 24, 800.1 ms
  channel 0: 24 records, 22 field pair, last cycles 1764727
  channel 1: 27 records, 26 field pair, last cycles 1764727
  channel 2: 27 records, 26 field pair, last cycles 1764751
  ring: 3 pictures skipped while full, marked as missed 3 in the record of count 24
  lane 2: 24 of 27 records under full capture, lane cycles 1764751 to 1880111, mean 1776175 (28.2 pictures/s at 50 MHz, aim 4000000)
  bus: 19 steady windows of 1250000 cycles, efficiency 82.87 % mean, 75.85 % lowest (needed 56.8 %, aim 61.7 %)
case full_ring: passed (1547775 us simulated, 1339084568 steps, 12605.4 s)
```

Every record of the three channels matched the model. Channel 0 recorded
counts 0 to 20, then 24 to 26, with a missed count of 3 in the record of
count 24; channels 1 and 2 recorded all 27 pictures. The pause, the resume
and the lane and bus figures equal those of the silicon cells in launch 4 to
within the drift of the pixel clocks (lane 2 at most 1,880,111 cycles a
picture here against 1,880,815 there). The process used at most 1.6 GB.

Launch 8 ran the same case on 5655f92, whose capture FIFOs are read through
their block RAM output registers, started 40 minutes after launch 7 on the
same machine. It passed in 12,623 s with the same pause (count 21, 700.1 ms),
resume (count 24, 800.1 ms), records and missed count as launch 7, every
record matching the model. The later arrival of each capture word moved the
slowest picture of lane 2 from 1,880,111 to 1,875,579 cycles:

```
  channel 0: 24 records, 22 field pair, last cycles 1764727
  channel 2: 27 records, 26 field pair, last cycles 1764755
  lane 2: 24 of 27 records under full capture, lane cycles 1764751 to 1875579, mean 1775541 (28.2 pictures/s at 50 MHz, aim 4000000)
  bus: 19 steady windows of 1250000 cycles, efficiency 82.89 % mean, 75.83 % lowest (needed 56.8 %, aim 61.7 %)
case full_ring: passed (1547772 us simulated, 1339081814 steps, 12623.4 s)
```

49fa8cc, whose controller keeps its input valid flag in two flops with the
same value in every cycle (checked in simulation), was not run through the
full-length cases.
