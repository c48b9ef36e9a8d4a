# LANE_STATUS at a record close

`LANE_STATUS` bit 2 is "stalled on the result buffer" (interface document,
Channel registers), and a lane stalls once the stream buffer cannot take its
waiting record and its next record is complete as well (Records). The flag
was `cost_write_valid && !result_write_ready`, a region write held on a full
result buffer. The 4,096-word buffer fills only with a full-size record, so
at every smaller size the lane is held at the record close instead
(`close_ready = !record_ready || record_start`), and the flag stayed clear
there. From d52e320 it also takes the held close,
`cost_close_valid && !close_ready`. The trace vector's result stall bit is
the same flag.

## The case

`lane_status_stall` (`tests/tb/cases_status.cpp`) runs channel 0 at 256 x 64
with `RESULT_CONTROL` 3 and pictures without a gap. From the header of the
second record the host holds `TXE#` high and lets only answers through, one
read at a time, so no stream byte leaves. The stream buffer takes records 3
to 5 whole (159 words each) and 35 words of record 6, record 7 closes and
waits, and record 8 is held once complete, so `RECORD_COUNT` stops at 7. The
case reads `LANE_STATUS` and `RECORD_COUNT` with record 7 waiting (bit 2
must be clear), then four times over 2 ms once record 8 is complete (bit 2
set, count 7), and 20 us after the host takes bytes again (bit 2 clear,
count above 7). The sample times are 4.0 to 6.0 ms into the hold, because
the bench's picture period is 0.602 ms and the stall begins about six
periods in.

| RTL | result |
|---|---|
| a60328a | failed: `LANE_STATUS bit 2 clear while the lane is stalled on the result buffer: read 0x3 at 4.0 ms into the hold`, and the same at 4.6, 5.2 and 6.0 ms; every other check passed and all 11 records matched the model (125 s) |
| a60328a with the flag of d52e320 | passed, `LANE_STATUS` 0x3 and `RECORD_COUNT` 8 after the release (137 s) |
| main | passed in the test command (see README, Test command) |

The checks were also seen to fail on bad inputs that are not committed: the
flag tied to 1 fails the reads at the hold start, with record 7 waiting and
after the release, and a copy of the case that never releases the hold
fails the count after the release.

## Not checked

The case runs on the board cells of the R2 build only. The held reads rely
on each answer being ready within about 5 us of its request (it took about
1 us), and a slower answer would fail the case with a testbench message
rather than the rule's.
