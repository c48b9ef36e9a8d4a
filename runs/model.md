# Ring protocol model check

The ring protocol of the specification (section "Ring protocol" under "Ring")
was checked with two Murphi models in `models/`, run with rumur 2025.02.02
from the Debian package, its C compiled with `gcc -O2 -mcx16`, 3 threads.
`make -C models` runs the three clean configurations and `make -C models
check-mutants` the planted faults. Each run has a limit of 300 s, and a run
that times out, does not build or does not print its result fails the target.

## Clean runs

| Run | Slots | Resume | States | Rules fired | Time | Result |
|---|---|---|---|---|---|---|
| messages | 2 | 1, 2 | 2,672,352 | 10,622,044 | 54 s | no error |
| messages3 | 3 | 2 | 9,246,544 | 37,129,022 | 202 s (199 s on a rerun) | no error |
| pipeline | 2 | 2 | 4,917,632 | 22,151,168 | 192 s | no error |

The whole target took 7 min 50 s. All runs have 2 bursts per picture and
counts modulo 4. Each checks the
invariants and assertions of ownership, data, order and tables and the three
liveness properties of the specification.

```
messages           pass      2672352 states    10622044 rules    54s
messages3          pass      9246544 states    37129022 rules   202s
pipeline           pass      4917632 states    22151168 rules   192s
```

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
if every copy reports an error. The state count at which an error is found
varies from run to run with 3 threads. The whole target took 58 s.

| Fault | Model | Weaker rule | States | Error |
|---|---|---|---|---|
| 1 | messages | end taken with capture writes open | 230 | commit before every burst completed |
| 2 | messages | abort taken with capture writes open | 196 | slot written by two pictures |
| 3 | messages | first reclaim design (above) | 328,283 | picture count and missed count disagree |
| 4 | messages | reclaim without waiting for open reads | 2,929 | slot read while not held by the lane |
| 5 | messages | offer kept in its cell across a core reset | 1,363 | invariant "offer only outside a hold" failed |
| 1 | pipeline | interlock against R and D only | 671 | slot written by two pictures |
| 2 | pipeline | no interlock | 428 | invariant "free count matches slot states" failed |
| 3 | pipeline | W loads an offer although `hold` was set | 1,876 | invariant "offer only outside a hold" failed |

A first pipeline fault 3, a controller queue credit that ignores bursts in
R, D and W, was not caught (5,111,936 states, no error). It is equivalent in
this model, because the interlock leaves no other operation of the channel in
flight when a burst is selected and the model has one channel. It was replaced
by the offer fault above. With three channels the credit matters, and it stays
in the specification.

## Decisions

- The slot pipeline has four stages (S, R, D, W), one stall (the channel
  interlock) and no bypass. Ring traffic is at most one operation per channel in
  about 28 cycles, so the interlock costs nothing, and it also keeps the descriptor
  RAM free of same-address reads and writes.
- End and abort are taken only with no capture write open. An abort therefore
  delays the next take but never skips it.
- Burst counters are per channel, because only the slot at each pointer can
  have bursts open.
- An offer marks the slot read when it is sent. A core reset holds every
  lane-facing cell at its memory side until the reset has ended and the open
  reads have returned, then reclaims the read slot.
- A picture released before a core reset counts as delivered, even when its
  record was not yet written.

## Not checked

Three channels and their shared controller queue, the debug port, decimated
and reference traffic other than as bubbles, the descriptor's size fields, the
saturation of 16-bit counts, overlapping core and memory resets, pixel resets
other than as aborts, and the memory reset in the pipeline model were not
modelled. Three slots were run at resume level 2 only, and the pipeline at 2
slots and resume level 2 only, because the pipeline at resume levels 1 and 2
took 292 s with a writer queue of 1 (10,223,872 states) and 548 s with a
writer queue of 2 (13,622,272 states). The liveness properties show that
progress is possible, not that the priority order at S is free of starvation.
