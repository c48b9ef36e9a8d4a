# Full-size place and route, first run

The whole design (three lanes, R1 ranges, board cell variant) was synthesized
at commit 1ad51b2 with `synth_ecp5 -nowidelut` and placed and routed with
nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7 --placer static
--seed 1 --timing-allow-fail`, LPF applied. The allow-fail option was used to
get figures from this first run and is not used for a release.

## Synthesis

| Cell | Used | Device | Share |
|---|---|---|---|
| LUT4 | 34,560 | 83,640 | 41.3 % |
| CCU2C (two LUTs each) | 12,920 | | |
| TRELLIS_FF | 53,944 | 83,640 | 64.5 % |
| DP16KD | 141 | 208 | 67.8 % |
| MULT18X18D | 36 | 156 | 23.1 % |

Synthesis took 576 s and 3.4 GB.

## Placement

The static placer took 892 s. Its estimate after placement:

| Clock | Target MHz | Estimate MHz |
|---|---|---|
| memory | 125 | 34.3 |
| core | 50 | 39.6 |
| pixel0 / 1 / 2 | 74.25 | 48.9 / 49.8 / 56.8 |
| fifo | 60 | 71.9 |
| reference | 25 | 148.0 |

## Routing

The default router (router1) had routed 62,000 of 266,673 arcs after 880 s,
with each batch of 1,000 arcs taking longer (from 1 s to 38 s). At that rate
the run would have taken several hours, so it was stopped. No routed figures,
report or placement picture came from this run.

## What followed

The next run uses router2 (`--router router2`), two seeds side by side, on a
netlist synthesized after the memory subsystem's timing fixes. The estimates
above already show every fast clock short by a factor of two or more in the
full device, while each unit alone met its clock with a third of margin, so the
limiting paths of the routed run decide the fixes.
