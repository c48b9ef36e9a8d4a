# Bridge input delay as a cell parameter

Commit 1f93517 replaces `cell_io_in_delayed` and `cell_io_bidir_delayed` by
the parameter `INPUT_DELAY_TAPS` of `cell_io_in` and `cell_io_bidir` in both
cell variants, and `paff_fifo_phy` sets it to 127 on the ten bridge inputs.
The R2 board build was synthesized with `make synth` at that commit and
compared with the netlist of the release 2.0 run (`make synth` at edade3c,
stamp `89bd09ff...7199f`). The RTL under `rtl/` and `flow/synth.tcl` did not
change between edade3c and the parent of 1f93517.

The netlist is not the same. The design elaborates to the same cells with the
same connections, but the mapped netlist has 24 fewer LUT4 and 3 fewer CCU2C.
The cause is that the synthesis flow depends on the names of the nets, not
only on the logic, so a change of wire names alone moves the LUT mapping by a
few tens of cells. The record below shows each step.

## Mapped netlists

| Cells | 2.0 (edade3c) | 1f93517 |
|---|---|---|
| LUT4 | 28,752 | 28,728 |
| CCU2C | 12,388 | 12,385 |
| TRELLIS_FF | 56,150 | 56,150 |
| DP16KD | 149 | 149 |
| TRELLIS_DPR16X4 | 135 | 135 |
| MULT18X18D | 36 | 36 |
| TRELLIS_IO | 40 | 40 |
| DELAYG (127 taps) | 10 | 10 |
| EHXPLLL, ODDRX1F | 1, 1 | 1, 1 |
| all cells | 97,668 | 97,641 |
| wires | 46,448 | 46,415 |

The crossing report (1,533 bits through library cells), the clock plan (56,586
clock pins) and the reset tree (12,685 flops, 11 kept synchronizers) give the
same figures on both netlists. The ten DELAYG cells keep `DEL_MODE`
`USER_DEFINED` and `DEL_VALUE` 127. A later synthesis of 1f93517 with the lane
defaults and `VERSION` of release 2.1 added packed (`make pack`) with 145
TRELLIS_IO and 90 IOLOGIC as in 2.0, its delay elements in the same PIO bels
(X76 to X85, Y0).

The multisets of cells with their parameters differ by 1,109 and 1,136 cells,
all LUT4 and CCU2C of the mapping, and a Weisfeiler-Lehman refinement of the
cell and net graph (six rounds, names ignored) finds no match for almost every
cell, because the different LUTs spread through the graph.

## Elaborated netlists

Both sources were read with `read_slang` as in `flow/synth.tcl`, then `proc`,
`flatten` and `opt_clean`, and written as JSON. These netlists match:

| Comparison | Result |
|---|---|
| cell types, counts and parameters | identical multisets (44,825 cells each) |
| top-level ports | identical |
| cell names | identical except the 10 delay elements |
| connectivity up to renaming, 8 refinement rounds | 44,523 classes in each, identical multisets, 0 cells unmatched |
| net names | 12 added, 1 removed |

The delay elements are now `bit_register[i].delay_line.input_delay` in both
bridge cells (they were `bit_register[i].input_delay` and
`bit_delay[i].input_delay`). The added net names are the unused `delayed`
vector of the four plain instances that have a synthesis path through it
(the three video port pins and the SDRAM data pins) and the per-bit
`input_data` of the bridge data pins, which was one vector before. Stopped
before LUT mapping (`synth_ecp5 -run :map_luts`), the netlists already differ
by one `$_AND_` (39,415 and 39,416), so the flow diverges in the gate-level
optimization, before ABC.

## Control runs

Four syntheses of the 2.0 sources, from copies outside the worktree, show
which change moves the mapping. The first reproduces the release netlist, and
the other three change names only.

| Sources | LUT4 | CCU2C | Netlist |
|---|---|---|---|
| 2.0 as committed | 28,752 | 12,388 | byte-identical to the release run |
| the delay generate block of `cell_io_bidir_delayed` renamed | 28,752 | 12,388 | same cells, 8 cell names differ, isomorphic |
| an unused `delayed` vector added to the plain board cells | 28,788 | 12,387 | differs |
| the bridge data pins' `input_data` declared per bit | 28,734 | 12,391 | differs |

A renamed cell leaves the netlist as it was, and a renamed or added wire does
not. The parameterized cells cannot keep every old net name, because the
plain and the delayed cells declared their nets differently, so some
difference of this kind follows from the change.

## Commands

```
make synth
cmp build/synth/paff_top.json /var/cache/paff/rel-build/synth/paff_top.json
diff build/synth/paff_top.stat /var/cache/paff/rel-build/synth/paff_top.stat
# elaborated netlists, in copies of the two source trees
yosys -q -p "read_slang -f rtl/board.f --top paff_top -D SYNTHESIS -G SEARCH_RELEASE=2; \
    hierarchy -top paff_top; proc; flatten; opt_clean; select paff_top; write_json -selected coarse.json"
yosys -q -p "read_slang -f rtl/board.f --top paff_top -D SYNTHESIS -G SEARCH_RELEASE=2; \
    hierarchy -top paff_top; synth_ecp5 -nowidelut -top paff_top -run :map_luts; select paff_top; \
    write_json -selected premap.json"
# control syntheses, in copies of edade3c's rtl and flow
env BUILD=out PARAMETERS="-G SEARCH_RELEASE=2" yosys -q -l yosys.log -c flow/synth.tcl
```

The comparisons of cell multisets, names and refined graph classes were made
by a Python script in the build folder, which is not kept. No formal
equivalence of the two mapped netlists was run, and neither netlist was placed
or routed in this step, so the timing of the new mapping is not known.
