# Threaded top-level testbench

With `--threads 4` the top-level testbench gave records that differed from
run to run: 4 of 5 runs of `generated_static_256x64` failed on channel 2
frame costs, each at another packet (packet 23 at 992.053 us, picture 0,
region 4, 2357 against 2341 in one run; 1414.457 us, picture 1, in two
others; 2664.286 us, picture 4, in the fifth).

The cause was the same-edge read check of the dual-port memory models
(`cell_ram_dp`, both cell variants, simulation only). Its write and read
processes passed their edge records to each other through blocking writes
and assumed that each process ran whole, one after the other. Verilator
splits such processes and gives no order between a blocking write in one
clocked process and a read in another. In the threaded build the mtask graph
of the generated code put the two halves of 18 of the 95 memory instances on
different threads with no order between them, among them banks 5, 9 and 14
of channel 2's search window. When the write half ran first, a legal read of
the word written one edge earlier was taken as a collision and read as X.
Lint (`-Wall`, with and without threads) reports nothing, because the check
had `BLKSEQ` switched off and `BLKSEQ` does not see such a race. The RTL and
the synthesized cells are not involved.

From 1551650 each port keeps its last enabled edge (time, address, read
number) in nonblocking writes and the two records are compared
combinationally. The cell testbench's same-edge read, which had read a word
never written and so passed with the check removed, now reads a written
word and fails on both cell variants with the check removed.

| Build | Runs of `generated_static_256x64` | Packets |
|---|---|---|
| 4 threads, before 1551650 | 5 | 4 runs failed, each different |
| 1, 2 and 4 threads, from 1551650 | 5 on 4 threads, 1 each on 1 and 2 | identical (55 packets) |

`reset_core`, `reset_memory`, `generated_pan_384x96`, `trace_lanes_low` and
`ring_full_resume` gave the same packets on 1, 2 and 4 threads, and the
progress lines of `full_ring` were the same on 1, 2 and 4 threads over its
first 80 to 100 ms.

Rates on the shared machine (load average 12 to 26):

| Threads | `generated_static_256x64` | `full_ring`, capture only | `full_ring` with lanes 1 and 2 |
|---|---|---|---|
| 1 | 129 us/s | 124 us/s | 127 us/s |
| 2 | 198 us/s | 163 us/s | 175 us/s |
| 4 | 177 us/s | 187 us/s | 143 us/s (110 to 189) |

The test command already runs its cases side by side, so it builds every
testbench on one thread. `make full` runs `full_ring` on the board cells on
two threads (`RING_THREADS`) beside the single-threaded sequence cases.

Not run: a whole `full_ring` on threads before the release run, and a
cycle-exact trace of the first false X in the original threaded build, whose
mtask split changed when it was instrumented.
