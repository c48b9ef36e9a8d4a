#!/usr/bin/env python3
import argparse
import collections
import json
import sys

# sources of the synchronizers that a reset may come from
SYNCHRONIZERS = ("cell_reset_sync.sv", "cell_sync_bit.sv")


def fail(message):
    print(f"reset tree: {message}")
    sys.exit(1)


def source_file(cell):
    return cell.get("attributes", {}).get("src", "").split("|")[0].split(":")[0].rsplit("/", 1)[-1]


def instance(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def load(path):
    try:
        netlist = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    tops = [name for name, module in netlist.get("modules", {}).items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top modules, not one")
    return netlist["modules"][tops[0]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--direct-only", action="append", default=[], metavar="INSTANCE",
                        help="a synchronizer whose output must reach flops without a LUT, and only flops of "
                             "synchronizers or of the given instances")
    parser.add_argument("--may-drive", action="append", default=[], metavar="INSTANCE")
    parser.add_argument("--expect-kept", type=int, required=True,
                        help="number of kept (LOCAL) reset synchronizers")
    args = parser.parse_args()

    module = load(args.netlist)
    cells = module["cells"]

    driver = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} has no port directions")
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    driver[bit] = name
    for name, port in module["ports"].items():
        if port["direction"] in ("input", "inout"):
            for bit in port["bits"]:
                driver[bit] = f"port {name}"

    # roots of a reset net: flops, pins and other cells, with the LUT levels in front
    def roots(bit, levels, found, trail):
        if isinstance(bit, str):
            return
        source = driver.get(bit)
        if source is None:
            fail(f"reset net bit {bit} has no driver")
        if source.startswith("port "):
            found.add((source, levels))
            return
        cell = cells[source]
        # a reset on a global network is followed back through its global buffer
        if cell["type"] == "DCCA":
            for input_bit in cell["connections"].get("CLKI", []):
                roots(input_bit, levels, found, trail)
            return
        if cell["type"] == "LUT4":
            if source in trail:
                fail(f"combinational loop through {source} in a reset net")
            for pin in "ABCD":
                for input_bit in cell["connections"].get(pin, []):
                    roots(input_bit, levels + 1, found, trail | {source})
            return
        found.add((source, levels))

    flops = {name: cell for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"}
    if not flops:
        fail("the netlist has no flops")
    loads = collections.defaultdict(lambda: collections.Counter())
    problems = []
    asynchronous = 0
    for name, cell in flops.items():
        if cell["parameters"].get("SRMODE") != "ASYNC":
            continue
        lsr = cell["connections"].get("LSR")
        if not lsr:
            fail(f"flop {name} has no LSR connection")
        found = set()
        roots(lsr[0], 0, found, frozenset())
        if not found:
            continue
        asynchronous += 1
        in_synchronizer = source_file(cell) in SYNCHRONIZERS
        for root, levels in found:
            loads[root][levels] += 1
            if levels > 1:
                problems.append(f"{name} takes its reset through {levels} LUT levels from {root}")
            if root.startswith("port ") or cells[root]["type"] != "TRELLIS_FF":
                # an asynchronous source may reach only the input of a synchronizer
                if not in_synchronizer:
                    problems.append(f"{name} takes its reset from {root}, which is not a flop")
                continue
            for target in args.direct_only:
                if instance(root) == target:
                    allowed = in_synchronizer or any(instance(name).startswith(prefix) for prefix in args.may_drive)
                    if levels:
                        problems.append(f"{name} takes the reset of {target} through a LUT")
                    elif not allowed:
                        problems.append(f"{name} takes the reset of {target} directly, outside a synchronizer")
    if not asynchronous:
        fail("no flop with an asynchronous reset")

    # the synchronizers whose flops carry a keep attribute
    kept = collections.Counter()
    for name, cell in flops.items():
        if source_file(cell) == "cell_reset_sync.sv" and cell.get("attributes", {}).get("keep"):
            kept[instance(name)] += 1
    for target in args.direct_only:
        if not any(instance(root) == target for root in loads):
            problems.append(f"synchronizer {target} drives no reset")
    unused = [name for name in kept if not any(instance(root) == name for root in loads)]
    for name in unused:
        problems.append(f"kept synchronizer {name} drives no reset")
    if len(kept) != args.expect_kept:
        problems.append(f"{len(kept)} kept reset synchronizers, not {args.expect_kept}")

    print(f"{'reset source':64} {'source line':28} {'direct':>7} {'one LUT':>7} {'more':>5}")
    for root in sorted(loads, key=lambda root: -sum(loads[root].values())):
        counts = loads[root]
        more = sum(count for levels, count in counts.items() if levels > 1)
        line = "" if root.startswith("port ") else \
            cells[root].get("attributes", {}).get("src", "").split("|")[0].rsplit("/", 1)[-1]
        print(f"{root[:64]:64} {line[:28]:28} {counts[0]:7} {counts[1]:7} {more:5}")
    print(f"reset tree: {asynchronous} flops with an asynchronous reset, {len(loads)} sources, "
          f"{len(kept)} kept synchronizers")
    if problems:
        for problem in problems[:40]:
            print(f"reset tree: {problem}")
        if len(problems) > 40:
            print(f"reset tree: and {len(problems) - 40} more")
        fail(f"failed, {len(problems)} findings")
    print("reset tree: passed")


if __name__ == "__main__":
    main()
