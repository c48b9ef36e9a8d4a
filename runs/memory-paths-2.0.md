# Memory clock paths within 0.5 ns on eight seeds of release 2.0

The netlist is that of release 2.0, the synthesis of edade3c in its release
run (`build/synth/paff_top.trimmed.json`, routed with the floorplan of 2.0).
Seeds 1 to 4 are the routed seeds of the release run. Seeds 5 to 8 were routed
afterwards from the same synthesis folder with `flow/seeds.sh` (four side by
side, `PNR_LIMIT=100`, 25 to 36 min each). Read back through nextpnr, the
packed cells, their parameters and their connections on seeds 5 to 8 are
identical to those on seed 1.

nextpnr 0.11.1 reports only the worst path of each clock. Its
`--detailed-timing-report` gives the arrival at every timed endpoint from each
launching clock, not the route delay of every sink. `tools/near_paths.py` therefore reads every routed design back into
nextpnr (`tools/routed_graph.py`, about 80 s and 3.5 GB a seed) for the
timer's own route delay of each sink. It takes the cell delays from the
clk-to-q, logic and setup segments of the critical paths of the eight reports
(18 arcs from 1,062 segments), and the arcs that no critical path crosses
(block RAM clock-to-out and setup, the LUT inputs of carry cells) from the
installed Trellis timing database, or nextpnr's fixed figures for the I/O
registers. The 14 arcs found in both the critical paths and the database have
the same value in each. The tool then times every memory endpoint from every
memory launching register. On every seed all 13,744 endpoint arrivals equal
the report's own to 1 ps, and the critical path of the memory clock comes out
with the reported arrival and slack.

```
python3 tools/near_paths.py --within 0.5 --summary build/near_paths/summary.json \
    $release/pnr/seed1/report.json $release/pnr/seed1/routed.json \
    $release/pnr/seed2/report.json $release/pnr/seed2/routed.json \
    $release/pnr/seed3/report.json $release/pnr/seed3/routed.json \
    $release/pnr/seed4/report.json $release/pnr/seed4/routed.json \
    $extra/pnr/seed5/report.json $extra/pnr/seed5/routed.json \
    $extra/pnr/seed6/report.json $extra/pnr/seed6/routed.json \
    $extra/pnr/seed7/report.json $extra/pnr/seed7/routed.json \
    $extra/pnr/seed8/report.json $extra/pnr/seed8/routed.json
```

Here `$release` is the release run's build folder and `$extra` the folder of
seeds 5 to 8. The run took 12 min with the read-back and 40 s with the graphs
kept, at dc44cb4. The 12 min figure is from an earlier run of the same
command, before the tool refused falling-edge registers, with the same output.

```
calibration: 18 cell arcs from 1062 segments of 8 reports, 14 of them also in the timing database (/usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json) with the same value
near_paths: .../seed6/report.json
  clock $glbnet$memory_clk, period 8.000 ns, 7318 launching outputs, 13744 endpoints
  critical path to memory.controller.b_tag_TRELLIS_FF_Q_3.CE: arrival 8.775 ns (report 8.775), setup 0.000 ns, slack -0.775 ns (report -0.775)
  endpoints matching the report's arrival: 13744 of 13744 (13744 to 1 ps), 0 report endpoints of $glbnet$memory_clk alone not reached
  25 endpoints with slack below 0.500 ns
  slack -0.775 ns  memory.drain_sync.sync_stage0_TRELLIS_FF_DI_Q_TRELLIS_FF_CE_Q_TRELLIS_FF_Q -> memory.controller.b_tag_TRELLIS_FF_Q_2.CE
    launched onto memory.drain_sync.sync_stage0_TRELLIS_FF_DI_Q_TRELLIS_FF_CE_Q[0], captured into memory.controller.b_tag[1]
    LUT levels 1, carry cells 0, logic 0.668 ns, routing 8.107 ns (92.4 % routing)
    cell model           arc         cell   route  cell name
    TRELLIS_FF           clk-to-q Q  0.460          memory.drain_sync.sync_stage0_TRELLIS_FF_DI_Q_TRELLIS_FF_CE_Q_TRELLIS_FF_Q
    TRELLIS_COMB         B->F     0.208   3.106  memory.controller.burst_accept_LUT4_Z
    TRELLIS_FF           setup CE   0.000   5.001  memory.controller.b_tag_TRELLIS_FF_Q_2
```

## Clocks

Seeds 5, 6 and 7 miss the memory clock outright, so nextpnr stopped them after
routing and `flow/pnr.sh` left no `timing.txt`. Their figures were read with
`flow/timing.py --allow-fail` from the report and log that nextpnr wrote
before it stopped. Seed 8 gave the same table that way as in its own
`timing.txt`.

| Seed | core (50) | memory (125) | pixel 0, 1, 2 (74.25) | fifo (60) | hold | result |
|---|---|---|---|---|---|---|
| 1 | 72.76 | 145.92 (+1.15 ns) | 100.04, 104.42, 109.49 | 91.27 | none | met every check, 2,031 s |
| 2 | 77.01 | 149.72 (+1.32 ns) | 93.98, 103.16, 102.52 | 95.27 | none | met every check, 2,197 s |
| 3 | 69.38 | 140.41 (+0.88 ns) | 105.29, 116.17, 100.96 | 95.90 | none | met every check, 2,338 s |
| 4 | 73.69 | 127.39 (+0.15 ns) | 101.81, 99.30, 104.21 | 93.63 | none | met every check, 2,162 s |
| 5 | 72.49 | 122.96 (-0.13 ns) | 93.36, 112.06, 114.93 | 99.07 | none | NOT MET, memory clock, 1,489 s |
| 6 | 75.51 | 113.96 (-0.77 ns) | 96.99, 116.50, 101.36 | 93.45 | none | NOT MET, memory clock, 1,783 s |
| 7 | 68.89 | 115.47 (-0.66 ns) | 96.66, 118.51, 102.75 | 98.96 | none | NOT MET, memory clock, 2,133 s |
| 8 | 77.83 | 147.25 (+1.21 ns) | 92.98, 103.79, 100.37 | 94.46 | none | met every check, 1,645 s |

Seeds 1, 2, 3 and 8 have no memory endpoint within 0.5 ns. Seeds 4 to 7 have
40 between them, in six groups. The slack and the split of each path are the
tool's. The registers are named from the synthesized netlist, and where a
register lost its RTL name, by its `always_ff` block and the nets into it.

## Slot B load enable

`burst_accept` (`in_valid && ready && !b_valid`) is one LUT at the SDRAM
controller, at x 100 to 122 on seeds 4 to 7. It has 48 loads, 44 of them the
enables of the slot B fields. The placer puts those fields between the
controller and the arbiter's queue head, at x 49 to 99, so the enable net
alone takes 4.1 to 5.0 ns. The launching register is `in_valid`
of the controller's input register (its next state reads its own output,
`burst_accept` and the queue count) or `controller_ready`.

| Seed | Slack ns | From | To | LUT levels | Logic ns | Routing ns | Routing % |
|---|---|---|---|---|---|---|---|
| 4 | +0.260 | `in_valid` | `b_tag[0]` CE | 1 | 0.67 | 7.07 | 91.4 |
| 5 | +0.476 | `controller_ready` | `b_row[5]`, `[9]`, `[10]`, `[12]` CE | 1 | 0.67 | 6.86 | 91.1 |
| 6 | -0.775 | `in_valid` | `b_tag[1]`, `b_tag[2]` CE | 1 | 0.67 | 8.11 | 92.4 |
| 6 | -0.649 | `in_valid` | `b_tag[3]` CE | 1 | 0.67 | 7.98 | 92.3 |
| 6 | -0.522 | `in_valid` | `in_valid_queue` DI | 2 | 0.88 | 7.65 | 89.7 |
| 6 | -0.418 | `in_valid` | `b_row[3]`, `b_row[7]` CE | 1 | 0.67 | 7.75 | 92.1 |
| 6 | -0.416 | `in_valid` | `b_row[6]`, `b_row[12]` CE | 1 | 0.67 | 7.75 | 92.1 |
| 6 | -0.317 | `in_valid` | `b_row[2]`, `b_row[10]` CE | 1 | 0.67 | 7.65 | 92.0 |
| 6 | -0.225 | `in_valid` | `b_row[0]`, `b_row[9]` CE | 1 | 0.67 | 7.56 | 91.9 |
| 6 | -0.165 | `in_valid` | `b_row[8]` CE | 1 | 0.67 | 7.50 | 91.8 |
| 6 | +0.009 | `in_valid` | `b_row[11]` CE | 1 | 0.67 | 7.32 | 91.6 |
| 6 | +0.052 | `in_valid` | `b_tag[0]` CE | 1 | 0.67 | 7.28 | 91.6 |
| 6 | +0.094 | `in_valid` | `b_row[4]` CE | 1 | 0.67 | 7.24 | 91.6 |
| 6 | +0.160 | `in_valid` | `b_row[1]` CE | 1 | 0.67 | 7.17 | 91.5 |

This group is the worst of the eight seeds and the plan does not name it.
Keeping slot B with the row compare, as planned for `b_row`, must take its
load enable along, for example by loading slot B from a registered copy of
`burst_accept` placed with it.

## Slot B row register into `b_row_equal`

The compare of `b_row` with the open rows is four LUT levels into
`b_row_equal`, and `b_row` sits with the slot B fields away from the compare.
The first route alone is 5.2 ns on seed 4.

| Seed | Slack ns | From | To | LUT levels | Logic ns | Routing ns | Routing % |
|---|---|---|---|---|---|---|---|
| 4 | +0.150 | `b_row[6]` | `b_row_equal[1]` DI | 4 | 1.29 | 6.56 | 83.5 |
| 6 | +0.038 | `b_row[3]` | `b_row_equal[3]` DI | 4 | 1.29 | 6.67 | 83.8 |
| 6 | +0.118 | `b_row[0]` | `b_row_equal[1]` DI | 4 | 1.29 | 6.59 | 83.6 |
| 6 | +0.155 | `b_row[0]` | `b_row_equal[0]` DI | 4 | 1.29 | 6.55 | 83.5 |

## Arbiter queue head enable

A register of the arbiter's W stage (the block at line 773 of
`rtl/mem/paff_arbiter.sv`, whose RTL name the netlist lost) enables the queue
head `queue_entry[0]`, which drives `burst_tag` and `burst_address` into the
controller. On seed 5 the W stage sits at x 22 and the head at x 56.

| Seed | Slack ns | From | To | LUT levels | Logic ns | Routing ns | Routing % |
|---|---|---|---|---|---|---|---|
| 5 | -0.133 | W stage register | `burst_tag[0]`, `burst_tag[3]` CE | 2 | 0.88 | 7.26 | 89.2 |
| 5 | -0.120 | W stage register | `burst_tag[1]` CE | 2 | 0.88 | 7.24 | 89.2 |
| 5 | -0.110 | W stage register | `burst_tag[2]` CE | 2 | 0.88 | 7.23 | 89.2 |
| 5 | +0.457 | W stage register | `burst_address[5]` CE | 2 | 0.88 | 6.67 | 88.4 |

## Capture staging read enable

The arbiter's `write_pop` enables the staging block RAMs of the capture
writers through one LUT each, and the staging RAMs sit at the left edge
(x 10 to 19) beside the ports.

| Seed | Slack ns | From | To | LUT levels | Logic ns | Routing ns | Routing % |
|---|---|---|---|---|---|---|---|
| 5 | +0.244 | `write_pop` | capture 1 staging RAM 1, CEB | 1 | 0.97 | 6.79 | 87.5 |
| 5 | +0.324 | `write_pop` | capture 2 staging RAM 0, CEB | 1 | 0.97 | 6.71 | 87.4 |

## `memory_alive`

`memory_alive` takes `controller_ready` with no logic between them. Its four
loads, among them the first stage of its synchronizer into the core domain,
are at the left edge, and the placer puts it with them (x 5 to 22), while
`controller_ready` is at the SDRAM side (x 96 to 121). One net then crosses the
die, 7.1 ns on seed 5 and 8.2 ns on seed 7.

| Seed | Slack ns | From | To | LUT levels | Logic ns | Routing ns | Routing % |
|---|---|---|---|---|---|---|---|
| 5 | +0.394 | `controller_ready` | `memory_alive` M | 0 | 0.46 | 7.15 | 94.0 |
| 7 | -0.660 | `controller_ready` | `memory_alive` M | 0 | 0.46 | 8.20 | 94.7 |

The flag is a slow status bit, so a second memory-domain stage between the
two would remove the path.

## Capture FIFO pop into its output register

A bit of port 2's capture FIFO read pointer (loaded with `read_pointer + 1`
on each pop) goes through the empty compare and `pop` into the enable of the
36 bits of `fifo_read_data` (`capture_read_data[72:107]`), three LUT levels.
This is the cause that run H showed on seed 2 (`runs/pnr-12.md`).

| Seed | Slack ns | From | To | LUT levels | Logic ns | Routing ns | Routing % |
|---|---|---|---|---|---|---|---|
| 6 | +0.151 | port 2 read pointer | `capture_read_data[77]` CE | 3 | 1.08 | 6.76 | 86.2 |
| 6 | +0.170 | port 2 read pointer | `capture_read_data[80]` CE | 3 | 1.08 | 6.75 | 86.2 |
| 6 | +0.402 | port 2 read pointer | `capture_read_data[84]` CE | 3 | 1.08 | 6.51 | 85.7 |
| 6 | +0.424 | port 2 read pointer | `capture_read_data[72]` CE | 3 | 1.08 | 6.49 | 85.7 |
| 6 | +0.487 | port 2 read pointer | `capture_read_data[76]` CE | 3 | 1.08 | 6.43 | 85.6 |

## Other findings

The capture FIFOs' Gray-to-binary decode is the critical path of seed 1 at
1.15 ns and is within 0.5 ns on no seed. Every path of the table has 83 to
95 % of its delay in routing and at most four LUT levels, so the cause on
every seed is placement across the die, not logic depth. With the floor of
0.5 ns that `flow/pnr.sh` now puts on the memory clock, seeds 1, 2, 3 and 8
of this netlist pass and seeds 4 to 7 fail.

## The controller held in its region (run J)

The same netlist was routed with every cell of the SDRAM controller held in
the `memory_control` region of the floorplan (x 100 to 125, y 40 to 93), one
changed line against `flow/floorplan.py` of edade3c, on seeds 1, 5, 6 and 7.
The floorplan report was `memory_control 1448 cells, 736 FFs in 9 control
sets need 100 of 1250 tiles`.

| Seed | memory MHz, 2.0 | memory MHz, controller in region | nextpnr s |
|---|---|---|---|
| 1 | 145.92 | met every check | 2,532 |
| 5 | 122.96 | 115.30 | 1,744 |
| 6 | 113.96 | 123.09 | 1,454 |
| 7 | 115.47 | 124.05 | 5,899 |

The slot B enable and row compare left the listing, but the paths moved to
the units around the controller. On seed 5 reset synchronizer outputs pass a
LUT into the LSR of other crossing synchronizers across the die (6.00 ns
net). On seed 6 `memory_alive` reaches the clock enables of port 2's
`fifo_read_data` through the pop (-0.124 ns). On seed 7 capture writer 0 is
split across the die, its staging side pulled towards the controller by the
write data, and `answer_pending` into `staging_write` misses by 0.061 ns.
Seed 7 also took 98 minutes of nextpnr against 36. The region alone is not
the fix, and it was not committed: every cross-unit path of the memory
domain must become register to register.

```
seed 7, controller in region: Max frequency for clock '$glbnet$memory_clk': 124.05 MHz (FAIL at 125.00 MHz)
  slack -0.061 ns  memory.capture[0].writer.answer_pending_... -> memory.capture[0].writer.staging_write_TRELLIS_FF_Q.CE
```

![Placement of run J, seed 7](memory-paths-controller-region-7.png)

## Not checked

* The listing is of setup paths at the rising edge within the memory clock.
  Hold, the crossings to and from other clocks and paths to pins are not
  listed. Asynchronous reset inputs are timed but not listed, and none of
  them was within 0.5 ns. Clock skew is not modelled, as in nextpnr's own
  analysis of these runs.
* Seeds 5 to 7 stopped in nextpnr, so the routed crossing check, the I/O
  budgets and the placement pictures were not run on them.
* No RTL was changed and nothing was routed again for this record. The fixes
  named above are directions, not tried.
* The read-back assumes that nextpnr restores the routing from the routed
  JSON. Every routing segment of every critical path agrees with it, and
  every endpoint arrival agrees with the report, but no other check was made.
* The RTL names of the registers and the placement figures (x positions)
  were looked up in the synthesized netlist and the read-back graphs with a
  script outside the repository. The tool itself prints cell and net names.
* Multipliers and the write ports of distributed RAM are not modelled. No
  memory path reaches either, and the tool fails on a clock where one does.
