# Changelog

## 2.1 (not yet released)

- Memory clock paths: each synchronized Gray pointer of the asynchronous
  FIFOs is decoded over two registers (at most three LUT4 before either),
  the capture writer's read enable is a register formed a cycle ahead and
  the port registers the FIFO head in every cycle, the SDRAM controller's
  slot B fields follow its input register while B is empty and its row is
  held twice (one copy for the row compare), the controller queue of the
  arbiter is a ring, and the controller's ready flag passes two registers
  (`runs/memory-paths-2.0.md`, `runs/ooc-memory.md`). From the routings of
  the 2.1 netlist (`runs/memory-paths-2.1.md`): each side of an
  asynchronous FIFO takes its reset from a synchronizer of both resets,
  the queue's valid flag forms its own accept, the write sequence issues
  from kept copies of the controller's issue flags, the floorplan holds
  only the flip-flops of the controller's synchronizers, each staging
  register of a FIFO's output register stage takes its enable from a
  register of its own, slot B's fields load under a copy of B's valid
  flag, the input register's fields under a third copy of its valid flag,
  the write sequence's state and last flag at the issue of the originals
  and its pops and tag at that of the copies, each port's memory reset
  synchronizer is kept and held in its port's region, and the floorplan
  holds the ports' registers of the FIFO write word in their port regions. `flow/timing.py`
  fails the memory clock below a margin of 0.5 ns, and `make seeds
  SEEDS8=1 ALL_SEEDS_MUST_MEET=1` routes seeds 1 to 8.
- Video capture at either PCLK edge: each used video pin enters an input
  DDR cell (`cell_io_in_ddr`), and PORT_FORMAT bit 31 (EDGE) picks the
  sample, taken at the next field-1 start. Its reset value keeps the
  falling-edge receiver of 2.0.
- The lane block and its units default to R2. `VERSION` is set by the top
  level only and reads 0x00020102 (0x00020101 on an R1 build); `make
  lane-range` compares the lane block's range with the top level's.
- The bridge input delay is the `INPUT_DELAY_TAPS` parameter of
  `cell_io_in` and `cell_io_bidir`; the delayed cells are gone.
- `BUS_DATA_CYCLES` counts every word at the SDRAM pins with DQM low (0 to
  2 words a cycle at a turnaround), which `bus_counters` compares exactly.
- Host program: `host/paff-host` (probe, regs, capture, trace, compare)
  over libftdi1 or the top-level testbench as a simulated device
  (`--serve`), with its user guide in `doc/host.rst` and its acceptance
  tests in the test command.
- Full-size R2 cases `full_r2_diagonal` and `full_r2_edges` in `make full`.
- `make release` routes seeds 1 to 8, each of which must meet every check,
  and runs the full-length sequence cases, coverage and the netlist smoke
  test at a lower priority than the ring cases.
- Source loss events come from the ports alone: idle pixel clocks at
  power-up, a hunting port and a clock while it is stopped raise none, and
  a port that is not hunting raises one once its stopped clock runs again.
- A pixel reset makes the capture writer abort the slot it holds or has
  asked for, through a synchronizer of the port's reset in the memory
  domain, so the slot returns to free and the picture counts as missed
  within the reset.
- The bridge PHY follows a read turn that ends for waiting bytes with a
  write turn of up to 16 bytes while `RXF#` stays low, so a host that
  keeps sending gets its answers, and `OE#` stays high through a fifo or
  board reset.
- The top-level testbench has `source_loss_clock_stop`,
  `link_read_turns`, `reset_pixel_slot` and `reset_fifo_strobes`.
- The interface document and the specification name the stream buffer
  ahead of the link and its effect on event order, event wait,
  `RESULT_CONTROL` bit 1 and the lane stall, and state `PORT_STATUS`
  while a clock is stopped, trace arming after the read-out, `OE#` in a
  read turn, the `BUS_WINDOW` field, the lane cycle floor at every size and
  the break after more than two line periods without `HSYNC`.
- `LANE_STATUS` bit 2 and the trace vector's result stall bit are set
  while the lane's record close is held on the result buffer as well as
  while a region write is held, so they show the stall at every picture
  size. The top-level testbench has `lane_status_stall`.
- The SDRAM controller's issue logic takes a new burst from a register of
  its own (`quiet` is formed from two registers), the capture and
  decimated writers fetch from a registered pop of their own, and the
  controller's input register takes the queue's valid flag from a copy in
  the arbiter. The floorplan holds the controller's registers, found by
  their source file, next to the SDRAM pins, all but those that feed the
  arbiter and the writers, and places the memory reset synchronizer at the
  middle of the die. The controller's write word register, which the I/O
  cell registers again, stays free, and so does every cell that carries a
  port's name but was synthesized from another block's sources.
- The core reset is carried by a global clock network behind its
  synchronizer (`cell_reset_buffer`, a `DCCA` on the board, a wire on
  silicon), so its 4,534 loads take no general routing, and its
  asynchronous reset comes from a `cell_reset_gate` of one LUT. The reset
  tree check follows a reset through a global buffer.
- The prefetching read side of `cell_fifo_async` fetches on a registered
  compare of the fetch pointer with the decoded write pointer of the cycle
  before, so a word becomes fetchable one read cycle later.
- `tools/router_debug.py` counts router1's work by net, tile and wire kind
  from a debug log.

## 2.0

The second release is the R2 build of the prototype: every lane's matchers
search +/-12 frame rows and +/-6 field rows per reference field, on the pins,
clocks and board of 1.0. It was built from commit edade3c in a clean
checkout by `make release` on 2026-12-24, and `runs/release-2.0.md` keeps
its record.

The committed seed 1 meets every clock with no hold violation. The core
clock reaches 72.76 MHz against 50, the memory clock 145.92 MHz against
125, the pixel clocks 100.04 to 109.49 MHz against 74.25 and the FIFO clock
91.27 MHz against 60. All four seeds meet every check, the lowest memory
clock at 127.39 MHz on seed 4. The synthesized design takes 28,752 LUT4,
12,388 CCU2C, 56,150 flip-flops, 149 block RAMs and 36 multipliers, and each
lane's search unit is within 0.1 % of its size in R1.

The bitstream is 2,273,107 bytes long, with the SHA-256 digest
`79c748ee2f162968f4ba4caabf6a0d63f0c03c97e69d3c904593d14ad5067309`. A second
place and route of the committed seed from the same commit gave a bitstream
identical to it.

The top-level testbench passes 57 of its 57 cases at R2 and covers 96.4 % of
the lines of `rtl/`. The smoke case passes on the synthesized
netlist, and the four-state run shows no unknown control output after reset
on either cell variant. At 1920 x 1080 every full-length case passes, the
lanes analyze 19.5 to 19.6 pictures per second while all three ports
capture, as the R2 search allows, and 73.5 to 73.8 % of the memory cycles
move data. In `full_ring` capture pauses at picture count 21 with the ring
full and resumes at count 25, with 4 pictures missed, on both cell variants.

Changes against 1.0:

- The default build is R2: both matchers of every lane search +/-12 frame
  rows and +/-6 field rows per reference field. The top-level parameter
  `SEARCH_RELEASE` selects the range, `make RANGE=R1` builds R1, and
  `VERSION` reads 0x00020002 (0x00020001 on an R1 build).
- The requester bridge clears its read data head register on a memory reset.
  A word held there at the reset was taken as the first word of the lane's
  next burst, so every later burst of that lane ran one word late.
- The floorplan holds the SDRAM controller's reset and drain synchronizers
  and its drained flag next to the controller, and the capture writers' pop
  decisions in their ports' regions (`runs/pnr-11.md`).
- The floorplan places the port FFs that the packer leaves without a LUT
  partner before the static placer, which ended the strict legaliser's stall
  on the R2 netlist (`runs/pnr-12.md`).
- The bridge inputs `D[7:0]`, `RXF#` and `TXE#` pass the input delay of their
  I/O cells (127 taps) before their registers, so hold at the bridge inputs
  is met on the assumed figures. The video ports, the bridge inputs and the
  oscillator have budgets in `doc/board.rst`, checked on every routed seed.
- `make release` names its release from `RELEASE` or the changelog's newest
  heading and records the build's search range and `VERSION`.
- Hand-off documents for R2: the sign-off of 2.0, the bring-up's readings
  that tell an R1 build from an R2 one, each build's range beside `VERSION`
  in the interface document, and the silicon hand-off's range parameters and
  routed R2 crossings.
- Specification: the R2 lane rate, ring fill and full-length figures, the
  vector distance and cost widths of both builds and the window reach;
  review rows 26 to 28.
- Tests: eight R2-only top-level cases whose R1 and R2 model records differ,
  the search unit case at the distance and cost extremes, the lane and search
  unit tests on both ranges, an R1 top-level build in CI, and the growth
  check of the search units (`tools/growth.py`).
- Tools after edade3c, which change no RTL, constraint or flow setting: the
  routed crossing check names its worst word, `tools/logic_depth.py` counts
  the LUT levels into named registers of the netlist, and the model searches
  the R2 ranges unless told `--release 1`.
- From 1.0 onwards: the synthesis step checks the reset tree of the netlist
  (`tools/reset_tree.py`), `.ci/run` takes numpy and docutils from apt when
  the python it finds refuses pip, and the two board reset cases share one
  check of the first record after the reset.

## 1.0

The first release is the whole prototype on the LFE5U-85F-7 in the CABGA554
package: three channel lanes behind three 1080i ports, the SDR SDRAM picture
ring and the USB FIFO host link. It was built from commit 0835771 in a clean
checkout by `make release` on 2026-12-23, and `runs/release-1.0.md` keeps its
record.

The committed seed 1 meets every clock with no hold violation. The core clock
reaches 75.45 MHz against 50, the memory clock 130.36 MHz against 125, the
pixel clocks 91.74 to 118.19 MHz against 74.25 and the FIFO clock 99.05 MHz
against 60. Of the four seeds, 4 meet every check. The synthesized design
takes 28,660 LUT4, 56,150 flip-flops, 149 block RAMs and 36 multipliers.

The bitstream is 2,273,107 bytes long, with the SHA-256 digest
`d224a68b2350d719e88fbdbea6d6f996df2be487ff18e1ccc151eaafe7c18027`. A second
place and route of the committed seed from the same commit gave a bitstream
identical to it.

The top-level testbench passes 48 of its 48 cases and covers 96.4 % of the
lines of `rtl/`. The smoke case passes on the synthesized netlist, and the
four-state run shows no unknown control output after reset on either cell
variant. At 1920 x 1080 every full-length case passes on the board cells, the
lanes analyze 27.4 to 28.3 pictures per second while all three ports capture,
and the bus runs at 82.9 to 89.5 % efficiency in the steady windows. In
`full_ring` capture pauses at picture count 21 with the ring full and resumes
at count 24, on both cell variants.

The targets that are not met and the parts not yet built are listed under
known issues in the README.
