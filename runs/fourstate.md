# Four-state run of the whole design

`paff_top` is simulated in Icarus 13 (`iverilog -g2012`) with both cell
variants, and every control output at the pins and a set of internal control
points must be 0 or 1 from the moment the last domain reset is released. The
run is

```
sh tests/fourstate/run.sh
```

which compiles `tests/fourstate/fourstate_tb.sv` against the flattened board
and silicon file lists, runs both for 200 us of simulated time side by side
(`RUN_US` sets another length), and then runs two planted copies of the design
that must fail.

The testbench drives `clk_25m`, the three pixel clocks at 74.25 MHz with
unrelated phases and slightly different periods, and `usb_clkout` at 60 MHz.
`reset_n` is low for the first 100 ns. Each port receives a small format (256
active pixels, 344 clocks a line, 22 lines a field) with separate syncs.
`RXF#` is held high and `TXE#` low, and `sdram_dq` and `usb_d` are pulled up,
so a captured input that nothing drives reads as ones. No host model is
present, so no register is written, and the ports and lanes stay disabled.
The SDRAM controller runs its initialization and then refreshes.

The SDRAM power-up wait (`INIT_CYCLES`) is cut from 25,000 to 2,500 memory
cycles by a `defparam` in the testbench, so that the run reaches the
initialization commands and about 25 refreshes within the time Icarus allows.
Icarus simulates about 1.3 us of this design per second.

## Checked points

| Domain, sampled at the falling edge | Points |
|---|---|
| memory | `sdram_clk`, `sdram_cke`, `sdram_cs_n`, `sdram_ras_n`, `sdram_cas_n`, `sdram_we_n`, `sdram_ba`, `sdram_a`, `sdram_dqm`, the `sdram_dq` output enable, controller `init_state`, `ready`, `burst_ready`, `read_valid`, `write_pop`, arbiter grants (`message_take`, `full_take`, `reference_take`, `decimated_take`, `debug_take`, `release_take`), `burst_valid`, `answer_valid`, `offer_valid`, `hold`, `ring_paused`, capture FIFO read enables and empty flags, clock monitor outputs |
| core, per channel | lane control (`picture_ready`, `start`, `cancel`, `busy`, `release_valid`, `reference_valid`), reader, writer, intra and cost phases, filter position, staging phase, search state, lane request valids, `record_ready`, `picture_valid`, `port_enable`, `lane_enable`, register bus claim and answer |
| core | register master, result mover, trace and memory register states, register bus request, claim and answer, host events |
| fifo | `usb_rd_n`, `usb_wr_n`, `usb_oe_n`, the `usb_d` output enable, FIFO PHY mode, framer state, receiver parse and dispatch states, reset controller state, reset command and answer valids |
| pixel, per channel | port tracking state, capture FIFO write enable |

The run also fails when the resets are never all released, when a domain
reset is asserted again, when the PLL is not locked at the end, when the
SDRAM initialization has not finished, or when a domain was never sampled.

## First run

Both variants failed on the SDRAM bank pins from the first memory cycle after
the release of the resets, and on nothing else (commit e370226):

```
fourstate_tb: all domain resets released at 4.050 us
fourstate_tb: FAIL sdram_ba unknown (xx) at 4.076 us
fourstate_tb: sdram commands other than nop 32 (refresh 30), sdram ready 1, usb bytes written 0
fourstate_tb: sdram_ba unknown in 24490 samples from 4.076 us
```

`paff_sdram_controller` sets `command_bank` to `a_bank`, the bank of the burst
in slot a, for every command, and `a_bank` has no reset value. It is loaded
only when a burst moves into the slot. The command pipeline forces the bank to
0 for MODE, but every NOP, PRECHARGE ALL and REFRESH before the first burst
carries an unknown bank. The pins are don't-care for these commands, so the
board works, but the four-state requirement is not met. On an earlier commit
the MODE command carried the same unknown bank, and every design case of the
top-level testbench stopped at 204.7 us with `MODE to the extended mode
register, which is not modeled`.

The fix belongs in `rtl/mem` and was not made here. Either `a_bank` gets a
reset value, or `command_bank` is 0 for every command that carries no bank. A
copy of the controller with `a_bank <= 2'd0` added to its reset branch was run
in place of the original to see whether anything else is unknown.

| Design | board | silicon | Unknown points |
|---|---|---|---|
| `rtl/` at e370226 | FAIL | FAIL | `sdram_ba` in 24,490 of 24,494 memory samples |
| the same with `a_bank` reset in a copy | PASS | PASS | none |

## Planted faults

Each plant replaces one reset assignment of a copy with an empty statement,
and the run counts it as caught only when the testbench fails on the planted
signal.

| Plant | Result |
|---|---|
| `phy_cke <= 1'b0` removed in `paff_sdram_controller.sv` | caught, `sdram_cke unknown (x) at 4.052 us` |
| `mode <= MODE_IDLE` removed in `paff_fifo_phy.sv` | caught, `fifo phy mode unknown (xx) at 4.052 us` |

The second plant leaves the bridge pins known, because `case (mode)` with an
unknown mode falls into the default branch, which drives the idle levels.
This is why the run checks internal states as well as pins.

## Time

| Step | Time |
|---|---|
| compile, each variant | 2 s |
| 200 us, board and silicon side by side | 150 s |
| two plants of 8 us, one after the other | 20 s, beside the long runs |
| `run.sh` in total | 152 s |

## Not checked

The run carries no host traffic, so port capture, lane processing, SDRAM
reads and writes, result upload and trace are idle throughout. Data values
on `sdram_dq` and `usb_d` are not checked, only their output enables. The
shortened power-up wait means that the SDRAM initialization timing is the
top-level testbench's job, not this run's.
