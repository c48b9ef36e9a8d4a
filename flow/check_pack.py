#!/usr/bin/env python3
import re
import sys

log = open(sys.argv[1]).read()
section = log.split("Device utilisation:")
if len(section) < 2:
    sys.exit("pack: no device utilisation in the nextpnr log")
rows = re.findall(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", section[-1])
if not rows:
    sys.exit("pack: the utilisation table could not be read")
over = []
for cell, used, available, _ in rows:
    if int(used) > 0:
        print(f"{cell:14s} {int(used):7d} of {int(available):7d}")
    if int(used) > int(available):
        over.append(cell)
if "ERROR" in log:
    sys.exit("pack: nextpnr reported an error")
if over:
    sys.exit(f"pack: over the device in {', '.join(over)}")
