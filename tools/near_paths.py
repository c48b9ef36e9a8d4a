#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys

SCOPE = """\
scope: register-to-register paths launched and captured at the rising edge of {clock}
  ({period:.3f} ns). Asynchronous resets (LSR of an ASYNC flip-flop or I/O register), the clock
  network and paths from or to other clocks are outside the listing, as are paths to pins.
delays: route delays are the timer's own, read back from the routed design by nextpnr. Cell delays
  are calibrated from the clk-to-q, logic and setup segments of the critical paths of every report
  read. Logic counts clock-to-q, cell and setup delays, routing the route delays; the routing share
  is routing over the sum. LUT levels count TRELLIS_COMB stages outside carry chains, carry cells
  are counted apart.
checks: every endpoint's arrival is compared with the report's own arrival at that endpoint, and
  each report's critical path of the clock must come out within {tolerance} ns in arrival and slack."""

TOLERANCE = 0.02
SAME = 0.0005

# an arc of one of these kinds with no calibrated value takes the documented value, marked on every
# path that uses it; nextpnr gives every I/O register these figures and the write ports of
# distributed RAM no delay
DOCUMENTED = {
    ("clk-to-q", "IOLOGIC"): 0.5,
    ("clk-to-q", "SIOLOGIC"): 0.5,
    ("setup", "IOLOGIC"): 0.1,
    ("setup", "SIOLOGIC"): 0.1,
    ("logic", "TRELLIS_RAMW"): 0.0,
}

COMB_ARCS = {
    "F": ("A", "B", "C", "D", "FCI"),
    "FCO": ("A", "B", "C", "D", "FCI"),
    "OFX": ("A", "B", "C", "D", "M", "F1", "FXA", "FXB"),
}
RAMW_ARCS = {"WADO0": ("D0",), "WADO1": ("B0",), "WADO2": ("C0",), "WADO3": ("A0",),
             "WDO0": ("C1",), "WDO1": ("A1",), "WDO2": ("D1",), "WDO3": ("B1",)}
IO_UNTIMED = {"IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270", "CLK", "ECLK"}
PDP_READ = {"OCEB", "CEB", "ADB5", "ADB6", "ADB7", "ADB8", "ADB9", "ADB10", "ADB11", "ADB12", "ADB13"}
DEVICES = {"lfe5u_85f": "--85k"}


class InputError(Exception):
    pass


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise InputError(f"{what} {path} cannot be read: {error.strerror}")
    except ValueError as error:
        raise InputError(f"{what} {path} is not JSON: {error}")


def group(port):
    return port.rstrip("0123456789")


def model(cell):
    kind, bel, params = cell
    if kind == "TRELLIS_COMB" and params.get("MODE") == "CCU2":
        return "TRELLIS_COMB_CARRY1" if bel.endswith("K1") else "TRELLIS_COMB_CARRY0"
    if kind == "DP16KD":
        return f"DP16KD:{params.get('REGMODE_A', 'NOREG')},{params.get('REGMODE_B', 'NOREG')}"
    return kind


def port_key(cell, port):
    return group(port) if cell[0] in ("DP16KD", "IOLOGIC", "SIOLOGIC") else port


def arc_key(kind, cell, source, sink):
    if kind == "clk-to-q":
        return (kind, model(cell), "", port_key(cell, sink))
    if kind == "setup":
        return (kind, model(cell), port_key(cell, source), "")
    return (kind, model(cell), port_key(cell, source), port_key(cell, sink))


def describe(key):
    kind, cell_model, source, sink = key
    if kind == "logic":
        return f"{cell_model} {source}->{sink}"
    return f"{cell_model} {kind} {source or sink}"


# the installed Trellis timing database, which nextpnr's own is built from, for arcs that no critical
# path calibrated; the carry input arcs (FCI) are split between the two halves of a slice by nextpnr
# and have no direct entry
class TimingDatabase:
    def __init__(self, speed, path=None):
        self.speed = speed
        self.cells = None
        self.path = None
        if path:
            if path != "none" and not os.path.exists(path):
                raise InputError(f"timing database {path} cannot be read")
            self.path = None if path == "none" else path
            return
        roots = [os.environ.get("TRELLIS_DB", "")]
        ecppack = shutil.which("ecppack")
        if ecppack:
            roots.append(os.path.join(os.path.dirname(os.path.dirname(os.path.realpath(ecppack))), "share",
                                      "trellis", "database"))
        roots += ["/usr/local/share/trellis/database", "/usr/share/trellis/database"]
        for root in roots:
            path = os.path.join(root, "ECP5", "timing", f"speed_{speed}", "cells.json")
            if root and os.path.exists(path):
                self.path = path
                break

    def entries(self, name):
        if self.cells is None:
            self.cells = load_json(self.path, "timing database") if self.path else {}
        return self.cells.get(name, [])

    def io_path(self, name, source, sink):
        values = [max(entry["rising"][2], entry["falling"][2]) for entry in self.entries(name)
                  if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink]
        return max(values) / 1000.0 if values else None

    def setup(self, name, clock, pin):
        values = [entry["setup"][2] for entry in self.entries(name) if entry["type"] == "SetupHold"
                  and entry["pin"] == pin and entry["clock"] == ["posedge", clock]]
        return max(values) / 1000.0 if values else None

    def delay(self, kind, cell, source, sink):
        cell_model = model(cell)
        if cell_model == "TRELLIS_FF":
            if kind == "clk-to-q":
                return self.io_path("SLOGICB", "CLK", "Q0")
            if kind == "setup":
                return self.setup("SLOGICB", "CLK", {"DI": "DI0", "M": "M0"}.get(source, source))
        elif cell_model.startswith("TRELLIS_COMB") and kind == "logic" and source in "ABCDM" and source:
            index = "1" if cell_model == "TRELLIS_COMB_CARRY1" else "0"
            name = "SLOGICB" if cell_model == "TRELLIS_COMB" else "SCCU2C"
            target = {"F": "F" + index, "OFX": "OFX" + index, "FCO": "FCO"}.get(sink)
            if target and (source != "M" or sink == "OFX"):
                return self.io_path(name, source + index, target)
        elif cell_model.startswith("DP16KD:"):
            modes = cell_model.split(":")[1].split(",")
            name = f"DP16KD:REGMODE_A={modes[0]},REGMODE_B={modes[1]}"
            port = sink if kind == "clk-to-q" else source
            half = "CLKA" if group(port).endswith("A") else "CLKB"
            if kind == "clk-to-q":
                return self.io_path(name, half, port)
            if kind == "setup":
                return self.setup(name, half, port)
        return None


# routed graph, read back through nextpnr once and kept beside the other graphs
def device_settings(routed):
    try:
        with open(routed) as handle:
            head = handle.read(65536)
    except OSError as error:
        raise InputError(f"routed design {routed} cannot be read: {error.strerror}")
    settings = dict(re.findall(r'"arch\.(type|package|speed)": "([^"]*)"', head))
    if settings.get("type") not in DEVICES or "package" not in settings or "speed" not in settings:
        raise InputError(f"routed design {routed} does not name a supported device in its settings "
                         f"(found {settings or 'none'})")
    return {key: value.strip() for key, value in settings.items()}


def routed_graph(routed, cache, nextpnr):
    settings = device_settings(routed)
    status = os.stat(routed)
    stamp = {"routed": os.path.abspath(routed), "size": status.st_size, "mtime": status.st_mtime_ns}
    name = re.sub(r"[^A-Za-z0-9]+", "_", os.path.abspath(routed)).strip("_")
    path = os.path.join(cache, name + ".json")
    stamp_path = path + ".stamp"
    if os.path.exists(path) and os.path.exists(stamp_path):
        try:
            if json.load(open(stamp_path)) == stamp:
                return load_json(path, "routed graph")
        except ValueError:
            pass

    os.makedirs(cache, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "routed_graph.py")
    command = [nextpnr, DEVICES[settings["type"]], "--package", settings["package"], "--speed",
               settings["speed"], "--json", routed, "--run", script, "--log", path + ".log"]
    for stale in (path, stamp_path):
        if os.path.exists(stale):
            os.remove(stale)
    print(f"near_paths: reading the routing of {routed} back through nextpnr", flush=True)
    try:
        result = subprocess.run(command, env=dict(os.environ, ROUTED_GRAPH=path), stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        raise InputError(f"{nextpnr} cannot be run: {error.strerror}")
    if result.returncode != 0 or not os.path.exists(path):
        raise InputError(f"nextpnr could not read back {routed} (exit {result.returncode}): "
                         + " | ".join(result.stdout.strip().splitlines()[-3:]))
    json.dump(stamp, open(stamp_path, "w"))
    return load_json(path, "routed graph")


class Design:
    def __init__(self, report_path, routed_path, listed, options):
        self.report_path = report_path
        self.routed_path = routed_path
        self.listed = listed
        self.options = options
        self.report = load_json(report_path, "report")
        if not isinstance(self.report, dict):
            raise InputError(f"report {report_path} is not a nextpnr report")
        for part in ("fmax", "critical_paths", "detailed_net_timings"):
            if not self.report.get(part):
                raise InputError(f"report {report_path} has no {part}"
                                 + (" (nextpnr was run without --detailed-timing-report)"
                                    if part == "detailed_net_timings" else ""))
        self.speed = device_settings(routed_path)["speed"]
        self.cells = self.nets = None

    # the graph is large, so it is held for one design at a time
    def load(self):
        graph = routed_graph(self.routed_path, self.options.graphs, self.options.nextpnr)
        if not isinstance(graph, dict) or "cells" not in graph or "nets" not in graph:
            raise InputError(f"routed graph of {self.routed_path} has no cells or nets")
        if graph.get("unrouted") != 0:
            raise InputError(f"{self.routed_path} has {graph.get('unrouted')} nets with sinks and no routing")
        self.cells = graph["cells"]
        self.nets = graph["nets"]
        self.inputs = collections.defaultdict(dict)
        self.outputs = collections.defaultdict(dict)
        for net, (driver, port, routed, users) in self.nets.items():
            self.outputs[driver][port] = net
            for cell, sink, delay in users:
                self.inputs[cell][sink] = net

    def unload(self):
        self.cells = self.nets = self.inputs = self.outputs = None

    def cell(self, name):
        if name not in self.cells:
            raise InputError(f"{self.report_path} names cell {name}, which {self.routed_path} does not have, "
                             "so the two do not come from one run")
        return self.cells[name]

    def clock(self, pattern):
        matches = [name for name in self.report["fmax"] if pattern in name]
        if len(matches) != 1:
            raise InputError(f"clock pattern {pattern} matches {len(matches)} clocks of {self.report_path} "
                             f"({', '.join(sorted(self.report['fmax']))}), not one")
        return matches[0]


# calibration from the critical paths; every routing segment must also match the read-back graph
def calibrate(designs):
    arcs = {}
    segments = 0
    for design in designs:
        design.load()
        for path in design.report["critical_paths"]:
            for segment in path["path"]:
                kind = segment["type"]
                source = (segment["from"]["cell"], segment["from"]["port"])
                sink = (segment["to"]["cell"], segment["to"]["port"])
                delay = segment["delay"]
                if kind == "routing":
                    net = design.nets.get(segment["net"])
                    routed = [user[2] for user in net[3] if (user[0], user[1]) == sink] if net else []
                    if not routed or abs(routed[0] - delay) > SAME:
                        raise InputError(f"{design.report_path}: net {segment['net']} to {sink[0]}.{sink[1]} "
                                         f"has {delay:.3f} ns in the report and "
                                         f"{f'{routed[0]:.3f} ns' if routed else 'no such sink'} in the routed "
                                         "design, so the two do not come from one run")
                    continue
                if kind not in ("clk-to-q", "logic", "setup"):
                    continue
                cell = design.cell(source[0])
                key = arc_key(kind, cell, source[1], sink[1])
                segments += 1
                if key in arcs and abs(arcs[key][0] - delay) > SAME:
                    raise InputError(f"calibration conflict: {describe(key)} is {arcs[key][0]:.3f} ns in "
                                     f"{arcs[key][1]} and {delay:.3f} ns in {design.report_path}")
                arcs.setdefault(key, (delay, design.report_path, cell, source[1], sink[1]))
        design.unload()
    return arcs, segments


# the database must give every calibrated arc that it has the calibrated value, or its other
# figures cannot stand in for missing ones
def check_database(database, arcs):
    compared = 0
    for key, (delay, source_path, cell, source, sink) in sorted(arcs.items()):
        value = database.delay(key[0], cell, source, sink)
        if value is None:
            continue
        compared += 1
        if abs(value - delay) > SAME:
            raise InputError(f"the timing database {database.path} gives {describe(key)} {value:.3f} ns, "
                             f"calibrated {delay:.3f} ns in {source_path}")
    return compared


class Timer:
    def __init__(self, design, clock, arcs, database):
        self.design = design
        self.database = database
        self.clock = clock
        self.arcs = arcs
        self.fallbacks = set()
        self.missing = collections.defaultdict(set)
        self.falling = set()

    def delay(self, kind, cell_name, source, sink):
        cell = self.design.cells[cell_name]
        key = arc_key(kind, cell, source, sink)
        if key in self.arcs:
            return self.arcs[key][0], None
        port = sink if kind == "clk-to-q" else source
        value = self.database.delay(kind, cell, source, sink)
        if value is not None:
            self.fallbacks.add(key)
            return value, f"{describe(key)} uncalibrated, {value:.3f} ns from the timing database"
        value = DOCUMENTED.get((kind, cell[0]))
        if value is not None:
            self.fallbacks.add(key)
            return value, f"{describe(key)} uncalibrated, taken as {value:.3f} ns, nextpnr's fixed figure"
        self.missing[key].add(f"{cell_name}.{port}")
        return None, None

    # clock port, edge and asynchronous flag of a timed port, or None when it is not timed
    def register_port(self, cell_name, port, output):
        kind, bel, params = self.design.cells[cell_name]
        if kind == "TRELLIS_FF":
            if output and port == "Q" or not output and port in ("DI", "CE", "LSR", "M"):
                return "CLK", params.get("CLKMUX") == "INV", port == "LSR" and params.get("SRMODE") == "ASYNC"
        elif kind == "DP16KD":
            if port in ("CLKA", "CLKB"):
                return None
            half = "CLKA" if group(port).endswith("A") else "CLKB"
            clock = half
            if params.get("DATA_WIDTH_A", "").lstrip("0") in ("100100", "36"):
                clock = "CLKB" if output or port in PDP_READ else "CLKA"
            return clock, params.get(clock + "MUX") == "INV", False
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            if port not in IO_UNTIMED:
                return "CLK", False, port == "LSR" and params.get("SRMODE") == "ASYNC"
        elif kind == "TRELLIS_COMB" and params.get("MODE") == "DPRAM":
            if not output and port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
                return "WCK", False, False
        elif kind == "MULT18X18D" and any(self.on_clock(cell_name, f"CLK{index}") for index in range(4)):
            raise InputError(f"multiplier {cell_name} is on {self.clock}, and multipliers are not modelled")
        return None

    def on_clock(self, cell_name, clock_port):
        return self.design.inputs[cell_name].get(clock_port) == self.clock

    def comb_arcs(self, cell_name, port):
        kind, bel, params = self.design.cells[cell_name]
        # an output that drives nothing has no timed arc
        outputs = {port for port, net in self.design.outputs.get(cell_name, {}).items() if self.design.nets[net][3]}
        if kind == "TRELLIS_COMB":
            return [sink for sink, sources in COMB_ARCS.items() if sink in outputs and port in sources]
        if kind == "TRELLIS_RAMW":
            return [sink for sink, sources in RAMW_ARCS.items() if sink in outputs and port in sources]
        if kind == "MULT18X18D":
            raise InputError(f"a path of {self.clock} enters multiplier {cell_name}, and multipliers are not modelled")
        return []

    def run(self):
        design = self.design
        starts = []
        for cell_name, ports in design.outputs.items():
            for port in ports:
                timed = self.register_port(cell_name, port, True)
                if timed and self.on_clock(cell_name, timed[0]):
                    if timed[1]:
                        self.falling.add(cell_name)
                    else:
                        starts.append((cell_name, port))

        # the cone of the clock's launching registers, then its longest arrivals in topological order
        def successors(node):
            cell_name, port = node
            if port in design.outputs.get(cell_name, {}):
                net = design.nets[design.outputs[cell_name][port]]
                return [((user[0], user[1]), "routing", user[2]) for user in net[3]]
            if self.register_port(cell_name, port, False) is not None:
                return []
            return [((cell_name, sink), "logic", None) for sink in self.comb_arcs(cell_name, port)]

        edges = {}
        indegree = collections.Counter()
        stack = list(starts)
        seen = set(starts)
        while stack:
            node = stack.pop()
            edges[node] = successors(node)
            for target, kind, delay in edges[node]:
                indegree[target] += 1
                if target not in seen:
                    seen.add(target)
                    stack.append(target)

        arrival = {}
        previous = {}
        for node in starts:
            delay, note = self.delay("clk-to-q", node[0], "", node[1])
            arrival[node] = delay if delay is not None else 0.0
            previous[node] = (None, "clk-to-q", arrival[node], note)
        ready = list(starts)
        done = 0
        while ready:
            node = ready.pop()
            done += 1
            for target, kind, delay in edges[node]:
                note = None
                if kind == "logic":
                    delay, note = self.delay("logic", node[0], node[1], target[1])
                    delay = 0.0 if delay is None else delay
                value = arrival[node] + delay
                if target not in arrival or value > arrival[target]:
                    arrival[target] = value
                    previous[target] = (node, kind, delay, note)
                indegree[target] -= 1
                if indegree[target] == 0:
                    ready.append(target)
        if done != len(seen):
            looped = sorted(f"{cell}.{port}" for cell, port in seen if indegree[(cell, port)] > 0)
            raise InputError(f"combinational loop in the cone of {self.clock} through {', '.join(looped[:4])}")

        endpoints = []
        for node, value in arrival.items():
            if node[1] in design.outputs.get(node[0], {}):
                continue
            timed = self.register_port(node[0], node[1], False)
            if not timed or not self.on_clock(node[0], timed[0]):
                continue
            if timed[1]:
                self.falling.add(node[0])
                continue
            setup, note = self.delay("setup", node[0], node[1], "")
            endpoints.append({"node": node, "arrival": value, "setup": setup if setup is not None else 0.0,
                              "setup_note": note, "asynchronous": timed[2]})
        self.arrival = arrival
        self.previous = previous
        self.starts = starts
        return endpoints

    def path(self, node):
        steps = []
        while node is not None:
            source, kind, delay, note = self.previous[node]
            steps.append((node, kind, delay, note))
            node = source
        return list(reversed(steps))


# the report lists an arrival per endpoint and launching clock, but names the launching clock only
# once for the whole net, so an endpoint's launch is known only on a net with a single entry
def report_arrivals(design, clock):
    arrivals = collections.defaultdict(list)
    alone = set()
    event = "posedge " + clock
    for net in design.report["detailed_net_timings"]:
        endpoints = net.get("endpoints", [])
        for endpoint in endpoints:
            if endpoint.get("event") == event:
                key = (endpoint["cell"], endpoint["port"])
                arrivals[key].append(endpoint["delay"][1])
                if len(endpoints) == 1 and net.get("event") == event:
                    alone.add(key)
    return arrivals, alone


def analyse(design, pattern, arcs, database, within, listed):
    clock = design.clock(pattern)
    figures = design.report["fmax"][clock]
    period = 1000.0 / figures["constraint"]
    reported_slack = period - 1000.0 / figures["achieved"]
    critical = [path for path in design.report["critical_paths"]
                if path["from"] == path["to"] == "posedge " + clock]
    if len(critical) != 1:
        raise InputError(f"{design.report_path} has {len(critical)} critical paths of {clock}, not one")
    critical = critical[0]["path"]

    timer = Timer(design, clock, arcs, database)
    endpoints = timer.run()
    if timer.missing:
        lines = [f"  {describe(key)} at {', '.join(sorted(where)[:3])}" + (" and more" if len(where) > 3 else "")
                 for key, where in sorted(timer.missing.items())]
        raise InputError(f"{design.report_path}: arcs of {clock} with no calibrated delay, no entry in the "
                         f"timing database ({database.path or 'none found'}) and no documented figure:\n"
                         + "\n".join(lines))
    by_node = {endpoint["node"]: endpoint for endpoint in endpoints}
    problems = []
    # half-period paths between the edges are not timed here, so a design with them is refused
    if timer.falling:
        problems.append(f"{len(timer.falling)} registers on {clock} use its falling edge, for example "
                        f"{sorted(timer.falling)[0]}, and falling-edge paths are not modelled")

    # the report's critical path: its arrival, its slack and the worst slack of the clock
    end = (critical[-1]["to"]["cell"], critical[-1]["to"]["port"])
    critical_arrival = sum(segment["delay"] for segment in critical if segment["type"] != "setup")
    critical_setup = sum(segment["delay"] for segment in critical if segment["type"] == "setup")
    mine = by_node.get(end)
    if mine is None:
        problems.append(f"the critical path's endpoint {end[0]}.{end[1]} is not reached from {clock}")
        mine_arrival = mine_slack = float("nan")
    else:
        mine_arrival = mine["arrival"]
        mine_slack = period - mine["arrival"] - mine["setup"]
        if abs(mine_arrival - critical_arrival) > TOLERANCE:
            problems.append(f"critical path arrival {mine_arrival:.3f} ns against {critical_arrival:.3f} ns reported")
        if abs(mine_slack - reported_slack) > TOLERANCE:
            problems.append(f"critical path slack {mine_slack:.3f} ns against {reported_slack:.3f} ns reported")
    worst = min(period - endpoint["arrival"] - endpoint["setup"] for endpoint in endpoints)
    if abs(worst - reported_slack) > TOLERANCE:
        problems.append(f"worst slack {worst:.3f} ns against {reported_slack:.3f} ns reported")

    # every endpoint against the report's own arrivals there
    arrivals, alone = report_arrivals(design, clock)
    mismatched = []
    exact = 0
    for endpoint in endpoints:
        reported = arrivals.get(endpoint["node"], [])
        closest = min(reported, key=lambda value: abs(value - endpoint["arrival"])) if reported else None
        if closest is None or abs(closest - endpoint["arrival"]) > TOLERANCE:
            mismatched.append((endpoint, closest))
        elif abs(closest - endpoint["arrival"]) <= SAME:
            exact += 1
    unreached = sorted(key for key in alone if key not in by_node)
    for endpoint, closest in mismatched[:5]:
        cell, port = endpoint["node"]
        problems.append(f"arrival at {cell}.{port} is {endpoint['arrival']:.3f} ns, the report has "
                        + (f"{closest:.3f} ns" if closest is not None else "none"))
    if len(mismatched) > 5:
        problems.append(f"{len(mismatched) - 5} more endpoints differ from the report")
    for cell, port in unreached[:5]:
        problems.append(f"the report times {cell}.{port} from {clock} alone, and it is not reached here")

    print(f"near_paths: {design.report_path}")
    print(f"  clock {clock}, period {period:.3f} ns, {len(timer.starts)} launching outputs, "
          f"{len(endpoints)} endpoints")
    print(f"  critical path to {end[0]}.{end[1]}: arrival {mine_arrival:.3f} ns (report {critical_arrival:.3f}), "
          f"setup {critical_setup:.3f} ns, slack {mine_slack:.3f} ns (report {reported_slack:.3f})")
    print(f"  endpoints matching the report's arrival: {len(endpoints) - len(mismatched)} of {len(endpoints)} "
          f"({exact} to 1 ps), {len(unreached)} report endpoints of {clock} alone not reached")
    if timer.fallbacks:
        print(f"  uncalibrated arcs in the cone, from the database or a documented figure: "
              f"{', '.join(describe(key) for key in sorted(timer.fallbacks))}")
    if not listed:
        return problems, []

    near = []
    for endpoint in endpoints:
        slack = period - endpoint["arrival"] - endpoint["setup"]
        if slack < within and not endpoint["asynchronous"]:
            near.append((slack, endpoint))
    asynchronous = sum(1 for endpoint in endpoints if endpoint["asynchronous"]
                       and period - endpoint["arrival"] - endpoint["setup"] < within)
    near.sort(key=lambda item: (item[0], item[1]["node"]))
    print(f"  {len(near)} endpoints with slack below {within:.3f} ns"
          + (f" ({asynchronous} asynchronous reset inputs below it not listed)" if asynchronous else ""))
    rows = []
    for slack, endpoint in near:
        steps = timer.path(endpoint["node"])
        logic = endpoint["setup"]
        routing = 0.0
        levels = carries = 0
        notes = [endpoint["setup_note"]] if endpoint["setup_note"] else []
        lines = []
        for index, (node, kind, delay, note) in enumerate(steps):
            cell, port = node
            if note:
                notes.append(note)
            if kind == "routing":
                routing += delay
                continue
            logic += delay
            if kind == "logic":
                cell_model = model(design.cells[cell])
                if cell_model == "TRELLIS_COMB":
                    levels += 1
                elif cell_model.startswith("TRELLIS_COMB_CARRY"):
                    carries += 1
                entry = steps[index - 1][0][1]
                lines.append(f"    {cell_model:20s} {entry}->{port:4s} {delay:6.3f}  {steps[index - 1][2]:6.3f}  {cell}")
            else:
                lines.append(f"    {model(design.cells[cell]):20s} {kind + ' ' + port:9s} {delay:6.3f}  {'':6s}  {cell}")
        final = steps[-1]
        lines.append(f"    {model(design.cells[final[0][0]]):20s} {'setup ' + final[0][1]:9s} {endpoint['setup']:6.3f}  "
                     f"{final[2]:6.3f}  {final[0][0]}")
        total = logic + routing
        share = 100.0 * routing / total if total else 0.0
        launch = steps[0][0][0]
        capture = f"{endpoint['node'][0]}.{endpoint['node'][1]}"
        launch_net = design.outputs[launch][steps[0][0][1]]
        capture_net = design.outputs.get(endpoint["node"][0], {}).get("Q", "")
        print(f"  slack {slack:6.3f} ns  {launch} -> {capture}")
        print(f"    launched onto {launch_net}" + (f", captured into {capture_net}" if capture_net else ""))
        print(f"    LUT levels {levels}, carry cells {carries}, logic {logic:.3f} ns, routing {routing:.3f} ns "
              f"({share:.1f} % routing)")
        print(f"    {'cell model':20s} {'arc':9s} {'cell':>6s}  {'route':>6s}  cell name")
        for line in lines:
            print(line)
        for note in dict.fromkeys(notes):
            print(f"    fallback: {note}")
        rows.append({"slack": slack, "from": launch, "to": capture, "from_net": launch_net, "to_net": capture_net,
                     "cells": [step[0][0] for step in steps if step[1] != "routing"], "levels": levels, "carries": carries,
                     "logic": logic, "routing": routing, "share": share, "fallbacks": len(notes)})
    return problems, rows


def main():
    parser = argparse.ArgumentParser(description="near-critical endpoints of one clock of a routed design")
    parser.add_argument("designs", nargs="+", metavar="REPORT ROUTED",
                        help="nextpnr report (with --detailed-timing-report) and routed JSON, in pairs")
    parser.add_argument("--calibrate", nargs=2, action="append", default=[], metavar=("REPORT", "ROUTED"),
                        help="a further routed run whose critical paths calibrate the cell delays (checked, not listed)")
    parser.add_argument("--clock", default="memory_clk", help="part of the clock net's name (default memory_clk)")
    parser.add_argument("--within", type=float, default=0.5, help="list endpoints with less slack, in ns")
    parser.add_argument("--graphs", default="build/near_paths", help="folder for the routed graphs read back")
    parser.add_argument("--nextpnr", default="nextpnr-ecp5")
    parser.add_argument("--timing-database", help="Trellis cells.json of the speed grade, or none (default: the installed one)")
    parser.add_argument("--summary", help="write the listed rows of every design as JSON")
    args = parser.parse_args()
    if len(args.designs) % 2:
        parser.error("designs come in pairs of report and routed design")

    try:
        pairs = [(args.designs[index], args.designs[index + 1], True) for index in range(0, len(args.designs), 2)]
        pairs += [(report, routed, False) for report, routed in args.calibrate]
        designs = [Design(report, routed, listed, args) for report, routed, listed in pairs]
        clock = designs[0].clock(args.clock)
        arcs, segments = calibrate(designs)
        speeds = {design.speed for design in designs}
        if len(speeds) != 1:
            raise InputError(f"the routed designs are of speed grades {', '.join(sorted(speeds))}, not one")
        database = TimingDatabase(speeds.pop(), args.timing_database)
        compared = check_database(database, arcs)
    except InputError as error:
        sys.exit(f"near_paths: {error}")

    period = 1000.0 / designs[0].report["fmax"][clock]["constraint"]
    print(SCOPE.format(clock=clock, period=period, tolerance=TOLERANCE))
    print(f"calibration: {len(arcs)} cell arcs from {segments} segments of {len(designs)} reports, "
          f"{compared} of them also in the timing database ({database.path or 'none found'}) with the same value")
    failed = []
    summary = {}
    for design in designs:
        try:
            design.load()
            problems, rows = analyse(design, args.clock, arcs, database, args.within, design.listed)
        except InputError as error:
            problems, rows = [str(error)], []
        design.unload()
        for problem in problems:
            print(f"  FAIL {problem}")
        if problems:
            failed.append(design.report_path)
        if design.listed:
            summary[design.report_path] = rows
    if args.summary:
        json.dump(summary, open(args.summary, "w"), indent=1)
    if failed:
        sys.exit(f"near_paths: the timing of {', '.join(failed)} is not reproduced")
    print(f"near_paths: {len(designs)} reports reproduced")


if __name__ == "__main__":
    main()
