# Ring protocol model check

The ring protocol of the specification (section "Ring protocol" under "Ring")
is checked with two Murphi models in `models/`, run with rumur 2025.02.02
from the Debian package, its C compiled with `gcc -O2 -mcx16`, 3 threads.
`make -C models` runs the four clean configurations and `make -C models
check-mutants` the planted faults. Each run has a limit of 300 s, and a run
that times out, does not build or does not print its result fails the target.

## Clean runs

Runs of commit e728ee1, whose pipeline model follows the `paff_arbiter` of
2e61647. The machine had a load average between 22 and 31 on 15 cores during
these runs, so the times are upper figures.

| Run | Slots | Resume | Counts | Progress | States | Rules fired | Time | Result |
|---|---|---|---|---|---|---|---|---|
| messages | 2 | 1, 2 | mod 4 | yes | 2,672,352 | 10,622,044 | 69 s | no error |
| messages3 | 3 | 2 | mod 4 | no | 4,623,272 | 18,662,861 | 65 s | no error |
| pipeline | 2 | 2 | mod 4 | no | 6,111,104 | 25,522,368 | 75 s | no error |
| pipeline_progress | 2 | 2 | mod 2 | yes | 1,328,896 | 6,024,032 | 60 s | no error |

The whole target took 4 min 58 s. All runs have 2 bursts per picture. Each
checks the invariants and assertions of ownership, data, order and tables, and
the runs marked with progress also the three liveness properties of the
specification. messages3 with progress took 223 s on 6a0a3ae and 259 s on
754f7bd (9,246,544 states, 139 s of it exploring), 41 s from the limit, so it
now runs without progress, which is judged with 2 slots.

```
messages           pass      2672352 states    10622044 rules    69s
messages3          pass      4623272 states    18662861 rules    65s
pipeline           pass      6111104 states    25522368 rules    75s
pipeline_progress  pass      1328896 states     6024032 rules    60s
```

## Pipeline model brought to the RTL

The earlier pipeline model checked the slot pipeline as the specification
first stated it, with the choice made in S and the interlock against R, D and
W. The arbiter RTL makes the choice within each group a cycle ahead of S,
keeps apart the operations of one channel chosen in consecutive cycles, and
offers the lane and debug requesters in turn. The model now has the choice register, S,
R, D and W as registers of their own, forms its candidates with the RTL's
terms (`hold` of the next cycle, the reclaim's two samples of the synchronized
core reset, the slot flags), takes the grant of a `take` a cycle before R and
writes the whole channel entry back in W for every channel operation. The
offer and release cells empty when the core reset starts, as the crossing
cells do, while the lane's read requests stay until `hold` resets them,
because the requester keeps offering the request it has already loaded. The
memory side leaves its reset with `hold` set, so the first reclaim runs
without a read slot. The other channels and requesters are left out, and the
choice is free where they would decide it, which also stands for the cycles in
which the lane's read requester does not have its turn.

The model was first written against 6ced27c and then checked against ceebf51,
which registers every term of the choice a cycle earlier. Those terms are
formed from the next state of the tables, and the three that are sampled early
(a message from its second cycle at the head, the lane eligibility the cycle
before its turn, the debug request) are source timings that the model already
allows, so the same model covers both commits. 972d2d1 takes the kind of the
capture winner at S from a copy of the message kinds made in the cycle the
winners are formed, which is the same value.

2e61647 keeps every channel named by a winner of the current cycle out of the
next winners, and S then checks its winner only against the controller queue.
The model took the same change. Because a channel now stands down for a cycle
only when the round-robin names it, the model lets the round-robin leave the
channel without winners in any cycle, and lets S take the winner of any group
or none. The earlier versions took only the highest group of the channel at
S, which left out a lower group of the channel going first when a higher
group's winner of another channel is held back by the queue.

No counterexample was found on the RTL pipeline. With the progress properties
at modulo 4 the model did not fit the limit, so the runs were split. The three
rows over the limit are versions of the model on the way to 6a0a3ae (the turn
as a choice of its own, a register for the cell reset a cycle after `hold`),
and no later model was run with progress at modulo 4. The version of 6a0a3ae
dropped the lane's read requests when the core reset started. The RTL
requester still offers its loaded head until `hold` resets it, so 0a756ba keeps
the requests, which adds the read burst the RTL can issue in those cycles.

| Pipeline model | States | Time | Result |
|---|---|---|---|
| specification pipeline, mod 4, progress | 4,917,632 | 111 s | no error |
| RTL pipeline, mod 4, progress, turn as its own choice | 11,775,872 | 490 s | no error, over the limit |
| RTL pipeline, mod 4, progress, turn folded into the bubble | 11,629,952 | 355 s | no error, over the limit |
| RTL pipeline, mod 4, cells following `hold` at once | 11,295,360 | 350 s | no error, over the limit |
| RTL pipeline, mod 4, no progress | 5,647,680 | 65 s | no error |
| RTL pipeline, mod 2, progress | 1,233,760 | 34 s | no error |
| read requests kept over the reset start (0a756ba), mod 4 | 6,488,896 | 67 s | no error |
| read requests kept over the reset start (0a756ba), mod 2, progress | 1,413,600 | 45 s | no error |
| winners kept apart, any group at S (754f7bd), mod 4 | 6,111,104 | 75 to 88 s | no error |
| winners kept apart, any group at S (754f7bd), mod 2, progress | 1,328,896 | 46 to 60 s | no error |

In the over-limit runs exploration took 112 to 143 s on 4 threads and the
final liveness pass of rumur, which runs on one thread, the rest.

## Finding in the design

The first message model failed after 27,085,613 states with "picture count and
missed count disagree". In its trace picture 2 was aborted, so picture 3 was
committed with a missed count of 1 and offered. A core reset then reclaimed
picture 3, and the first design added 1 to `lost` and had already cleared
`lost` at the offer. Picture 4 was therefore offered with a missed count of 1
where 2 was due, because the missed count carried by picture 3 vanished with it.

The reclaim now adds the reclaimed slot's missed count plus one to `lost`, and
`lost` is cleared by a release instead of an offer. The descriptor at the read
pointer is read in R for the reclaim. The case is listed in
`tests/ring/README.rst` ("Reclaimed picture with a missed count").

| | First design | Fixed |
|---|---|---|
| reclaim adds to `lost` | 1 | slot missed + 1 |
| `lost` cleared by | offer | release |
| message model, 3 slots | error after 27.1 M states (counts modulo 8, resume 1 to 3) | no error, 9.2 M states (modulo 4, resume 2) |

## Planted faults

Each fault is a switch (`FAULT`) in a copy of a model. The target passes only
if every copy reports an error. The pipeline faults run in the configuration
of `pipeline_progress`. The state count at which an error is found varies from
run to run with 3 threads. The whole target took 80 s on e728ee1.

| Fault | Model | Weaker rule | States | Error |
|---|---|---|---|---|
| 1 | messages | end taken with capture writes open | 184 | commit before every burst completed |
| 2 | messages | abort taken with capture writes open | 150 | slot written by two pictures |
| 3 | messages | first reclaim design (above) | 298,474 | picture count and missed count disagree |
| 4 | messages | reclaim without waiting for open reads | 2,683 | slot read while not held by the lane |
| 5 | messages | offer kept in its cell across a core reset | 1,128 | invariant "offer only outside a hold" failed |
| 1 | pipeline | interlock without W | 710 | slot written by two pictures |
| 2 | pipeline | no interlock | 588 | invariant "free count matches slot states" failed |
| 3 | pipeline | offer cell emptied when the core reset starts but not held in reset | 7,321 | invariant "offer only outside a hold" failed |
| 4 | pipeline | channel named by a winner not kept out of the next winners | 454 | invariant "free count matches slot states" failed |
| 5 | pipeline | reclaim only with a read slot | 8,472 | liveness property "ring drains" violated |

Pipeline faults 1 to 3 are the earlier ones carried over to the RTL pipeline.
Fault 1 used to leave W out of an interlock against R, D and W. Its trace is
now a `write` in W with an `abort` formed as a candidate in the same cycle,
which sees `writes_open` still at zero, frees the slot and lets the write land
in it after the next take. Fault 3 used to load an offer into the cell after
`hold` was set. Loading into a cell that is in reset alone is equivalent in the
new model, because the cell is emptied again in the cycle `hold` rises, so the
fault now also drops that level reset and keeps only the clear at the start of
the core reset. Fault 4 was first the check of the winner against the
operation in S, which 2e61647 replaced by keeping the winners apart. Either
weakening runs an operation twice, because its winner is formed again in the
cycle it is chosen. Fault 5 leaves `hold` set for good from the power-up
reclaim on. In other runs fault 1 was also reported as "commit before every
burst completed", the `end` twin of the same trace.

## Top-level case

`ring_reset_unread` (`tests/tb/cases_ring.cpp`) drives the condition of
pipeline fault 5, a core reset while channel 0 holds no slot. Picture 0 is
being written, nothing is committed or read, and after the reset the reclaim
must end `hold` without a slot to return.

| Tree | Arbiter | Result |
|---|---|---|
| 6a0a3ae | ceebf51 | passed, 3,075 us simulated in 59.8 s, first record after the reset is picture 0 with count 0 and 0 missed |
| b065e4f, reclaim made to need a read slot | ceebf51 with the fault | failed, picture 0 stays committed and no record follows the reset |
| abf4360 | 972d2d1 | passed, 3,075 us simulated in 72.8 s |
| 0432b54 | 2e61647 | passed, 3,075 us simulated in 67.0 s |

```
  809.777 us: RING_STATUS a picture after the reset shows 1 committed and 20 free, expected 0 and 20 with picture 0 offered
  8122.200 us: no record after the core reset
case ring_reset_unread: failed (8122 us simulated, 7027037 steps, 128.1 s)
```

On abf4360 and on 0432b54 the five ring cases of `tests/tb/cases.cpp` passed
as well (`ring_reclaim_missed`, `ring_abort_restart`, `ring_reclaim_reads`,
`ring_offer_reset`, `ring_full_resume`), and on 0432b54 also
`ring_descriptor_behind` and `reset_core`. The rest of the top-level cases was
not run for this work.

The planted copy also never clears `hold` after power-up, so every other case
would fail on it too. Pipeline faults 1 to 4 have no case of their own. The
stimuli of 1 to 3 cannot be timed from the pins (`tests/ring/README.rst`), and
fault 4 runs every operation twice, which every case sees.

A first pipeline fault 3, a controller queue credit that ignores bursts in
R, D and W, was not caught (5,111,936 states, no error) in the earlier model.
It is equivalent in this model, because the interlock leaves no other
operation of the channel in flight when a burst is selected and the model has
one channel. With three channels the credit matters, and it stays in the
specification.

## Decisions

- The slot pipeline has four stages (S, R, D, W) behind a choice register,
  one stall (the channel interlock) and no bypass. An operation enters S six
  cycles after the previous one of its channel at the earliest, against ring
  traffic of at most one operation per channel in about 28 cycles, and the
  interlock also keeps the descriptor RAM free of same-address reads and
  writes.
- End and abort are taken only with no capture write open. An abort therefore
  delays the next take but never skips it.
- Burst counters are per channel, because only the slot at each pointer can
  have bursts open.
- An offer marks the slot read when it is sent. A core reset holds every
  lane-facing cell at its memory side until the reset has ended and the open
  reads have returned, then reclaims the read slot.
- A picture released before a core reset counts as delivered, even when its
  record was not yet written.

## Planted faults at 17161f5

The models are unchanged since e728ee1. `make -C models check-mutants -j3` on
a clean clone of 17161f5, on an otherwise idle machine, caught all ten planted
faults in 24 s.

```
messages_fault1    error         176 states         357 rules     0s  commit before every burst completed
messages_fault2    error          89 states         163 rules     0s  slot written by two pictures
messages_fault3    error      343434 states     1317242 rules     2s  picture count and missed count disagree
messages_fault4    error        4585 states       13427 rules     0s  slot read while not held by the lane
messages_fault5    error        2223 states        5842 rules     0s  invariant "offer only outside a hold" failed
pipeline_fault1    error         283 states         782 rules     0s  slot written by two pictures
pipeline_fault2    error         594 states        1353 rules     0s  invariant "free count matches slot states" failed
pipeline_fault3    error       20408 states       79082 rules     0s  invariant "offer only outside a hold" failed
pipeline_fault4    error         256 states         788 rules     0s  invariant "free count matches slot states" failed
pipeline_fault5    error        8472 states       35488 rules     1s  liveness property "ring drains" violated
```

## Planted faults at edade3c

The models of edade3c, the commit of release 2.0, are those of 17161f5.
`make -C models check-mutants -j3` on a clean clone of edade3c, beside one
full-length simulation, caught all ten planted faults in 25 s. The state
counts at which a fault is found differ from those of 17161f5, because the
three threads of a run share the search in a different order each time.

```
messages_fault1    error         230 states         494 rules     0s  commit before every burst completed
messages_fault2    error          90 states         160 rules     0s  slot written by two pictures
messages_fault3    error      451643 states     1737400 rules     3s  picture count and missed count disagree
messages_fault4    error        1958 states        5564 rules     0s  slot read while not held by the lane
messages_fault5    error         530 states        1404 rules     0s  invariant "offer only outside a hold" failed
pipeline_fault1    error        2380 states        8727 rules     0s  slot written by two pictures
pipeline_fault2    error         670 states        1571 rules     0s  invariant "free count matches slot states" failed
pipeline_fault3    error       18055 states       68307 rules     0s  invariant "offer only outside a hold" failed
pipeline_fault4    error        1068 states        3364 rules     0s  invariant "free count matches slot states" failed
pipeline_fault5    error        8472 states       35488 rules     1s  liveness property "ring drains" violated
```

## Not checked

Three channels and their shared controller queue, the debug port, decimated
and reference traffic other than as cycles in which the channel is not
chosen, the descriptor's size fields, the saturation of 16-bit counts,
overlapping core and memory resets, pixel resets other than as aborts, and the
memory reset in the pipeline model were not modelled. The turn of the lane
requesters is folded into the free choice at S, so the priority order, the
order of turns and the fairness of the lane and debug bursts are not checked.
The other simplifications of the pipeline model (controller queue per
requester, completions counted at once, every read request kept over the start
of a core reset, a core reset that may end as soon as `hold` is set) only add
behaviours and are listed in the ring section of the specification.
Three slots were run at resume level 2 only and without the progress
properties, and the pipeline at 2 slots and resume level 2 only. The
pipeline's progress properties were judged at counts modulo 2 only. The
liveness properties show that progress is possible, not that the choice at S
is free of starvation.
