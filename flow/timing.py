#!/usr/bin/env python3
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("log")
parser.add_argument("--allow-fail", action="store_true", help="print the figures and exit 0 on a missed clock")
args = parser.parse_args()

report = json.load(open(args.report))
log = open(args.log).read()
if "fmax" not in report or not report["fmax"]:
    sys.exit("timing: the report has no fmax section")

failed = []
print(f"{'clock':48s} {'target MHz':>10s} {'achieved MHz':>12s} {'slack ns':>9s}")
for clock, figures in sorted(report["fmax"].items()):
    target = figures["constraint"]
    achieved = figures["achieved"]
    slack = 1000.0 / target - 1000.0 / achieved
    verdict = "" if achieved >= target else "  FAIL"
    if verdict:
        failed.append(clock)
    print(f"{clock:48s} {target:10.2f} {achieved:12.2f} {slack:9.2f}{verdict}")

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
