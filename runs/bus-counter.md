# Bus data counter against the SDRAM pins

The full-length runs of release 2.0 read `BUS_DATA_CYCLES` 0.3 to 0.4 points
of the window below the words that the testbench's SDRAM model counted at the
pins. The interface document defines the register as the data words that
moved on the bus, read or written, with the masked words of a burst left out.

## Cause

The SDRAM controller gave the counter one strobe, `bus_word`, the OR of two
flags from different pipeline stages. A written word was flagged while it was
sent to the I/O registers, before the pins carry it, and a read word when it
was captured behind the input registers, after the pins. At a
change from reading to writing the last read words and the first write words
are on the pins a few cycles apart, so both flags can be set in one controller
cycle, and that cycle counted one word instead of two. The pins lose nothing,
so the register fell short by one word for each such cycle.

Two smaller differences came from the definitions. The read flag was the word
kept for the requester, so the words of a read burst that the controller drops
(a request that starts or ends inside a burst of eight) were on the pins with
DQM low but not counted, against the interface document. The model's pin
count, `words_read + words_written`, counted every word of every burst,
including the write words that DQM masks. The picture traffic of the cases has
neither kind, because its requests are whole bursts, but every debug access
drops or masks seven words.

## Fix

The controller now reports `bus_words`, the number of words that a cycle
moved (0 to 2), and `paff_bus_counters` adds it. The read term counts every
word of a read burst, so the register is exactly the number of words on the
data pins with DQM low, which is what the interface document now states. The
testbench model counts `data_words` the same way: a written word when DQM is
not all high at its edge, a read word when the model drives it. The full-length
case uses that count, and `bus_counters` compares the two exactly.

`bus_counters` (tests/tb/cases_bus.cpp) runs four 256 x 64 pictures of
vertical motion on all three ports with the lanes behind them, inside one
window of 1,252,861 memory cycles that starts and ends while the bus carries no
data word (the case fails if a word moves within 50 us of the start or between
the last record and the end). After the pictures it makes one debug write and
one debug read, so a masked write and a dropped read are in the window too.

| Build | Pin words, DQM low | `BUS_DATA_CYCLES` | Result |
|---|---|---|---|
| 2.0 strobe (`capture_keep` OR write flag), pictures only | 122,880 | 122,755 | fails, 125 short |
| every read burst word, still one strobe, pictures only | 122,880 | 122,755 | fails, 125 short |
| two-bit count, pictures and debug accesses | 122,889 | 122,889 | passes |
| two-bit count, `+bus_plant` adds one pin word | 122,890 | 122,889 | fails as planted |

The second row shows that the picture traffic drops no read word, so all 125
missing words are cycles in which a read and a write word met. In the passing
run the window held 61,448 read and 61,448 written words at the pins, 7 of the
written ones masked:

```
  bus: window of 1252861 cycles, 61448 words read and 61448 written at the pins, 7 written words masked, 122889 with DQM low, BUS_DATA_CYCLES 122889
case bus_counters: passed (10416 us simulated, 9011735 steps, 93.5 s)
  10416.207 us: BUS_DATA_CYCLES 122889, the SDRAM pins moved 122890 words with DQM low in the window
case bus_counters: failed (10416 us simulated, 9011735 steps, 99.3 s)
```

## Commands

```
make -C tests/tb BUILD=$PWD/build/tb BUILD_JOBS=3 CASES=$PWD/build/cases one CASE=bus_counters
build/tb/device/tb --case bus_counters --cases build/cases +bus_plant
```

The first two rows were run before the debug accesses were added to the case.
The full-length runs were not repeated, so the size of the correction at full
size is not measured. Because the register now counts both words of such
cycles, the bus efficiencies that the full-length runs and the specification
quote will read higher, by about the 0.3 to 0.4 points of the known issue. The full-length case keeps its tolerance
(0.1 point above and 1 point below the pins), because its tick windows are not
the device's windows.
