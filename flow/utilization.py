#!/usr/bin/env python3
import re
import sys

DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156}

text = open(sys.argv[1]).read()
tops = text.split("=== design hierarchy ===")
section = tops[-1] if len(tops) > 1 else text
counts = {}
for cell in DEVICE:
    found = re.findall(rf"^\s+(\d+)\s+{cell}\s*$|^\s+{cell}\s+(\d+)\s*$", section, re.M)
    if not found:
        counts[cell] = 0
        continue
    first, second = found[-1]
    counts[cell] = int(first or second)
if counts["LUT4"] == 0:
    sys.exit("utilization: no LUT4 count in the synthesis log")
for cell, total in DEVICE.items():
    print(f"{cell:12s} {counts[cell]:7d} of {total:6d} ({100.0 * counts[cell] / total:5.1f} %)")
over = [cell for cell, total in DEVICE.items() if counts[cell] > total]
if over:
    sys.exit(f"utilization: over the device in {', '.join(over)}")
