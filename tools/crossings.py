#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

# ports that clock a cell, and which of its pins each clock owns (None: all)
CLOCK_PORTS = {
    "TRELLIS_FF": {"CLK": None},
    "TRELLIS_DPR16X4": {"WCK": None},
    "DP16KD": {"CLKA": "A", "CLKB": "B"},
    "PDPW16KD": {"CLKW": "W", "CLKR": "R"},
    "MULT18X18D": {"CLK0": None},
    "IOLOGIC": {"CLK": None},
    "SIOLOGIC": {"CLK": None},
    "IFS1P3BX": {"SCLK": None}, "IFS1P3DX": {"SCLK": None},
    "OFS1P3BX": {"SCLK": None}, "OFS1P3DX": {"SCLK": None},
    "IDDRX1F": {"SCLK": None}, "ODDRX1F": {"SCLK": None},
}
ASYNC_PORTS = {"LSR", "RSTA", "RSTB", "RST", "PD", "CD", "SP", "GSR"}
CLOCK_BUFFERS = {"DCCA", "DCSC", "ECLKSYNCB", "CLKDIVF", "TRELLIS_IO"}

# endpoint names that the library cells give their capture registers
SYNCHRONIZER = re.compile(r"sync_stage0")
HANDSHAKE = re.compile(r"sync_capture")
HELD = re.compile(r"held_data")
FIFO_STORAGE = re.compile(r"storage")

PERIODS = {"memory": 8.0, "pixel": 13.47, "fifo": 16.67, "core": 20.0, "reference": 40.0}


def domain_name(net):
    lowered = net.lower()
    for key, name in (("pclk", "pixel"), ("pixel", "pixel"), ("memory", "memory"), ("mem_clk", "memory"),
                      ("core", "core"), ("usb_clkout", "fifo"), ("fifo", "fifo"), ("clk_25m", "reference"),
                      ("reference", "reference")):
        if key in lowered:
            index = re.search(r"(?:video|pclk|pixel)_?(\d)", lowered)
            return f"{name}{index.group(1)}" if name == "pixel" and index else name
    return net


def period(domain):
    return PERIODS[re.sub(r"\d$", "", domain)] if re.sub(r"\d$", "", domain) in PERIODS else None


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--report", help="nextpnr JSON report with --detailed-timing-report, for routed delays")
parser.add_argument("--list", action="store_true", help="print every crossing bit")
args = parser.parse_args()

design = json.load(open(args.netlist))
modules = design["modules"]
top = next((name for name, module in modules.items() if module.get("attributes", {}).get("top")), None)
module = modules[top] if top else list(modules.values())[0]
cells = module["cells"]

# the shortest public name of a net, which is the top-level one where there is one
names = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        if not isinstance(bit, int):
            continue
        if bit not in names or names[bit].startswith("$") or (not name.startswith("$") and
                                                              len(name) < len(names[bit])):
            names[bit] = name
drivers = {}
loads = collections.defaultdict(list)
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        direction = cell.get("port_directions", {}).get(port, "input")
        for bit in bits:
            if not isinstance(bit, int):
                continue
            if direction == "output":
                drivers[bit] = (name, port)
            else:
                loads[bit].append((name, port))

# clock roots: follow buffers back to a pin or a PLL output
root_cache = {}


def clock_root(bit):
    if bit in root_cache:
        return root_cache[bit]
    seen = 0
    current = bit
    while current in drivers and seen < 8:
        cell_name, port = drivers[current]
        cell = cells[cell_name]
        if cell["type"] in CLOCK_BUFFERS:
            inputs = [b for p, b in cell["connections"].items()
                      if cell.get("port_directions", {}).get(p) == "input" and p in ("CLKI", "I", "B", "CLK0")]
            if cell["type"] == "TRELLIS_IO":
                break
            if not inputs or not isinstance(inputs[0][0], int):
                break
            current = inputs[0][0]
            seen += 1
            continue
        if cell["type"] == "EHXPLLL":
            root_cache[bit] = {"CLKOP": "memory", "CLKOS": "core"}.get(port, f"pll {port}")
            return root_cache[bit]
        break
    root_cache[bit] = domain_name(names.get(current, str(current)))
    return root_cache[bit]


def clock_of(cell, port):
    ports = CLOCK_PORTS.get(cell["type"])
    if not ports:
        return None
    connections = cell["connections"]
    # in the 36-bit mode port A writes through DIA and DIB and port B reads through DOA and DOB
    if cell["type"] == "DP16KD" and int(str(cell.get("parameters", {}).get("DATA_WIDTH_A", "0")), 2) == 36:
        if port.startswith("DO") or port.startswith(("ADB", "CEB", "OCEB", "CSB", "RSTB")):
            ports = {"CLKB": None}
        else:
            ports = {"CLKA": None}
    if cell["type"] == "TRELLIS_COMB" and connections.get("WCK"):
        ports = {"WCK": None}
    for clock_port, prefix in ports.items():
        bits = connections.get(clock_port, [])
        if not bits or not isinstance(bits[0], int):
            continue
        if prefix is None or port.startswith(("DI" + prefix, "DO" + prefix, "AD" + prefix, "CE" + prefix,
                                              "OCE" + prefix, "WE" + prefix, "CS" + prefix, "BE" + prefix)) \
                or port.endswith(prefix):
            return clock_root(bits[0])
    return None


def is_sequential(cell):
    if cell["type"] == "TRELLIS_COMB":
        return False
    if cell["type"] == "MULT18X18D":
        return bool([b for b in cell["connections"].get("CLK0", []) if isinstance(b, int)])
    return cell["type"] in CLOCK_PORTS


def is_ram_read(cell):
    return cell["type"] == "TRELLIS_DPR16X4" or (cell["type"] == "TRELLIS_COMB" and
                                                 any(isinstance(b, int) for b in cell["connections"].get("WCK", [])))


crossings = []
unsafe = []
for name, cell in cells.items():
    sequential_source = is_sequential(cell) or is_ram_read(cell)
    if not sequential_source:
        continue
    for port, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(port) != "output":
            continue
        source_domain = clock_of(cell, port) if not is_ram_read(cell) else \
            clock_root(next(b for b in (cell["connections"].get("WCK") or []) if isinstance(b, int)))
        if source_domain is None:
            continue
        for bit in bits:
            if not isinstance(bit, int):
                continue
            frontier = [(bit, 0)]
            visited = set()
            while frontier:
                current, depth = frontier.pop()
                if current in visited or depth > 64:
                    continue
                visited.add(current)
                for load_name, load_port in loads.get(current, []):
                    load = cells[load_name]
                    if load_port in ASYNC_PORTS or load["type"] in CLOCK_BUFFERS or load["type"] == "EHXPLLL":
                        continue
                    # a packed distributed RAM captures its write port on WCK
                    if is_ram_read(load) and load["type"] == "TRELLIS_COMB" and \
                            (load_port in ("WD", "WRE") or load_port.startswith("WAD")):
                        dest_domain = clock_root(next(b for b in load["connections"]["WCK"] if isinstance(b, int)))
                        if dest_domain != source_domain:
                            unsafe.append((source_domain, dest_domain, name, load_name, load_port,
                                           names.get(current, ""), None, depth))
                        continue
                    # the read address of a distributed RAM is combinational to its output
                    if load["type"] == "TRELLIS_DPR16X4" and load_port.startswith("RAD"):
                        frontier += [(b, depth + 1) for out_port, out_bits in load["connections"].items()
                                     if out_port.startswith("DO") for b in out_bits if isinstance(b, int)]
                        continue
                    if is_sequential(load):
                        if load_port in CLOCK_PORTS.get(load["type"], {}):
                            continue
                        dest_domain = clock_of(load, load_port)
                        if dest_domain is None or dest_domain == source_domain:
                            continue
                        # a held handshake word may be captured by a merged flop downstream of the cell
                        kind = ("synchronizer" if SYNCHRONIZER.search(load_name) else
                                "handshake data" if HANDSHAKE.search(load_name) else
                                "handshake data" if HELD.search(name) and depth == 0 else
                                "fifo storage" if is_ram_read(cell) and FIFO_STORAGE.search(name) else None)
                        record = (source_domain, dest_domain, name, load_name, load_port, names.get(current, ""),
                                  kind, depth)
                        (crossings if kind else unsafe).append(record)
                    else:
                        for out_port, out_bits in load["connections"].items():
                            if load.get("port_directions", {}).get(out_port) == "output":
                                frontier += [(b, depth + 1) for b in out_bits if isinstance(b, int)]

# A PLL's lock and its other outputs that are not clocks belong to no domain,
# so every flop that takes one must be the first stage of a library synchronizer
# with no logic in front of it.
pll_status = []
for name, cell in cells.items():
    if cell["type"] != "EHXPLLL":
        continue
    for port, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(port) != "output" or port.startswith("CLK") or port == "REFCLK":
            continue
        frontier = [(bit, 0) for bit in bits if isinstance(bit, int)]
        visited = set()
        while frontier:
            current, depth = frontier.pop()
            if current in visited or depth > 64:
                continue
            visited.add(current)
            for load_name, load_port in loads.get(current, []):
                load = cells[load_name]
                if load_port in ASYNC_PORTS or load["type"] in CLOCK_BUFFERS or load["type"] == "EHXPLLL":
                    continue
                if load["type"] == "TRELLIS_DPR16X4" and load_port.startswith("RAD"):
                    frontier += [(b, depth + 1) for out_port, out_bits in load["connections"].items()
                                 if out_port.startswith("DO") for b in out_bits if isinstance(b, int)]
                    continue
                if is_sequential(load) or is_ram_read(load):
                    if load_port in CLOCK_PORTS.get(load["type"], {}):
                        continue
                    safe = is_sequential(load) and SYNCHRONIZER.search(load_name) and depth == 0
                    pll_status.append((f"{name}.{port}", load_name, load_port, names.get(current, ""), depth, safe))
                    continue
                for out_port, out_bits in load["connections"].items():
                    if load.get("port_directions", {}).get(out_port) == "output":
                        frontier += [(b, depth + 1) for b in out_bits if isinstance(b, int)]

pairs = collections.Counter((c[0], c[1], c[6]) for c in crossings)
print(f"crossings: {len(crossings)} bits through library cells")
for (source, dest, kind), count in sorted(pairs.items()):
    print(f"  {source:10s} -> {dest:10s} {kind:15s} {count:5d} bits")
if args.list:
    for record in crossings:
        print("  " + " ".join(str(x) for x in record[:6]))

failed = False
unsynchronized = [record for record in pll_status if not record[5]]
print(f"crossings: {len(pll_status) - len(unsynchronized)} PLL status bits into synchronizers")
if unsynchronized:
    failed = True
    print(f"crossings: {len(unsynchronized)} flops take a PLL status output outside a synchronizer")
    for source, load_name, load_port, net, depth, _ in unsynchronized[:40]:
        print(f"  {source} -> {load_name}.{load_port} (net {net}), logic levels {depth}")
gated = [record for record in crossings if record[6] == "synchronizer" and record[7] > 0]
if gated:
    failed = True
    print(f"crossings: {len(gated)} synchronizer inputs come through logic instead of a flop")
    for record in gated[:40]:
        print(f"  {record[0]} -> {record[1]}: {record[2]} -> {record[3]}.{record[4]}, logic levels {record[7]}")
if unsafe:
    failed = True
    print(f"crossings: {len(unsafe)} bits cross outside a library cell")
    for record in unsafe[:40]:
        print(f"  {record[0]} -> {record[1]}: {record[2]} -> {record[3]}.{record[4]} (net {record[5]})")

if args.report:
    report = json.load(open(args.report))
    if "detailed_net_timings" not in report:
        sys.exit("crossings: the report has no detailed net timings")
    delays = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            delays[(net["net"], endpoint["cell"], endpoint["port"])] = endpoint["delay"]
    groups = collections.defaultdict(list)
    unmatched = 0
    for source, dest, source_cell, load_cell, load_port, net, kind, depth in crossings:
        delay = delays.get((net, load_cell, load_port))
        if delay is None:
            unmatched += 1
            continue
        low, high = (delay if isinstance(delay, list) else (delay, delay))
        group = re.sub(r"\[\d+\]|\\\[\d+\\\]", "", load_cell)
        group = re.sub(r"_\d+$", "", group)
        groups[(source, dest, group)].append((low, high, depth))
    if unmatched:
        failed = True
        print(f"crossings: {unmatched} crossing bits have no routed delay in the report")
    worst_margin = None
    worst_word = None
    for (source, dest, group), figures in sorted(groups.items()):
        bound = min(p for p in (period(source), period(dest)) if p is not None)
        longest = max(high for _, high, _ in figures)
        spread = longest - min(low for low, _, _ in figures)
        margin = bound - max(longest, spread)
        if worst_margin is None or margin < worst_margin:
            worst_margin = margin
            worst_word = f"{source}->{dest} {group}, longest {longest:.2f} ns, spread {spread:.2f} ns, bound {bound:.2f} ns"
        logic = max(depth for _, _, depth in figures)
        verdict = "" if margin > 0 and logic == 0 else "  FAIL"
        if verdict:
            failed = True
        if verdict or args.list:
            print(f"  {source}->{dest} {group}: longest {longest:.2f} ns, spread {spread:.2f} ns, "
                  f"bound {bound:.2f} ns, logic levels {logic}{verdict}")
    print(f"crossings: {len(groups)} words checked against their bounds, worst margin "
          f"{worst_margin if worst_margin is None else round(worst_margin, 2)} ns")
    if worst_word:
        print(f"crossings: worst word {worst_word}")

sys.exit(1 if failed else 0)
