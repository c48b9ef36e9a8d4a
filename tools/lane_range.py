#!/usr/bin/env python3
import argparse
import collections
import os
import re
import shutil
import subprocess
import sys

RANGE_PARAMETER = re.compile(r"parameter\s+int\s+((?:RANGE_|SEARCH_RELEASE)\w*)\s*=")
MODULE = re.compile(r"^module\s+(\w+)\s*#\s*\((.*?)\)\s*\(", re.S | re.M)
PROBE_LINE = re.compile(r"\$info encountered: lane range: (\S+) (\w+)((?: \w+=-?\d+)*)$")


def stop(message):
    print(f"lane range: FAIL {message}", flush=True)
    sys.exit(1)


def range_units(folder):
    units = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".sv"):
            continue
        text = open(os.path.join(folder, name)).read()
        for module in MODULE.finditer(text):
            parameters = RANGE_PARAMETER.findall(module.group(2))
            if parameters:
                units[module.group(1)] = parameters
    return units


def write_probes(units, path):
    lines = []
    for unit, parameters in units.items():
        ports = ", ".join(f"parameter int {name} = 0" for name in parameters)
        values = " ".join(f"{name}=%0d" for name in parameters)
        arguments = ", ".join(parameters)
        lines += [f"module lane_range_{unit} #({ports}) ();",
                  f'    $info("lane range: %m {unit} {values}", {arguments});',
                  "endmodule",
                  f"bind {unit} lane_range_{unit} #({', '.join(f'.{n}({n})' for n in parameters)}) lane_range_probe ();",
                  ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# The slang frontend does not lower bound instances to a netlist, so it stops
# once slang has elaborated the design, which is when the probes report.
def elaborate(root, top, probes, log):
    command = ["yosys", "-l", log, "-p",
               f"read_slang -f rtl/board.f {probes} --top {top} -D SYNTHESIS --ast-compilation-only"]
    result = subprocess.run(command, cwd=root, capture_output=True, text=True)
    if result.returncode != 0:
        stop(f"elaboration of {top} failed (see {log})")
    found = []
    for line in result.stdout.splitlines():
        match = PROBE_LINE.search(line)
        if match:
            path = match.group(1).rsplit(".", 1)[0]
            values = tuple(item.split("=") for item in match.group(3).split())
            found.append((path, match.group(2), tuple((name, int(value)) for name, value in values)))
        elif "$info encountered: lane range:" in line:
            stop(f"cannot parse the line '{line.strip()}' of {top}")
    if not found:
        stop(f"no range probe reported in the elaboration of {top} (see {log})")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--root", default=".")
parser.add_argument("--out", default="build/lane-range")
parser.add_argument("--top", default="paff_top")
parser.add_argument("--lane", default="paff_lane")
args = parser.parse_args()

if shutil.which("yosys") is None:
    stop("yosys not found")
root = os.path.abspath(args.root)
out = os.path.abspath(args.out)
os.makedirs(out, exist_ok=True)

units = range_units(os.path.join(root, "rtl", "lane"))
if args.lane not in units:
    stop(f"{args.lane} has no range parameter in {root}/rtl/lane")
probes = os.path.join(out, "probes.sv")
write_probes(units, probes)
print(f"lane range: {len(units)} units with range parameters: "
      + ", ".join(f"{unit} ({' '.join(names)})" for unit, names in units.items()))

# every instance in the top level, by unit
top = elaborate(root, args.top, probes, os.path.join(out, f"{args.top}.log"))
received = collections.defaultdict(list)
for path, unit, values in top:
    received[unit].append((path, values))
lanes = [path for path, _ in received.get(args.lane, [])]
print(f"lane range: {args.top} has {len(lanes)} instances of {args.lane}")

failures = []
for unit in units:
    if not received.get(unit):
        failures.append(f"{unit} is not instantiated in {args.top}")
        continue

    # the unit alone, its own defaults and those of the units below it
    alone = elaborate(root, unit, probes, os.path.join(out, f"{unit}.log"))
    defaults = [values for path, name, values in alone if path == unit and name == unit]
    if len(defaults) != 1:
        failures.append(f"{unit} alone reported {len(defaults)} probes of its own")
        continue
    shown = " ".join(f"{name}={value}" for name, value in defaults[0])
    print(f"lane range: {unit} alone: {shown}")
    for path, values in received[unit]:
        if values != defaults[0]:
            given = " ".join(f"{name}={value}" for name, value in values)
            failures.append(f"{unit} defaults to {shown}, but {path} receives {given}")

    # below the lane, the same units with the same values at the same places
    if unit == args.lane:
        below = sorted((path[len(unit):], name, values) for path, name, values in alone)
        for lane in lanes:
            inside = sorted((path[len(lane):], name, values) for path, name, values in top
                            if path.startswith(lane + ".") or path == lane)
            if inside != below:
                failures.append(f"{lane} does not hold the units of {unit} alone with their values")

for failure in failures:
    print(f"lane range: FAIL {failure}")
if failures:
    sys.exit(1)
print(f"lane range: passed, every range unit defaults to what {args.top} gives each instance")
