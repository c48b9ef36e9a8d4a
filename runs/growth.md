# Growth of the search units from R1 to R2

Each lane's search unit was measured in the R1 and the R2 build of the whole
design, both synthesized from the RTL of fa91c96 with the flow's synthesis step
and placed with the static placer, the floorplan of 6f04c30 and seed 3:

```
make RANGE=R1 synth
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/r1/synth/paff_top.trimmed.json \
    --lpf constraints/paff.lpf --seed 3 --placer static --pre-place flow/floorplan.py --no-route \
    --write build/r1/place3/placed.json
make seeds                        # R2, run G of runs/pnr-11.md, seed 3 routed
python3 tools/growth.py --r1-netlist build/r1/synth/paff_top.json --r1-placed build/r1/place3/placed.json \
    --r2-netlist build/synth/paff_top.json --r2-placed build/pnr/seed3/routed.json
```

The committed seed 1 stalled in strict legalisation in both builds on this
netlist (`runs/pnr-11.md`), so seed 3, which legalised in both, gives the
placed figures. `make growth` runs the same check on seed 1. LUT4 counts a
CCU2C as two, from the full design's synthesis; placed is the count of
TRELLIS_COMB cells of the unit in the placed design.

| Lane | Unit | LUT4 R1 | LUT4 R2 | Growth | EBR R1, R2 | Placed R1 | Placed R2 | Growth |
|---|---|---|---|---|---|---|---|---|
| 0 | search unit | 9,181 | 9,210 | +0.3 % | 20, 20 | 9,677 | 9,710 | +0.3 % |
| 1 | search unit | 9,199 | 9,177 | -0.2 % | 20, 20 | 9,695 | 9,675 | -0.2 % |
| 2 | search unit | 9,140 | 9,172 | +0.4 % | 20, 20 | 9,630 | 9,664 | +0.4 % |
| each | frame matcher (two trees) | 2,444 | 2,444 | 0.0 % | 0, 0 | 2,540 | 2,540 | 0.0 % |
| each | field-pair matcher (two trees) | 2,444 | 2,444 | 0.0 % | 0, 0 | 2,540 | 2,540 | 0.0 % |
| 0, 1, 2 | window | 1,473 to 1,476 | 1,473 to 1,481 | +0.0 to +0.3 % | 20, 20 | 1,473 to 1,476 | 1,473 to 1,481 | +0.0 to +0.3 % |
| 0, 1, 2 | loader | 465 to 487 | 485 to 498 | -0.4 to +4.3 % | 0, 0 | 499 to 519 | 517 to 530 | -0.4 to +4.0 % |
| 0, 1, 2 | cost loop | 622 to 623 | 627 to 628 | +0.8 % | 0, 0 | 708 to 709 | 713 to 714 | +0.7 % |

Every figure of the search units and both matchers is within the tenth that
the requirements allow, and the check passed (exit status 0, 17 s). The trees
and the window banks are those of R1, as the architecture plans, so R2's
change sits in the loader's row offsets, the step sequencer and the cost
loop's vector fields, which are a few dozen LUTs a lane. The loader's +4.3 %
in lane 0 against -0.4 % in lane 1 comes mostly from the naming rule below.

```
search unit                          9181    9210   +0.3 %         20      20   +0.0 %       9677    9710   +0.3 %  within
frame matcher                        2444    2444   +0.0 %          0       0   +0.0 %       2540    2540   +0.0 %  within
field-pair matcher                   2444    2444   +0.0 %          0       0   +0.0 %       2540    2540   +0.0 %  within
```

## On the committed seed

With the floorplan of 767338c both builds legalise on seed 1 (`runs/pnr-12.md`),
and `make growth` was run on the routed designs of the committed seed from
that floorplan, R2 from run H and R1 routed on its own (it met every check,
memory 129.07 MHz, pixel 0 76.82 MHz):

```
make RANGE=R1 synth
flow/pnr.sh build/r1 1
make seeds                        # R2, run H
make growth SEED=1
```

Every figure of the table above came out the same on seed 1, as a count of
the cells of a unit does not depend on where the placer puts them, and the
check passed:

```
search unit                          9181    9210   +0.3 %         20      20   +0.0 %       9677    9710   +0.3 %  within
search unit                          9199    9177   -0.2 %         20      20   +0.0 %       9695    9675   -0.2 %  within
search unit                          9140    9172   +0.4 %         20      20   +0.0 %       9630    9664   +0.4 %  within
growth: every search unit and matcher of 3 lanes within 10 % (63 figures)
```

## At the release commit of 2.0

The check was run again on the netlists of edade3c, the commit of release
2.0. The R2 figures are from the release run's synthesis and its routed
seed 1 (`runs/release-2.0.md`), and the R1 figures from `make RANGE=R1 synth`
in a worktree of edade3c (the netlist of `runs/logic-depth.md`), placed on
seed 1 with the floorplan and not routed:

```
make RANGE=R1 synth
FLOORPLAN_REPORT=build/r1/place1/floorplan.txt nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json build/r1/synth/paff_top.trimmed.json --lpf constraints/paff.lpf --seed 1 --placer static \
    --pre-place flow/floorplan.py --no-route --write build/r1/place1/placed.json --log build/r1/place1/nextpnr.log
python3 tools/growth.py --r1-netlist build/r1/synth/paff_top.json --r1-placed build/r1/place1/placed.json \
    --r2-netlist <release build>/synth/paff_top.json --r2-placed <release build>/pnr/seed1/routed.json
```

The R1 placement took 15 minutes, and its floorplan placed 1,306 port FFs
without a LUT partner before the placer. The check passed (exit status 0,
19 s):

```
search unit                          9190    9197   +0.1 %         20      20   +0.0 %       9688    9693   +0.1 %  within
search unit                          9194    9192   -0.0 %         20      20   +0.0 %       9690    9690   +0.0 %  within
search unit                          9146    9137   -0.1 %         20      20   +0.0 %       9636    9629   -0.1 %  within
growth: every search unit and matcher of 3 lanes within 10 % (63 figures)
```

Both matchers of every lane are 2,444 LUT4 and 2,540 placed cells in both
builds, as at fa91c96. The search units moved by a few dozen cells against
the table above. The RTL of the lanes is that of fa91c96, but the netlists
of edade3c also hold the bridge input delay cells, so synthesis maps and
names the whole design afresh, and the naming rule below moves cells between
the loader and the rest of the unit (the loader -0.2 to -4.3 %, the cost
loop +0.8 to +1.0 %).

## Not checked

* The unit of a flattened cell is taken from its `hdlname`, or from the net it
  is named after and the cells it feeds (the check's own rule), so the split
  between the loader, the cost loop and the cells outside the sub-units
  moves by tens of cells from build to build (159 to 373 cells a lane were
  moved by their loads). The search unit as a whole and the trees, whose
  column cells carry an `hdlname`, do not depend on that rule.
* The R1 placement of seed 3 was not routed; that of seed 1 was.

## Release 2.1 netlist

The check was run again on the RTL of 03676f5 (release 2.1 with the memory
path fixes, the capture edge and the lane block defaults), both builds
synthesized by the flow's synthesis step and placed on seed 1 with the
floorplan of that commit:

```
make RANGE=R1 synth
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/r1/synth/paff_top.trimmed.json \
    --lpf constraints/paff.lpf --seed 1 --placer static --pre-place flow/floorplan.py --no-route \
    --write build/r1/place1/placed.json
make seeds SEEDS8=1 ALL_SEEDS_MUST_MEET=1    # R2, seed 1 met every check
python3 tools/growth.py --r1-netlist build/r1/synth/paff_top.json --r1-placed build/r1/place1/placed.json \
    --r2-netlist build/synth/paff_top.json --r2-placed build/pnr/seed1/routed.json
```

| Lane | Unit | LUT4 R1 | LUT4 R2 | Growth | EBR R1, R2 | Placed R1 | Placed R2 | Growth |
|---|---|---|---|---|---|---|---|---|
| 0 | search unit | 9,167 | 9,152 | -0.2 % | 20, 20 | 9,665 | 9,648 | -0.2 % |
| 1 | search unit | 9,178 | 9,191 | +0.1 % | 20, 20 | 9,672 | 9,687 | +0.2 % |
| 2 | search unit | 9,107 | 9,138 | +0.3 % | 20, 20 | 9,595 | 9,630 | +0.4 % |
| each | frame matcher (two trees) | 2,444 | 2,444 | 0.0 % | 0, 0 | 2,540 | 2,540 | 0.0 % |
| each | field-pair matcher (two trees) | 2,444 | 2,444 | 0.0 % | 0, 0 | 2,540 | 2,540 | 0.0 % |

The check passed (`growth: every search unit and matcher of 3 lanes within
10 % (63 figures)`, exit status 0, 26 s). The commits after 03676f5 change
the SDRAM controller only, which lies outside the lanes.
