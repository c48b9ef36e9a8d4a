# Faults at the pins and the runs of the mended design

Four faults broke rules of the interface document or the specification with
legal input. Each was mended in the RTL and laid out again by a new place and
route of the whole device. No ECO was made, so no ECO script or patch exists.

| Fault | Rule | Cause | Mend |
|---|---|---|---|
| source loss at a clock stop | interface document, Events and Stopped pixel clock | the top level ORed the rise of each synchronized clock-stopped flag into the ports' source loss, so idle clocks at power-up, a hunting port and a clock still stopped each raised the event | the ports' own event alone (f8833a2) |
| answers held back by a sending host | specification, Bridge interface | after a read turn ended for waiting bytes the idle mode read again while `RXF#` was low, and writes needed `RXF#` high | a read turn cut short is followed by a write turn of up to 16 bytes (f8833a2) |
| slot kept at a pixel reset | specification, Effect of each reset alone, and Ring protocol | the capture writer saw a flush only at the next start word | the port's pixel reset reaches the writer through a synchronizer in the memory domain, and a flush aborts the slot held or asked for (f8833a2, e7855d8) |
| `OE#` low in a fifo reset | interface document, Timing at the pins | `OE#` was decided in the reset state from the unreset `RXF#` register into an I/O register without reset | no strobe is decided low before the first cycle after the reset (f8833a2) |

The first synthesis of f8833a2 failed the crossing check: the flush
synchronizers took `pixel_rst_n`, the inverse of the reset synchronizer's
flop, through a LUT.

    crossings: 3 synchronizer inputs come through logic instead of a flop
      pixel -> memory: clock_reset.pixel_reset[0].sync.sync_stage1_TRELLIS_FF_Q -> memory.capture[0].flush_sync.sync_stage0_TRELLIS_FF_Q.DI, logic levels 1

e7855d8 synchronizes the active-high level, which the flop holds, and the
check passes with 1,539 crossing bits.

## Cases

Each case of the top-level testbench was written from the documents and run
on the RTL of 6bc0edd before the mends, and on main after them.

| Case | On 6bc0edd | On main |
|---|---|---|
| `source_loss_clock_stop` | failed: three source loss events 5.8 to 8.3 us into the run with every clock idle, one while port 0's clock was stopped in a picture and between pictures, one from hunting port 2 | passed (889 us simulated) |
| `link_read_turns` | failed: the answer left only after all 612 bytes from the host were read | passed: 31 bytes read before the first answer byte, 581 of 612 still in the bridge when the answer was out |
| `reset_pixel_slot` | failed: 200 us and 1.4 ms after the answer, `MISSED_TOTAL` 0 and `RING_STATUS` 0x00001300 | passed: 1 and 0x00001400 |
| `reset_fifo_strobes` | failed: `usb_oe_n` low at 91 fifo edges inside the fifo reset and 451 inside the board reset | passed |

The four-state run's plant of the bridge PHY names its reset line by text.
The mend realigned that line, so the plant was not applied and the run
failed in the clean-clone CI of 632de95 (`plant plant_mode: line not found`).
b7bbf41 names the new line and the plant is caught again.

## Runs of the mended design

| Run | Commit | Result |
|---|---|---|
| test command, `.ci/run` from a clean clone, empty HOME, bare PATH | b7bbf41 | passed in 20 min 38 s beside the two runs below at a lower priority: 65 of 65 top-level cases, memory unit tests 50 of 50, host acceptance tests 21 of 21 |
| place and route, seeds 1 to 8 (ninth routing, `runs/memory-paths-2.1.md`) | e7855d8 | seeds 1 and 3 to 8 met every check, memory slack 0.57 to 1.42 ns; seed 2 missed the memory clock by 0.53 ns |
| memory subsystem out of context, seeds 1 to 4 (`runs/ooc-memory.md`) | e7855d8 | 174.64 to 192.05 MHz against 167 |
| netlist smoke test (`tests/netlist/run.sh` on the netlist of the ninth routing) | e7855d8 | passed, 6 records a channel, 2,835 s |
| line coverage (`make coverage`) | 632de95 | 96.7 % of the lines of `rtl/` (4,194 of 4,339) against 90 %, 52 cases |
| full-length sequence cases at 1920 x 1080 (the cases of `make full` other than `full_ring`, run by hand from the same testbench build, eight side by side at a lower priority) | 823ab63 | all eight passed: `full_static`, `full_vertical`, `full_pan`, `full_cut`, `full_edges`, `full_source`, `full_r2_diagonal` and `full_r2_edges`, 19.5 to 19.6 pictures per second a lane under full capture, 73.81 to 74.08 % of the memory cycles moving data and 70.60 % in the lowest steady window (needed 56.8 %), 3,683 to 5,256 s each |
| `full_ring` on the silicon cells (the testbench built with `rtl/silicon.f`, beside the sequence cases) | 823ab63 | passed: pause at count 21, resume at 25, 4 missed, 65.30 % of the memory cycles moving data and 60.96 % in the lowest steady window, 7,377 s. `full_ring` on the board cells (about 3.7 h) was not run |
