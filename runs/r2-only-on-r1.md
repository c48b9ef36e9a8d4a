# R2-only cases on an R1 build

Each of the eight R2-only top-level cases was run once on an R1 build of the
device testbench (`RANGE=R1`, board cells), with the RTL of 417dd63 and the
testbench that was committed as bde59c6. The cases check the device against
the model at R2 whatever the build, so on R1 each must fail on a record. Each
did, on the first picture that has a reference:

| Case | First failure |
|---|---|
| `generated_r2_vertical_256x64` | region 0 frame cost is 2759, the model gives 2712 |
| `generated_r2_vertical_384x96` | region 0 frame cost is 2116, the model gives 314 |
| `generated_r2_diagonal_256x64` | region 0 field cost is 2281, the model gives 2276 |
| `generated_r2_diagonal_384x96` | region 0 field cost is 2948, the model gives 2880 |
| `generated_r2_edges_256x64` | region 0 frame cost is 2609, the model gives 2311 |
| `generated_r2_edges_384x96` | region 0 field cost is 5394, the model gives 5044 |
| `generated_r2_fields_256x64` | region 2 field cost is 3411, the model gives 3055 |
| `generated_r2_fields_384x96` | region 0 frame cost is 3333, the model gives 1750 |

```
case generated_r2_fields_384x96: failed (5665 us simulated, 4901088 steps, 62.1 s)
  records checked against the model at R2, the design is built for R1
  2808.677 us: channel 0 record with picture count 1 (source picture 1): region 0 (rx 0, by 0) frame cost is 3333, the model gives 1750
```

Every failure is on channel 0, picture count 1. On the R2 build all eight
pass. `make tb-r1`, in the test command, repeats the run of
`generated_r2_fields_256x64` on an R1 build and passes only when it fails in
this way; it passed in `.ci/run` at adc1676.
