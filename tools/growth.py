#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

SUBUNITS = {
    "upper_tree": "upper frame tree",
    "lower_tree": "lower frame tree",
    "top_tree": "top field tree",
    "bottom_tree": "bottom field tree",
    "window": "window",
    "loader": "loader",
    "cost": "cost loop",
}
MATCHERS = {
    "frame matcher": ("upper_tree", "lower_tree"),
    "field-pair matcher": ("top_tree", "bottom_tree"),
}
OWN = "own"
FIGURES = ("LUT4", "EBR", "placed")

# every sub-unit has logic, and the window holds the block RAMs
NEVER_ZERO = {subunit: ("LUT4", "placed") for subunit in SUBUNITS}
NEVER_ZERO["window"] = ("LUT4", "EBR", "placed")
NEVER_ZERO["search"] = ("LUT4", "EBR", "placed")

# nets with more readers than this are constants or enables, not neighbours
NEIGHBOUR_FANOUT = 32


class InputError(Exception):
    pass


def load(path, what):
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except OSError as error:
        raise InputError(f"{what} {path} cannot be read: {error.strerror}")
    except ValueError as error:
        raise InputError(f"{what} {path} is not JSON: {error}")
    modules = netlist.get("modules") if isinstance(netlist, dict) else None
    if not modules:
        raise InputError(f"{what} {path} has no module")
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise InputError(f"{what} {path} has {len(tops)} top modules, not one")
    module = modules[tops[0]]
    if not isinstance(module.get("cells"), dict):
        raise InputError(f"{what} {path} has no cell list in its top module {tops[0]}")
    for name, cell in module["cells"].items():
        if "type" not in cell or "connections" not in cell or "port_directions" not in cell:
            raise InputError(f"{what} {path}: cell {name} lacks its type, connections or port directions")
    return module


class Locator:
    def __init__(self, pattern):
        if re.compile(pattern).groups != 1:
            raise InputError(f"the lane pattern {pattern} must capture the lane number and nothing else")
        self.search = re.compile(rf"^(?:{pattern})(?:\.|$)")

    def __call__(self, path):
        match = self.search.match(path)
        if not match:
            return None
        lane = int(match.group(1))
        rest = path[match.end():]
        subunit = rest.split(".", 1)[0] if "." in rest else OWN
        return lane, subunit if subunit in SUBUNITS else OWN


def hierarchical_name(name, cell):
    hdlname = cell.get("attributes", {}).get("hdlname")
    return ".".join(hdlname.split(" ")) if hdlname else name


def pin_directions(cells):
    directions = collections.defaultdict(dict)
    for cell in cells.values():
        directions[cell["type"]].update(cell["port_directions"])
    return directions


def named_by_output(name, directions, steps):
    # yosys autoname takes a cell's name from the net on one of its pins, preferring the net it
    # drives; a name taken from a net the cell only reads may lie in the reader's neighbour
    if name.startswith("$"):
        return False
    for match in steps.finditer(name):
        if directions.get(match.group(1), {}).get(match.group(2)) != "output":
            return False
    return True


def readers(cells):
    readers = collections.defaultdict(list)
    for name, cell in cells.items():
        directions = cell["port_directions"]
        for pin, bits in cell["connections"].items():
            if directions.get(pin) != "output":
                for bit in bits:
                    if isinstance(bit, int):
                        readers[bit].append(name)
    return readers


def outputs(cell):
    directions = cell["port_directions"]
    for pin, bits in cell["connections"].items():
        if directions.get(pin) == "output":
            for bit in bits:
                if isinstance(bit, int):
                    yield bit


def resolve(pending, unit, vote_bits, neighbours, fallback):
    # settle each cell by majority of its settled neighbours, round by round, so the result does
    # not depend on the order of the cells
    settled = {}
    while pending:
        votes_by_cell = {}
        for name in pending:
            votes = collections.Counter()
            for bit in vote_bits(name):
                for other in neighbours.get(bit, ()):
                    if other != name and other in unit:
                        votes[unit[other]] += 1
            if votes:
                best = max(votes.values())
                choices = sorted((choice for choice, count in votes.items() if count == best),
                                 key=lambda choice: (choice != fallback(name), repr(choice)))
                votes_by_cell[name] = choices[0]
        if not votes_by_cell:
            break
        unit.update(votes_by_cell)
        settled.update(votes_by_cell)
        pending = [name for name in pending if name not in votes_by_cell]
    return settled, pending


def measure_netlist(module, locate):
    cells = module["cells"]
    directions = pin_directions(cells)
    types = "|".join(sorted((re.escape(kind) for kind in directions), key=len, reverse=True))
    steps = re.compile(rf"_({types})_([A-Za-z][A-Za-z0-9]*)")

    unit = {}
    by_name = {}
    pending = []
    for name, cell in cells.items():
        path = hierarchical_name(name, cell)
        by_name[name] = locate(path)
        if "hdlname" in cell.get("attributes", {}) or named_by_output(name, directions, steps):
            unit[name] = by_name[name]
        else:
            pending.append(name)

    loads = readers(cells)
    settled, unsettled = resolve(pending, unit, lambda name: outputs(cells[name]), loads,
                                 lambda name: by_name[name])
    for name in unsettled:
        unit[name] = by_name[name]

    counts = collections.defaultdict(collections.Counter)
    notes = collections.defaultdict(collections.Counter)
    members = collections.defaultdict(list)
    for name, cell in cells.items():
        place = unit[name]
        if place is None:
            if by_name[name] is not None and cell["type"] in ("LUT4", "CCU2C", "DP16KD"):
                notes[by_name[name][0]]["counted cells named after a net they read, moved out of the search unit "
                                        "by their loads"] += 1
            continue
        kind = cell["type"]
        if kind == "LUT4":
            counts[place]["LUT4"] += 1
        elif kind == "CCU2C":
            counts[place]["LUT4"] += 2
        elif kind == "DP16KD":
            counts[place]["EBR"] += 1
        elif kind != "TRELLIS_FF" and not kind.startswith("$"):
            notes[place[0]][f"{kind} cells, in no figure"] += 1
            continue
        else:
            continue
        members[place].append(name)
        if name in settled:
            notes[place[0]]["counted cells named after a net they read, counted with their loads"] += 1
            if settled[name] != by_name[name]:
                notes[place[0]]["counted cells named after a net they read, moved by their loads to another unit "
                                "than the name gives"] += 1
        elif name in unsettled:
            notes[place[0]]["counted cells named after a net they read, with no load, counted by their name"] += 1
    return unit, counts, notes, members


def measure_placement(module, locate, netlist_unit):
    cells = module["cells"]
    original = {name: re.sub(r"\$[A-Za-z0-9_]+$", "", name) for name in cells}

    unit = {}
    how = {}
    pending = []
    for name, cell in cells.items():
        base = original[name]
        if base in netlist_unit:
            unit[name] = netlist_unit[base]
            how[name] = "netlist"
        elif not base.startswith("$"):
            unit[name] = locate(base)
            how[name] = "name"
        elif cell["type"] == "TRELLIS_COMB":
            pending.append(name)

    # cells that the packer adds (carry feed-ins and feed-outs) go with their neighbours
    nets = collections.defaultdict(list)
    for name, cell in cells.items():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    nets[bit].append(name)
    nets = {bit: names for bit, names in nets.items() if len(names) <= NEIGHBOUR_FANOUT}

    def bits(name):
        for pin_bits in cells[name]["connections"].values():
            for bit in pin_bits:
                if isinstance(bit, int):
                    yield bit

    settled, unsettled = resolve(pending, unit, bits, nets, lambda name: None)
    how.update((name, "neighbours") for name in settled)

    counts = collections.defaultdict(collections.Counter)
    notes = collections.defaultdict(collections.Counter)
    members = collections.defaultdict(list)
    unplaced = []
    found = set()
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_COMB":
            continue
        found.add(original[name])
        place = unit.get(name)
        if place is None:
            continue
        if not cell.get("attributes", {}).get("NEXTPNR_BEL"):
            unplaced.append(name)
            continue
        counts[place]["placed"] += 1
        if how[name] != "netlist":
            members[place].append(name)
        if how[name] == "neighbours":
            notes[place[0]]["placed TRELLIS_COMB cells added by the packer, counted with their neighbours"] += 1
        elif how[name] == "name":
            notes[place[0]]["placed TRELLIS_COMB cells not in the netlist, counted by their name"] += 1
    return counts, notes, members, unplaced, unsettled, found


def growth(before, after):
    if before == 0:
        return None if after else 0.0
    return 100.0 * (after - before) / before


def combine(counts, lane, subunits):
    total = collections.Counter()
    for subunit in subunits:
        total.update(counts.get((lane, subunit), {}))
    return total


def root(name, locate):
    # the register or net a group of cells is named after, below the search unit where it lies there
    if name.startswith("$"):
        return "$" + re.sub(r"_\d+$", "", name.split("$")[1])
    name = re.sub(r"_(LUT4|CCU2C|TRELLIS_FF|TRELLIS_COMB|DP16KD|MULT18X18D)_.*$", "", name)
    name = re.sub(r"\$.*$", "", name)
    match = locate.search.match(name)
    return name[match.end():] if match and match.end() < len(name) else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--r1-netlist", required=True, help="flattened synth_ecp5 JSON of the R1 build")
    parser.add_argument("--r1-placed", required=True, help="nextpnr --write JSON of the R1 build")
    parser.add_argument("--r2-netlist", required=True)
    parser.add_argument("--r2-placed", required=True)
    parser.add_argument("--lane", default=r"channels\[(\d+)\]\.lane\.search",
                        help="regular expression of a lane's search unit instance, capturing the lane number")
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--limit", type=float, default=10.0, help="largest growth in percent")
    parser.add_argument("--list", action="store_true", help="print every cell outside the sub-units")
    args = parser.parse_args()

    try:
        locate = Locator(args.lane)
    except (InputError, re.error) as error:
        print(f"growth: FAIL {error}")
        sys.exit(1)
    errors = []
    counts = {}
    notes = {}
    members = {}
    for build in ("R1", "R2"):
        netlist_path = getattr(args, f"{build.lower()}_netlist")
        placed_path = getattr(args, f"{build.lower()}_placed")
        counts[build] = collections.defaultdict(collections.Counter)
        notes[build] = collections.defaultdict(collections.Counter)
        members[build] = collections.defaultdict(list)
        try:
            module = load(netlist_path, f"{build} netlist")
            netlist_unit, netlist_counts, netlist_notes, netlist_members = measure_netlist(module, locate)
            netlist_types = {name: cell["type"] for name, cell in module["cells"].items()}
            del module
            module = load(placed_path, f"{build} placed design")
            placed = measure_placement(module, locate, netlist_unit)
            del module
        except InputError as error:
            errors.append(str(error))
            continue
        placed_counts, placed_notes, placed_members, unplaced, unsettled, found = placed
        for source in (netlist_counts, placed_counts):
            for place, figures in source.items():
                counts[build][place].update(figures)
        for source in (netlist_notes, placed_notes):
            for lane, lines in source.items():
                notes[build][lane].update(lines)
        for source in (netlist_members, placed_members):
            for place, names in source.items():
                members[build][place].extend(names)
        if unplaced:
            errors.append(f"{build} placed design: {len(unplaced)} TRELLIS_COMB cells of the search units have "
                          f"no placement (first {unplaced[0]}), so it is not a placed design")
        counted = {name for names in netlist_members.values() for name in names
                   if netlist_types[name] in ("LUT4", "CCU2C")}
        missing = sorted(counted - found)
        if missing:
            errors.append(f"{build}: {len(missing)} LUT4 and CCU2C cells of the search units in the netlist are not "
                          f"in the placed design (first {missing[0]}), so the two do not come from one build")
        if unsettled:
            print(f"growth: {build} placed design: {len(unsettled)} TRELLIS_COMB cells added by the packer "
                  f"have no neighbour in any unit and count nowhere: {', '.join(sorted(unsettled)[:8])}"
                  + (" ..." if len(unsettled) > 8 else ""))

    if errors:
        for error in errors:
            print(f"growth: FAIL {error}")
        sys.exit(1)

    lanes = {build: sorted({place[0] for place in counts[build]}) for build in counts}
    if lanes["R1"] != lanes["R2"]:
        errors.append(f"lanes found differ: R1 has {lanes['R1']}, R2 has {lanes['R2']}")
    if len(lanes["R2"]) != args.lanes:
        errors.append(f"{len(lanes['R2'])} lanes found ({lanes['R2']}), not {args.lanes}, "
                      f"with the lane pattern {args.lane}")

    judged = 0
    header = f"{'':30}" + "".join(f"{figure + ' R1':>11}{'R2':>8}{'growth':>9}" for figure in FIGURES)
    for lane in sorted(set(lanes["R1"]) | set(lanes["R2"])):
        print(f"growth: lane {lane}")
        print(header)
        rows = [("search unit", "search", list(SUBUNITS) + [OWN], True)]
        for matcher, trees in MATCHERS.items():
            rows.append((matcher, matcher, trees, True))
            rows.extend((f"  {SUBUNITS[tree]}", tree, (tree,), True) for tree in trees)
        rows.extend((SUBUNITS[name], name, (name,), False) for name in ("window", "loader", "cost"))
        rows.append(("outside the sub-units", OWN, (OWN,), False))
        for label, key, subunits, rule in rows:
            line = f"{label:30}"
            verdicts = []
            for figure in FIGURES:
                before = combine(counts["R1"], lane, subunits)[figure]
                after = combine(counts["R2"], lane, subunits)[figure]
                change = growth(before, after)
                shown = "new" if change is None else f"{change:+.1f} %"
                line += f"{before:>11}{after:>8}{shown:>9}"
                for build, value in (("R1", before), ("R2", after)):
                    if value == 0 and figure in NEVER_ZERO.get(key, ()):
                        errors.append(f"lane {lane} {label.strip()} has no {figure} cells in the {build} build")
                if rule:
                    judged += 1
                    if change is None or change > args.limit:
                        verdicts.append(figure)
                        errors.append(f"lane {lane} {label.strip()} grows by {shown} in {figure} "
                                      f"({before} to {after}), more than {args.limit:g} %")
            if rule:
                line += "  over" if verdicts else "  within"
            print(line)
        for build in ("R1", "R2"):
            for text, number in sorted(notes[build][lane].items()):
                print(f"  {build}: {number} {text}")

        # every counted cell that no sub-unit took
        for build in ("R1", "R2"):
            outside = members[build][(lane, OWN)]
            groups = collections.Counter(root(name, locate) for name in outside)
            print(f"  {build}: {len(outside)} counted cells outside the sub-units, by the net they are named after:")
            if args.list:
                for name in sorted(outside):
                    print(f"    {name}")
            else:
                items = [f"{name} {number}" for name, number in sorted(groups.items(), key=lambda item: (-item[1], item[0]))]
                for start in range(0, len(items), 6):
                    print("    " + ", ".join(items[start:start + 6]))

    if judged == 0 and not errors:
        errors.append("no figure was judged")
    if errors:
        for error in errors:
            print(f"growth: FAIL {error}")
        sys.exit(1)
    print(f"growth: every search unit and matcher of {len(lanes['R2'])} lanes within {args.limit:g} % "
          f"({judged} figures)")


if __name__ == "__main__":
    main()
