#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

# clock pins of the cells that synth_ecp5 leaves in a netlist
CLOCK_PINS = {
    "TRELLIS_FF": ["CLK"],
    "TRELLIS_DPR16X4": ["WCK"],
    "DP16KD": ["CLKA", "CLKB"],
    "PDPW16KD": ["CLKW", "CLKR"],
    "MULT18X18D": ["CLK0", "CLK1", "CLK2", "CLK3"],
    "ALU54B": ["CLK0", "CLK1", "CLK2", "CLK3"],
    "IOLOGIC": ["CLK"],
    "SIOLOGIC": ["CLK"],
    "IFS1P3BX": ["SCLK"], "IFS1P3DX": ["SCLK"],
    "OFS1P3BX": ["SCLK"], "OFS1P3DX": ["SCLK"],
    "IDDRX1F": ["SCLK"], "ODDRX1F": ["SCLK"],
    "EHXPLLL": ["CLKI", "CLKFB"],
}

# cells a clock may pass through unchanged, input pin per output pin
BUFFERS = {
    "DCCA": {"CLKO": "CLKI"},
    "TRELLIS_IO": {"O": "B"},
    "$_BUF_": {"Y": "A"},
}


def fail(message):
    print(f"clock plan: {message}")
    sys.exit(1)


# sources of the Clocks table in the clock and reset plan, one per domain
def read_plan(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the plan: {error}")
    start = next((i for i, line in enumerate(lines) if line.strip() == "Clock and reset plan"), None)
    if start is None:
        fail(f"{path} has no 'Clock and reset plan' section")
    table = next((i for i in range(start, len(lines)) if lines[i].strip() == "Clocks"), None)
    if table is None:
        fail(f"{path} has no 'Clocks' table in its clock and reset plan")
    rules = [i for i in range(table, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[i].strip())]
    if len(rules) < 3:
        fail(f"the Clocks table of {path} is not a simple table")
    columns = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    header = [lines[rules[0] + 1][a:b].strip() for a, b in columns]
    if header[:2] != ["Domain", "Source"]:
        fail(f"the Clocks table of {path} starts with {header[:2]}, not Domain and Source")

    sources = {}
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        domain = line[columns[0][0]:columns[0][1]].strip()
        source = line[columns[1][0]:columns[1][1] if len(columns) > 2 else None].strip()
        names = re.findall(r"``([^`]+)``", source)
        if not names:
            fail(f"cannot read the source of domain {domain!r}: {source!r}")
        name = names[0]
        if re.match(r"PLL\b", source):
            sources[f"PLL {name}"] = domain
            continue
        if "N" in name:
            span = re.search(r"(\d+) to (\d+)", domain)
            if not span:
                fail(f"source {name} of domain {domain!r} has an index but the domain no range")
            for index in range(int(span.group(1)), int(span.group(2)) + 1):
                sources[name.replace("N", str(index))] = re.sub(r"\d+ to \d+", str(index), domain)
        else:
            sources[name] = domain
    if not sources:
        fail(f"the Clocks table of {path} lists no clock")
    return sources


parser = argparse.ArgumentParser(description="clock nets of a synthesized netlist against the clock plan")
parser.add_argument("--netlist", required=True, help="yosys JSON netlist")
parser.add_argument("--plan", default="doc/pinplan.rst", help="document with the clock and reset plan")
parser.add_argument("--top", help="top module, else the one marked top")
args = parser.parse_args()

plan = read_plan(args.plan)

try:
    design = json.load(open(args.netlist))
except (OSError, ValueError) as error:
    fail(f"cannot read the netlist: {error}")
modules = design.get("modules", {})
top = args.top or next((name for name, module in modules.items() if module.get("attributes", {}).get("top")), None)
if top not in modules:
    fail(f"no top module {top!r} in {args.netlist}")
module = modules[top]
cells = module["cells"]

# drivers of every bit: a top-level input port or a cell output
drivers = {}
for name, port in module["ports"].items():
    if port["direction"] in ("input", "inout"):
        for index, bit in enumerate(port["bits"]):
            if isinstance(bit, int):
                drivers[bit] = ("port", name if len(port["bits"]) == 1 else f"{name}[{index}]", None)
for name, cell in cells.items():
    directions = cell.get("port_directions", {})
    for pin, bits in cell["connections"].items():
        if directions.get(pin) == "output":
            for bit in bits:
                if isinstance(bit, int):
                    drivers[bit] = ("cell", name, pin)

# trace a clock bit back through buffers to the source that makes it
def source(bit):
    seen = set()
    while True:
        if not isinstance(bit, int):
            return ("constant", str(bit))
        if bit in seen:
            return ("loop", str(bit))
        seen.add(bit)
        if bit not in drivers:
            return ("undriven", str(bit))
        kind, name, pin = drivers[bit]
        if kind == "port":
            return ("port", name)
        cell = cells[name]
        through = BUFFERS.get(cell["type"], {}).get(pin)
        if through:
            bit = cell["connections"][through][0]
            continue
        if cell["type"] == "EHXPLLL":
            return ("pll", f"PLL {pin}")
        return ("logic", f"{cell['type']} {name} pin {pin}")


pins = collections.Counter()
constant_pins = 0
unknown = collections.defaultdict(list)
for name, cell in cells.items():
    for pin in CLOCK_PINS.get(cell["type"], []):
        bits = cell["connections"].get(pin)
        if not bits:
            continue
        kind, root = source(bits[0])
        if kind == "constant":
            constant_pins += 1
        elif kind in ("port", "pll") and root in plan:
            pins[root] += 1
        else:
            unknown[f"{root} ({kind})"].append(f"{cell['type']} {name} {pin}")

if not pins and not unknown:
    fail(f"no clock pin found in {args.netlist}")

print(f"clock plan: {len(plan)} clocks in {args.plan}, {sum(pins.values())} clock pins in {args.netlist}")
for root, domain in plan.items():
    print(f"  {domain:<12} {root:<14} {pins[root]:>7} pins")
if constant_pins:
    print(f"  {constant_pins} clock pins tied to a constant (unused RAM and multiplier ports)")

problems = []
for root, loads in sorted(unknown.items()):
    problems.append(f"clock {root} is not in the plan, it drives {len(loads)} clock pins, first {loads[0]}")
for root in plan:
    if pins[root] == 0:
        problems.append(f"clock {root} of the plan drives no clock pin")
for problem in problems:
    print(f"clock plan: {problem}")
sys.exit(1 if problems else 0)
