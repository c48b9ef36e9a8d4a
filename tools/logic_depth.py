#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

LEGEND = """\
logic depth: a LUT4 on a path counts one level, and a read of a TRELLIS_DPR16X4 counts one LUT4 level
  after its read address. A CCU2C counts one in a column of its own for every cell that the path
  passes, whether it enters at a LUT input or at CIN, so an adder of n bits adds about n / 2 there.
  Paths start at flip-flop, block RAM and multiplier outputs, distributed RAM contents and top-level
  inputs, and end at the DI, CE and LSR inputs of the flip-flops matched. A LUT4 input that its INIT
  ignores is no path.
names: yosys names a flattened cell after one of its nets, often one that the cell only reads, so a
  flip-flop is known by the RTL names of the net on its Q (name), not by its cell name (cell) alone.
  A pattern is a regular expression that must match a whole name, with or without its bit index; where the
  output net lost its name, the nets on DI, CE or LSR (data, enable, reset), any named net in the
  logic before DI (cone), the source line of the flip-flop as file:line (src, empty where yosys kept
  none) or its reset value (resetvalue) select it, and terms joined by & must all hold, in order."""

KINDS = ("name", "cell", "data", "enable", "reset", "cone", "src", "resetvalue")
ENDPOINTS = {"DI": "data", "CE": "enable", "LSR": "reset"}
UNUSED = {"CE": "CEMUX", "LSR": "LSRMUX"}
LUT_INPUTS = "ABCD"
CARRY_INPUTS = {
    "S0": ("A0", "B0", "C0", "D0", "CIN"),
    "S1": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
    "COUT": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
}
STARTS = {"TRELLIS_FF": "flip-flop", "DP16KD": "block RAM", "MULT18X18D": "multiplier"}
TECHMAP = re.compile(r"/share/yosys/")


class InputError(Exception):
    pass


def load(path):
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except OSError as error:
        raise InputError(f"netlist {path} cannot be read: {error.strerror}")
    except ValueError as error:
        raise InputError(f"netlist {path} is not JSON: {error}")
    modules = netlist.get("modules") if isinstance(netlist, dict) else None
    if not isinstance(modules, dict) or not modules:
        raise InputError(f"netlist {path} has no module")
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise InputError(f"netlist {path} has {len(tops)} top modules, not one")
    module = modules[tops[0]]
    for part in ("cells", "netnames", "ports"):
        if not isinstance(module.get(part), dict):
            raise InputError(f"netlist {path} has no {part} in its top module {tops[0]}")
    for name, cell in module["cells"].items():
        if not all(isinstance(cell.get(part), dict) for part in ("connections", "port_directions")) \
                or "type" not in cell:
            raise InputError(f"netlist {path}: cell {name} lacks its type, connections or port directions")
    return module


def source_lines(attributes):
    lines = []
    for part in attributes.get("src", "").split("|"):
        match = re.match(r"(.+?):(\d+)", part)
        if match and not TECHMAP.search(match.group(1)):
            lines.append(f"{match.group(1)}:{match.group(2)}")
    return lines


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]

        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "output":
                    continue
                for bit in bits:
                    if isinstance(bit, int):
                        self.claim(bit, (name, pin))
        for name, port in module["ports"].items():
            if port.get("direction") == "input":
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.claim(bit, ("input", self.indexed(name, index, len(port["bits"]))))

        # rtl names of each bit: flattened nets keep hdlname, top-level nets a source line
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            attributes = net.get("attributes", {})
            if name.startswith("$") or not ("hdlname" in attributes or source_lines(attributes)):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((name, self.indexed(name, index, len(net["bits"]))))
        for bit in self.names:
            self.names[bit].sort()

        self.pads = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    self.pads[bit] = self.indexed(name, index, len(port["bits"]))

        self.memo = {}

    def claim(self, bit, source):
        if bit in self.driver:
            raise InputError(f"net bit {bit} has two drivers, {self.describe(self.driver[bit])} "
                             f"and {self.describe(source)}")
        self.driver[bit] = source

    @staticmethod
    def indexed(name, index, width):
        return f"{name}[{index}]" if width > 1 else name

    @staticmethod
    def describe(source):
        return f"top-level input {source[1]}" if source[0] == "input" else f"{source[0]} pin {source[1]}"

    def flop_name(self, name):
        # the alias that yosys named the cell after, else the first
        cell = self.cells[name]
        hdlname = cell.get("attributes", {}).get("hdlname")
        if hdlname:
            return ".".join(hdlname.split(" "))
        aliases = self.names.get(cell["connections"].get("Q", [None])[0], [])
        for net, bit_name in aliases:
            if name.startswith(net + "_TRELLIS_FF_Q"):
                return bit_name
        return aliases[0][1] if aliases else f"cell {name}"

    def bit_name(self, bit):
        aliases = self.names.get(bit)
        return aliases[0][1] if aliases else f"net bit {bit}"

    def start(self, source):
        if source[0] == "input":
            return f"{source[1]} (top-level input)"
        name, pin = source
        kind = self.cells[name]["type"]
        if kind == "TRELLIS_FF":
            lines = source_lines(self.cells[name].get("attributes", {}))
            return f"{self.flop_name(name)} (flip-flop{', ' + lines[0] if lines else ''})"
        if kind == "TRELLIS_IO":
            pads = [self.pads[pad] for pad in self.cells[name]["connections"].get("B", []) if pad in self.pads]
            return f"{pads[0] if pads else name} (top-level input through {name})"
        return f"{name} {pin} ({'distributed RAM' if kind == 'TRELLIS_DPR16X4' else STARTS[kind]})"

    def fanin(self, source):
        # inputs of the driver of a bit, the LUT4 and CCU2C counts that it adds, and the start it is
        if source[0] == "input":
            return [], 0, 0, self.start(source)
        name, pin = source
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind in STARTS or kind == "TRELLIS_IO":
            return [], 0, 0, self.start(source)
        if kind == "LUT4":
            table = cell.get("parameters", {}).get("INIT")
            if isinstance(table, str):
                table = int(table, 2) if re.fullmatch(r"[01]+", table) else None
            used = [letter for index, letter in enumerate(LUT_INPUTS)
                    if not isinstance(table, int) or any(((table >> entry) & 1) != ((table >> (entry ^ (1 << index))) & 1)
                                            for entry in range(16))]
            return [bit for letter in used for bit in connections.get(letter, [])], 1, 0, None
        if kind == "CCU2C" and pin in CARRY_INPUTS:
            return [bit for input_pin in CARRY_INPUTS[pin] for bit in connections.get(input_pin, [])], 0, 1, None
        if kind == "TRELLIS_DPR16X4" and pin == "DO":
            return list(connections.get("RAD", [])), 1, 0, self.start(source)
        if kind == "DELAYG" and pin == "Z":
            return list(connections.get("A", [])), 0, 0, None
        raise InputError(f"cell {name} of type {kind} drives a cone through {pin}, and it is neither logic "
                         f"nor a start that this tool counts")

    def depth(self, root):
        # per bit, (count, start, previous bit) of the deepest LUT4 path and of the deepest CCU2C path
        stack = [root]
        trail = {}
        while stack:
            bit = stack[-1]
            if bit in self.memo:
                stack.pop()
                continue
            source = self.driver.get(bit)
            if source is None:
                raise InputError(f"{self.bit_name(bit)} has no driver")
            inputs, luts, carries, own = self.fanin(source)
            inputs = [input_bit for input_bit in inputs if isinstance(input_bit, int)]
            pending = [input_bit for input_bit in inputs if input_bit not in self.memo]
            for input_bit in pending:
                if input_bit in trail or input_bit == bit:
                    loop = list(trail) + [bit]
                    loop = loop[loop.index(input_bit):]
                    raise InputError("combinational loop through "
                                     + " -> ".join(self.driver[step][0] for step in loop))
            if pending:
                trail[bit] = source
                stack.extend(pending)
                continue
            self.settle(bit, inputs, luts, carries, own)
            trail.pop(bit, None)
            stack.pop()
        return self.memo[root]

    def settle(self, bit, inputs, luts, carries, own):
        candidates = [((0, own, None), (0, own, None))] if own else []
        candidates += [(self.memo[input_bit][0][:2] + (input_bit,), self.memo[input_bit][1][:2] + (input_bit,))
                       for input_bit in inputs]
        figures = []
        for which, added in ((0, luts), (1, carries)):
            best = (0, None, None)
            for candidate in candidates:
                count, start, previous = candidate[which]
                if start is not None and (best[1] is None or count + added > best[0]):
                    best = (count + added, start, previous)
            figures.append(best)
        self.memo[bit] = tuple(figures)

    def cone(self, root):
        # rtl names of the nets from a bit back to the starts before it
        names = set()
        seen = {root}
        stack = [root]
        while stack:
            bit = stack.pop()
            names.update(self.names.get(bit, []))
            source = self.driver.get(bit)
            if source is None:
                continue
            for input_bit in self.fanin(source)[0]:
                if isinstance(input_bit, int) and input_bit not in seen:
                    seen.add(input_bit)
                    stack.append(input_bit)
        return sorted(names)

    def path(self, bit, which):
        steps = []
        while bit is not None:
            source = self.driver[bit]
            if source[0] != "input" and self.cells[source[0]]["type"] not in STARTS \
                    and self.cells[source[0]]["type"] != "TRELLIS_IO":
                steps.append(f"{source[0]} ({self.cells[source[0]]['type']} {source[1]})")
            bit = self.memo[bit][which][2]
        return list(reversed(steps))


class Flop:
    def __init__(self, netlist, name):
        self.netlist = netlist
        cell = netlist.cells[name]
        connections = cell["connections"]
        attributes = cell.get("attributes", {})
        self.name = name
        self.display = netlist.flop_name(name)
        self.lines = source_lines(attributes)
        self.labels = {kind: [] for kind in KINDS}
        for net, bit_name in netlist.names.get(connections.get("Q", [None])[0], []):
            self.labels["name"].append((net, bit_name))
        if attributes.get("hdlname"):
            hdlname = ".".join(attributes["hdlname"].split(" "))
            self.labels["name"].append((hdlname, hdlname))
        self.labels["cell"].append((re.sub(r"_\d+$", "", name), name))
        for pin, kind in ENDPOINTS.items():
            for bit in connections.get(pin, []):
                if isinstance(bit, int):
                    self.labels[kind].extend(netlist.names.get(bit, []))
        self.labels["src"] = [(line, line) for line in self.lines] or [("", "")]
        value = "1" if cell.get("parameters", {}).get("REGSET") == "SET" else "0"
        self.labels["resetvalue"] = [(value, value)]

    def label(self, kind):
        if kind == "cone" and not self.labels["cone"]:
            data = [bit for bit in self.netlist.cells[self.name]["connections"].get("DI", []) if isinstance(bit, int)]
            self.labels["cone"] = [name for bit in data for name in self.netlist.cone(bit)] or [("", "")]
        return self.labels[kind]


class Pattern:
    def __init__(self, text):
        self.text = text
        self.label = None
        body = text
        match = re.match(r"([A-Za-z_][\w.]*)=(?=.)", text)
        if match:
            self.label, body = match.group(1), text[match.end():]
        self.terms = []
        for term in body.split("&"):
            kind, separator, expression = term.partition(":")
            if not separator or kind not in KINDS:
                kind, expression = "name", term
            try:
                self.terms.append((kind, re.compile(expression)))
            except re.error as error:
                raise InputError(f"pattern {text}: {expression} is not a regular expression ({error})")

    def match(self, flop):
        # the group that a flip-flop falls in, or None
        group = None
        for kind, expression in self.terms:
            hits = [base if expression.fullmatch(base) else full for base, full in flop.label(kind)
                    if expression.fullmatch(base) or expression.fullmatch(full)]
            if not hits:
                return None
            if group is None and kind in ("name", "cell"):
                group = hits[0]
        if self.label:
            return self.label
        return group or re.sub(r"\[\d+\]$", "", flop.display)


def main():
    parser = argparse.ArgumentParser(epilog="pattern: [LABEL=]TERM[&TERM...], TERM: [KIND:]REGEX, KIND one of "
                                            + ", ".join(KINDS))
    parser.add_argument("netlist", help="yosys JSON netlist of synth_ecp5")
    parser.add_argument("patterns", nargs="+", metavar="pattern")
    parser.add_argument("--top", type=int, help="print only the deepest groups, this many")
    parser.add_argument("--path", action="store_true", help="print the cells of each deepest path")
    args = parser.parse_args()

    try:
        patterns = [Pattern(text) for text in args.patterns]
        netlist = Netlist(load(args.netlist))
        flops = [Flop(netlist, name) for name, cell in netlist.cells.items() if cell["type"] == "TRELLIS_FF"]
        groups = collections.OrderedDict()
        for pattern in patterns:
            found = 0
            for flop in flops:
                group = pattern.match(flop)
                if group is not None:
                    groups.setdefault(group, {})[flop.name] = flop
                    found += 1
            if not found:
                raise InputError(f"pattern {pattern.text} matches no TRELLIS_FF of {len(flops)}")

        results = []
        for group, members in groups.items():
            deepest = [None, None]
            by_pin = {}
            for flop in members.values():
                cell = netlist.cells[flop.name]
                connections = cell["connections"]
                for pin, bits in connections.items():
                    if pin not in ENDPOINTS and pin not in ("CLK", "Q") and any(isinstance(bit, int) for bit in bits):
                        raise InputError(f"flip-flop {flop.name} has its {pin} input connected, which this tool "
                                         f"does not follow")
                for pin in ENDPOINTS:
                    # a CE or LSR that its multiplexer ties off is no path
                    if cell.get("parameters", {}).get(UNUSED.get(pin), "").strip() in ("0", "1"):
                        continue
                    for bit in connections.get(pin, []):
                        if not isinstance(bit, int):
                            continue
                        figures = netlist.depth(bit)
                        for which in (0, 1):
                            count, start, _ = figures[which]
                            if start is None:
                                continue
                            if deepest[which] is None or count > deepest[which][0]:
                                deepest[which] = (count, start, flop, pin, bit)
                            if which == 0:
                                by_pin[pin] = max(by_pin.get(pin, 0), count)
            results.append((group, members, deepest, by_pin))
    except InputError as error:
        print(f"logic depth: FAIL {error}")
        sys.exit(1)

    print(LEGEND)
    if args.top:
        results.sort(key=lambda result: (-(result[2][0] or (0,))[0], -(result[2][1] or (0,))[0], result[0]))
        results = results[:args.top]
    for group, members, deepest, by_pin in results:
        lines = sorted({line for flop in members.values() for line in flop.lines})
        where = ", ".join(lines) if lines else "no source line"
        count = len(members)
        flops = f"{count} flip-flop{'s' if count > 1 else ''} ({where})"
        if deepest[0] is None:
            print(f"{group}: {flops}, no path from a start into it")
            continue
        pins = ", ".join(f"{pin} {by_pin[pin]}" for pin in ENDPOINTS if pin in by_pin)
        print(f"{group}: {flops}, {deepest[0][0]} LUT4 and {deepest[1][0]} CCU2C (LUT4 by input: {pins})")
        unnamed = [flop for flop in members.values() if not flop.labels["name"]]
        for flop in unnamed[:4]:
            data = ", ".join(bit_name for _, bit_name in flop.labels["data"]) or "an unnamed net"
            print(f"  {flop.display} has no named output, DI on {data}, "
                  f"reset value {flop.labels['resetvalue'][0][0]}")
        for which, unit in ((0, "LUT4"), (1, "CCU2C")):
            number, start, flop, pin, bit = deepest[which]
            if number == 0 and which == 1:
                continue
            print(f"  {number} {unit} into {pin} of {flop.display} from {start}")
            if args.path:
                for step in netlist.path(bit, which):
                    print(f"    {step}")


if __name__ == "__main__":
    main()
