#!/usr/bin/env python3
"""Counts what nextpnr's router1 did after a given iteration, from a log written with
--debug-router: the arcs routed by net with the nodes their searches visited, the kinds
and tiles of their sinks, and the wires ripped up, by tile (4 x 4 bins) and by kind."""
import argparse
import collections
import re
import sys

PROGRESS = re.compile(r"^Info:\s+(\d+) \|")
ARC = re.compile(r"^Routing arc \d+ on net (\S+) \(\d+ arcs")
SINK = re.compile(r"^  sink \.+ X(\d+)/Y(\d+)/(\S+)")
RIPUP = re.compile(r"^    ripup wire X(\d+)/Y(\d+)/(\S+)")
VISITED = re.compile(r"^  total number of visited nodes: (\d+)")


def fail(message):
    print(f"router debug: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("log")
parser.add_argument("--from", dest="start", type=int, required=True, help="first progress line counted")
parser.add_argument("--to", dest="stop", type=int, help="first progress line no longer counted")
parser.add_argument("--top", type=int, default=15)
args = parser.parse_args()

arcs, visits = collections.Counter(), collections.Counter()
sink_kinds, sink_tiles = collections.Counter(), collections.Counter()
ripped_tiles, ripped_kinds = collections.Counter(), collections.Counter()
counting = reached = False
net = None
try:
    log = open(args.log, errors="replace")
except OSError as error:
    fail(f"cannot read {args.log}: {error}")
with log:
    for line in log:
        match = PROGRESS.match(line)
        if match:
            iteration = int(match.group(1))
            counting = iteration >= args.start and (args.stop is None or iteration < args.stop)
            reached = reached or counting
            continue
        if not counting:
            continue
        if match := ARC.match(line):
            net = match.group(1)
            arcs[net] += 1
        elif match := SINK.match(line):
            sink_tiles[(int(match.group(1)) // 4 * 4, int(match.group(2)) // 4 * 4)] += 1
            sink_kinds[re.sub(r"\d", "", match.group(3))] += 1
        elif match := VISITED.match(line):
            if net is None:
                fail("a visited node count comes before any arc")
            visits[net] += int(match.group(1))
        elif match := RIPUP.match(line):
            ripped_tiles[(int(match.group(1)) // 4 * 4, int(match.group(2)) // 4 * 4)] += 1
            ripped_kinds[re.sub(r"\d+$", "", match.group(3))] += 1
if not reached:
    fail(f"no router1 progress line at or after iteration {args.start} in {args.log}")
if not arcs:
    fail(f"no arc in the range of {args.log}: was it written with --debug-router?")

print(f"router debug: {sum(arcs.values())} arcs routed on {len(arcs)} nets, {sum(visits.values())} nodes visited")
print("arcs routed, nodes visited, net")
for name, count in arcs.most_common(args.top):
    print(f"{count:8d} {visits[name]:11d} {name}")
tables = (("sinks by kind", sink_kinds), ("sinks by tile, lower corner of 4 x 4", sink_tiles),
          ("ripped-up wires by tile, lower corner of 4 x 4", ripped_tiles), ("ripped-up wires by kind", ripped_kinds))
for title, counter in tables:
    print(title)
    for key, count in counter.most_common(args.top):
        print(f"{count:8d} {key}")
