# Video capture at either PCLK edge

Release 2.0 sampled the video pins at the rising edge of `PCLK` only, so a
receiver that launches at the rising edge missed hold by 3.3 ns. Each used
video pin now passes an input DDR cell (`cell_io_in_ddr`, an `IDDRX1F` in the
board variant), and `EDGE` (bit 31 of `PORT_FORMAT`) picks the sample of one
edge in the fabric register behind it. This record shows that the device's
input DDR cells serve with this flow, so no per-port build parameter was
made.

## The cell's outputs

The installed Yosys (0.69) has `IDDRX1F` only as a black box
(`share/yosys/lattice/cells_bb_ecp5.v` and `share/yosys/ecp5/cells_bb.v`), and
neither `cells_sim.v` holds a model of it. The behaviour was therefore taken
from the vendor's simulation library model of `IDDRX1F`, read in public
source: `D` is sampled at every rising edge of `SCLK` and at every falling
edge, and the next rising edge moves the rising sample to `Q0` and the falling
sample to `Q1`. After rising edge `k + 1`, `Q0` holds the pin at rising edge
`k` (one cycle late) and `Q1` the pin at the falling edge between `k` and
`k + 1` (half a cycle late). The Trellis timing database of speed grade 7
agrees in form: `IOLOGIC` in mode `IDDRX1F` has only rising-edge arcs from
`CLK` to `RXDATA0` and `RXDATA1` (0.318 ns), a setup and hold of `DI` to the
rising edge (0.353 and 0.215 ns) and a least pulse width of 2.0 ns for each
clock phase. nextpnr packs the primitive into the IOLOGIC of its pin in mode
`IDDRX1_ODDRX1`, `Q0` on `RXDATA0` and `Q1` on `RXDATA1`, with `CLKIMUX` set
to `CLK`.

The project's model of the primitive is in `rtl/cells/board/ecp5_primitives.sv`
for simulation, and a stand-in of the same behaviour is in
`tests/netlist/ecp5_models.sv` for the netlist tests, where `models_tb` checks
it and fails on it with `Q0` and `Q1` swapped.

## Synthesis and packing

`make synth pack` at 48fbdc6 gave 33 `IDDRX1F` cells, 11 for each port, and
the crossing, clock plan and reset tree checks passed. nextpnr packed every
one into the IOLOGIC of its pin, and the IOLOGIC count stayed that of release
2.0, because each of these pins had its input register there before:

```
Info: IOLOGIC component channels[0].port.pins.bit_register[0].input_register connected to PIO Bel X0/Y47/PIOB
IOLOGIC             90 of     224
SIOLOGIC            13 of     141
```

The routed I/O check's test design (`tests/cases/checks/io_budget.sv`, run
by `tests/checks/run.sh`) now takes its three video pins through
`cell_io_in_ddr` on the clock of pin H3, a PCLK input in bank 6, and nextpnr
placed and routed it with the cells in IOLOGIC on that pin's global buffer:

```
video: port 0, 3 pins in input DDR cells on video0_pclk, 1 without a load
  falling-edge launch, EDGE 0, rising-edge sample: setup 2.56 ns and hold 2.56 ns of margin
  rising-edge launch, EDGE 1, falling-edge sample: setup 2.56 ns and hold 2.56 ns of margin
  falling-to-rising hand-off in the cell: 5.86 ns of low phase against the cell's 2.00 ns minimum pulse width (...)
video: 1 of 1 ports within the budgets of both receivers
```

`flow/io_delays.py` had recorded the IOLOGIC mode only, which
`IDDRX1_ODDRX1` shares with the output DDR cell of `sdram_clk`. It now also
records the loads on `INFF`, `RXDATA0` and `RXDATA1` and the clock input mux,
and marks a cell in mode `IDDRX1_ODDRX1` with a loaded `RXDATA0` as an input
DDR cell. `tools/io_budget.py` requires such a cell on every used video pin,
both samples loaded, the clock mux on `CLK`, the port's own PCLK pin through a
global buffer and no input delay, and checks both receivers' budgets and the
hand-off on every routed seed.

## Choice of sample

| Test | Result |
|---|---|
| `port_edge_tb`, board and silicon cells, both receivers on both settings | each receiver taken word for word on its own setting, 511 or 512 of 512 samples inside the changing window on the other |
| the same with the port's choice inverted, and with the board cell's samples swapped | both caught |
| `edge_switch` (Verilator), port 0 changed to a rising-launch receiver at picture 2 and back at picture 5 | passed, all 7 pictures of every port recorded and equal to the model |
| `edge_sequence` (Verilator), `source_sync_384x96` on three rising-launch receivers with `EDGE` 1 | passed, records as the case lists |
| netlist smoke case on the netlist of 48fbdc6 with the `IDDRX1F` stand-in (`tests/netlist/run.sh`) | passed in 181.5 s, the build and run 2,916 s |
| both Verilator cases on a build with the port's choice inverted (not in CI) | both failed, the first record of each port differs from the model (for example frame cost 2602 against 1916 in region 0) |

The first form of `active_edge` took `EDGE` only at a field-1 start. In
`port_edge_tb` the rising-launch receiver with `EDGE` 1 then failed, because
after the pixel reset the port sampled at the rising edge, read the syncs
inside their changing window as unknown, found no field-1 start and never
changed edge. A real register takes the old or the new level there, but a
port that hunts gains nothing from the wrong edge, so a hunting port now takes
`EDGE` at once.

The first form of the Verilator source drove junk on every pin between the
other edge and its launch edge. In `edge_switch` the port then read the
syncs of the first few clocks of picture 2 as junk through the old edge,
found field-1 edges that were never sent, and counted pictures that did not
exist. A register that misses hold takes the old or the new level of a sync,
never a level the receiver did not drive, so the source now keeps the syncs
and `DE` at their old level there and drives junk on luma and chroma only.

## Not run

The full design was not placed and routed with the DDR cells, so the routed
figures of the three ports and the check of both budgets on four seeds come
with the next `make seeds`. The transfer from the falling-edge to the
rising-edge register inside the cell has no arc in the timing database and is
covered only by the least pulse width.
