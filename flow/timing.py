#!/usr/bin/env python3
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("log")
parser.add_argument("--allow-fail", action="store_true", help="print the figures and exit 0 on a missed clock")
parser.add_argument("--floor", action="append", default=[], metavar="CLOCK=NS",
                    help="least slack of the one clock whose name contains CLOCK (repeatable)")
args = parser.parse_args()

report = json.load(open(args.report))
log = open(args.log).read()
if "fmax" not in report or not report["fmax"]:
    sys.exit("timing: the report has no fmax section")

# each floor names exactly one clock by a part of its net name
floors = {}
for floor in args.floor:
    pattern, _, value = floor.partition("=")
    try:
        least = float(value)
    except ValueError:
        sys.exit(f"timing: floor '{floor}' is not CLOCK=NS")
    matches = [clock for clock in report["fmax"] if pattern and pattern in clock]
    if len(matches) != 1:
        sys.exit(f"timing: floor '{floor}' matches {len(matches)} clocks of the report, not one")
    floors[matches[0]] = least

failed = []
print(f"{'clock':48s} {'target MHz':>10s} {'achieved MHz':>12s} {'slack ns':>9s}")
for clock, figures in sorted(report["fmax"].items()):
    target = figures["constraint"]
    achieved = figures["achieved"]
    slack = 1000.0 / target - 1000.0 / achieved
    below = clock in floors and slack < floors[clock]
    verdict = "" if achieved >= target and not below else "  FAIL"
    if verdict:
        failed.append(clock + (f" (slack {slack:.2f} ns below its floor of {floors[clock]:.2f} ns)" if below else ""))
    print(f"{clock:48s} {target:10.2f} {achieved:12.2f} {slack:9.2f}{verdict}")

# the floors on lines of their own, which the release record reads past
for clock, least in sorted(floors.items()):
    slack = 1000.0 / report["fmax"][clock]["constraint"] - 1000.0 / report["fmax"][clock]["achieved"]
    print(f"timing: floor {clock} {least:.2f} ns, slack {slack:.2f} ns, {'met' if slack >= least else 'BELOW THE FLOOR'}")

# nextpnr prints hold violations only when there are any, so the routed
# analysis must be seen to have run before none counts as zero
if "Routing complete" not in log or "Slack histogram" not in log:
    sys.exit("timing: no routed timing analysis in the log")
hold = re.findall(r"Hold/min time violation for clock '([^']+)'", log)
count = re.search(r"(\d+) Hold/min time violations", log)
holds = int(count.group(1)) if count else len(hold)
print(f"hold violations: {holds}" + (f" ({', '.join(sorted(set(hold)))})" if hold else ""))
if holds:
    failed.append("hold")

routed = log.split("Routing complete")[-1]
crossings = re.findall(r"Max delay (posedge \S+|<async>)\s+-> (posedge \S+|<async>)\s*: ([\d.]+) ns", routed)
for source, dest, delay in crossings:
    if "<async>" not in (source, dest):
        print(f"cross-domain max delay {source} -> {dest}: {delay} ns")

utilization = report.get("utilization", {})
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL", "IOLOGIC", "SIOLOGIC"):
    if cell in utilization:
        used = utilization[cell]["used"]
        available = utilization[cell]["available"]
        print(f"{cell:12s} {used:7d} of {available:6d} ({100.0 * used / available:5.1f} %)")

if failed and not args.allow_fail:
    sys.exit(f"timing: not met in {', '.join(failed)}")
