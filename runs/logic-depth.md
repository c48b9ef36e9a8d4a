# Logic depth of the arbiter's registers

The LUT4 depths of the memory arbiter's picks were counted with
`tools/logic_depth.py` on the synthesized netlists of the whole design at
edade3c, in the R2 build and in an R1 build of the same sources. The tool
follows every path back from the DI, CE and LSR inputs of the flip-flops it is
given to a flip-flop, block RAM or multiplier output or a top-level input. A
LUT4 on the path counts one level, and a CCU2C counts in a column of its own,
one for each cell that the path passes. The earlier figures of
`runs/pnr-8.md` and `runs/ooc-memory.md` were counted with a script outside the
repository.

| Build | Netlist | Stamp | Cells |
|---|---|---|---|
| R2 | `build/synth/paff_top.json` of `make synth` at edade3c | `89bd09ff...7199f` | 28,752 LUT4, 12,388 CCU2C, 56,150 TRELLIS_FF, 149 DP16KD |
| R1 | `build/r1/synth/paff_top.json` of `make RANGE=R1 synth` from a worktree of edade3c | `1680c706...e292b` | 28,730 LUT4, 12,373 CCU2C, 56,150 TRELLIS_FF, 149 DP16KD |

The R2 stamp is the digest that `flow/stage.py` computes for the sources and
the synthesis command of edade3c, so the netlist is that of the commit. The R1
synthesis took 8 min 56 s, and its crossing, clock plan and reset tree checks
passed. The arbiter's RTL is the same in both builds. The release run's
synthesis of the same sources has the same stamp and a byte-identical netlist
(SHA-256 `0e73c939...76d2c`), so the R2 figures hold for it.

```
python3 tools/logic_depth.py build/synth/paff_top.json --path \
    'memory\.arbiter\.winner_ring' \
    'winner_ring_hot=src:rtl/mem/paff_arbiter\.sv:438&data:memory\.arbiter\.ring_pick' \
    'memory\.arbiter\.winner_reclaim_ready' \
    'memory\.arbiter\.s_operation' \
    'memory\.arbiter\.winner_capture_write' \
    'memory\.arbiter\.selected' \
    'queue_free=src:rtl/mem/paff_arbiter\.sv:939&resetvalue:1' \
    'excluded=src:rtl/mem/paff_arbiter\.sv:438&data:memory\.arbiter\.excluded_after' \
    'release_blocked=src:rtl/mem/paff_arbiter\.sv:438&resetvalue:1' \
    'winner_ring_valid=src:rtl/mem/paff_arbiter\.sv:354&cone:memory\.arbiter\.reclaim_ready' \
    'winner_burst_valid=src:rtl/mem/paff_arbiter\.sv:354&cone:memory\.arbiter\.burst_scan_hot' \
    'capture_ready=src:rtl/mem/paff_arbiter\.sv:221&cone:memory\.arbiter\.writes_open_next'
python3 tools/logic_depth.py build/synth/paff_top.json 'memory\.arbiter\.blocked'
python3 tools/logic_depth.py build/synth/paff_top.json --top 10 \
    'src:rtl/mem/paff_arbiter\.sv:\d+' 'cell:memory\.arbiter\..*&src:'
```

The same three commands were run on `build/r1/synth/paff_top.json`. Each run
takes 6 to 9 s.

## Finding the registers

Yosys keeps the RTL name of a flattened net in its `hdlname` attribute, but
names a flip-flop cell after one of its nets, often one that the cell only
reads (known issue 20 of the README). The tool therefore knows a flip-flop by
the RTL names of the net on its Q. `winner_ring`, `winner_reclaim_ready`,
`winner_capture_write`, `selected` and `s_operation` keep that name.
`winner_ring_hot`, `excluded`, `release_blocked`, `queue_free`, the valid
flags of the picks and `capture_ready` lost it, and their cells carry names
of unrelated nets: `winner_ring_hot[1]` is the cell
`memory.lane[1].release_crossing.acknowledge_TRELLIS_FF_Q_DI_LUT4_C_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q`.
These are selected by the line of their `always_ff` block together with the
named net on DI, the reset value, or a named net in the logic before DI. Each
selection gives exactly the register's width in both builds, and the reset
value or the net named tells it from the other registers of its block.

`winner_reclaim` is no register at edade3c. It is the and-or of
`winner_ring_hot` and `winner_reclaim_ready` that S reads into `s_operation`,
and the netlist keeps no net of that name, so `s_operation` stands in for it.
`blocked` is no longer in the RTL either, because `excluded` and
`winner_ring_hot` took its place in runs 60 to 62 of `runs/ooc-memory.md`, and
the tool refuses it:

```
logic depth: FAIL pattern memory\.arbiter\.blocked matches no TRELLIS_FF of 56150
```

## Results

| Register | Flip-flops | Selected by | LUT4, R2 | LUT4, R1 | Start of the deepest path, R2 |
|---|---|---|---|---|---|
| `release_blocked` | 3 | line 438, reset value 1 | 6 | 6 | `excluded[1]` |
| `winner_capture_write` | 1 | output net | 6 | 6 | `excluded[1]` |
| `winner_ring` | 2 | output net | 5 | 4 | `reclaim_base[0]` |
| `winner_ring_hot` | 3 | line 438, DI on `ring_pick` | 5 | 4 | `reclaim_base[0]` |
| `winner_ring_valid` | 1 | line 354, `reclaim_ready` before DI | 5 | 4 | `reclaim_base[0]` |
| `winner_burst_valid` | 1 | line 354, `burst_scan_hot` before DI | 5 | 6 | a `requester_ready` bit |
| `selected` | 3 | output net | 5 | 5 | `winner_capture_write` |
| `queue_free` | 1 | line 939, reset value 1 | 5 | 5 | `winner_capture_write` |
| `excluded` | 3 | line 438, DI on `excluded_after` | 5 | 5 | `excluded[1]` |
| `capture_ready` | 3 | line 221, `writes_open_next` before DI | 5 | 5 | a W register (line 773) |
| `s_operation`, behind `winner_reclaim` | 4 | output net | 4 | 4 | `winner_capture_write` |
| `winner_reclaim_ready` | 3 | output net | 1 | 1 | `reclaim_base[0]` |

Every deepest path ends at DI, and no register of the table has a CCU2C on
any path. The starts without an output name were placed by their source line
and the named nets before their DI, in the same way as the registers.

The arbiter holds 2,030 flip-flops: the 1,963 whose source line lies in
`rtl/mem/paff_arbiter.sv` and the 67 without a source line whose cells are
named under `memory.arbiter` (the entries of the burst queue, which yosys
maps from a memory, and `d_read_state`).

| LUT4 levels | 0 | 1 | 2 | 3 | 4 | 5 | 6 |
|---|---|---|---|---|---|---|---|
| Flip-flops, R2 | 861 | 468 | 601 | 62 | 20 | 14 | 4 |
| Flip-flops, R1 | 861 | 468 | 601 | 62 | 25 | 8 | 5 |

In R2 each of the 18 flip-flops at five and six levels belongs to one of the
first ten registers of the table, so those are the ten deepest registers of
the arbiter (a few of their bits are shallower). The `--top` listing names
them one flip-flop at a time where the output name was lost, and each of its
cells was found in one of the ten selections. The 20 flip-flops at four levels
include `s_operation`, `s_channel`, `s_channel_operation`, `s_queued`,
`r_free_up_select`, `r_missed_total_select`, `winner_capture` and
`winner_capture_hot`. The longest carry path of the arbiter is 16 CCU2C and
one LUT4 into the 32-bit `missed_total_next` of each channel.

```
memory.arbiter.winner_ring: 2 flip-flops (rtl/mem/paff_arbiter.sv:369), 5 LUT4 and 0 CCU2C (LUT4 by input: DI 5)
  5 LUT4 into DI of memory.arbiter.winner_ring[0] from cell memory.arbiter.reclaim_ready_LUT4_Z_1_C_TRELLIS_FF_Q (flip-flop, rtl/mem/paff_arbiter.sv:221)
    memory.arbiter.reclaim_ready_LUT4_Z_1 (LUT4 Z)
    memory.lane[1].offer_crossing.request_LUT4_D_Z_LUT4_D_1_Z_LUT4_Z_D_LUT4_Z (LUT4 Z)
    memory.lane[1].offer_crossing.request_LUT4_D_Z_LUT4_D_1_Z_LUT4_Z (LUT4 Z)
    memory.arbiter.ring_pick_LUT4_Z_D_LUT4_Z_1 (LUT4 Z)
    memory.arbiter.ring_pick_LUT4_Z (LUT4 Z)
memory.arbiter.winner_capture_write: 1 flip-flop (rtl/mem/paff_arbiter.sv:369), 6 LUT4 and 0 CCU2C (LUT4 by input: DI 6)
queue_free: 1 flip-flop (rtl/mem/paff_arbiter.sv:939), 5 LUT4 and 0 CCU2C (LUT4 by input: DI 5, LSR 0)
  cell memory.arbiter.burst_selected_LUT4_C_Z_TRELLIS_FF_DI has no named output, DI on an unnamed net, reset value 1
```

The ring pick is five LUT4 levels into `winner_ring` and `winner_ring_hot` in
R2 and four in R1, from the same arbiter RTL, as known issue 18 of the README
expects of a cone that ABC maps for area. `runs/ooc-memory.md` (runs 60 to 62,
and its section on what was not met) counted the full-device netlist of
532ccab at five levels into `winner_ring` and `winner_ring_hot`, one into
`winner_reclaim_ready` and six into `winner_capture_write`, `selected` and
`queue_free`. On the netlist of edade3c the tool agrees on the first four and
counts one level fewer into `selected` and `queue_free`; the netlists differ,
so this does not show the earlier count wrong. The eight levels into
`winner_reclaim` and six into `blocked` of `runs/pnr-8.md` (8ff9670) belong
to registers that are no longer in the RTL.

## Checks of the tool

In `tests/checks/run.sh` the tool counts a parity behind three kept LUT4
levels and an enable behind two in a small design, and an 8-bit adder as four
CCU2C. It finds the same register by its source line and by a net before DI,
and it fails on a pattern that matches nothing or only part of a name, on a
netlist cut short, on a combinational loop, on an undriven net and on an
unknown cell type in the cone. The whole of `tests/checks/run.sh` gave
`102 passed, 0 failed` in 70 s. A copy of the tool that counted a LUT4 as no
level failed three of the checks, and a copy that matched a part of a name
failed the partial-name check.

The LUT4 depths of `winner_ring`, `winner_capture_write`, `selected`,
`queue_free` and `release_blocked[0]` in R2 were also taken with yosys `ltp`
on the LUT4 cells of each input cone, and agreed. For `winner_reclaim_ready`
`ltp` gave two, because yosys selects whole nets and the cone took in a two-bit
net with one bit outside it. The LUT4 in front of each bit reads two
flip-flops only, so the tool's one level stands. This comparison used a script
outside the repository.

## Not counted or not checked

* The figures are logic levels, not delays. The routing that made the ring
  pick close to the memory clock's margin in `runs/pnr-8.md` is not counted,
  and neither netlist was placed for this record.
* The 36 multipliers have no input or output register, but their outputs are
  taken as starts, so a path through a multiplier counts from its output. No
  arbiter path reaches one; the arbiter's cones start at flip-flops and at the
  descriptor memory's block RAM outputs.
* A LUT4 input that the cell's `INIT` ignores is not followed. Clock pins are
  not followed.
* The valid flags of the capture and the release pick cannot be told apart by
  a named net, because both read only `selected` by name. Neither is among the
  18 flip-flops at five levels or more.
* The distributed RAM, `DELAYG` and I/O cell starts of the tool are not in its
  self-tests, and no arbiter cone reaches them.
* No make target runs the tool, and the test command runs only its
  self-tests, not the full netlist.
