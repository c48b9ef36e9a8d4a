#!/usr/bin/env python3
import argparse
import collections
import sys

parser = argparse.ArgumentParser()
parser.add_argument("info", help="lcov info file written by verilator_coverage -write-info")
parser.add_argument("--prefix", default="rtl/")
parser.add_argument("--target", type=float, default=90.0)
parser.add_argument("--worst", type=int, default=10)
arguments = parser.parse_args()

# a line counts as covered when any point on it was hit, in any instance
lines = collections.defaultdict(dict)
branches = collections.defaultdict(lambda: [0, 0])
source = None
for number, text in enumerate(open(arguments.info), 1):
    text = text.strip()
    if text.startswith("SF:"):
        source = text[3:]
    elif text.startswith("DA:"):
        fields = text[3:].split(",")
        if source is None or len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
            sys.exit(f"report.py: unparsed line {number} of {arguments.info}: {text}")
        line = int(fields[0])
        lines[source][line] = max(lines[source].get(line, 0), int(fields[1]))
    elif text.startswith("BRDA:"):
        fields = text[5:].split(",")
        if source is None or len(fields) != 4:
            sys.exit(f"report.py: unparsed line {number} of {arguments.info}: {text}")
        branches[source][1] += 1
        if fields[3] not in ("-", "0"):
            branches[source][0] += 1
    elif text in ("end_of_record", "") or text.startswith(("TN:", "BRF:", "BRH:", "LF:", "LH:", "FN", "FNF:", "FNH:")):
        continue
    else:
        sys.exit(f"report.py: unparsed line {number} of {arguments.info}: {text}")

files = {}
for source, counts in lines.items():
    index = source.find(arguments.prefix)
    if index >= 0:
        files[source[index:]] = (sum(1 for count in counts.values() if count > 0), len(counts))
if not files:
    sys.exit(f"report.py: no lines under {arguments.prefix} in {arguments.info}")

units = collections.defaultdict(lambda: [0, 0])
for file, (hit, total) in files.items():
    unit = "/".join(file.split("/")[1:-1])
    units[unit][0] += hit
    units[unit][1] += total


def percent(hit, total):
    return 100.0 * hit / total


print(f"{'unit':<16} {'lines':>7} {'hit':>7} {'coverage':>9}")
for unit in sorted(units):
    print(f"{unit:<16} {units[unit][1]:>7} {units[unit][0]:>7} {percent(*units[unit]):>8.1f}%")
hit = sum(value[0] for value in files.values())
total = sum(value[1] for value in files.values())
print(f"{'total':<16} {total:>7} {hit:>7} {percent(hit, total):>8.1f}%")

branch_hit = sum(value[0] for source, value in branches.items() if arguments.prefix in source)
branch_total = sum(value[1] for source, value in branches.items() if arguments.prefix in source)
if branch_total:
    print(f"{'branch points':<16} {branch_total:>7} {branch_hit:>7} {percent(branch_hit, branch_total):>8.1f}%")

print()
print(f"worst-covered files ({arguments.worst})")
ranked = sorted(files.items(), key=lambda item: (percent(*item[1]), -item[1][1]))
for file, (file_hit, file_total) in ranked[:arguments.worst]:
    print(f"{file:<44} {file_total:>6} {file_hit:>6} {percent(file_hit, file_total):>8.1f}%")

if percent(hit, total) < arguments.target:
    print(f"FAIL line coverage {percent(hit, total):.1f}% below the target of {arguments.target:.0f}%")
    sys.exit(1)
print(f"PASS line coverage {percent(hit, total):.1f}%")
