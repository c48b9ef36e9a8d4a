#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

STEPS = {
    "test": ("Test command", "`make -j6 test`"),
    "version": ("Search range and VERSION", "`iverilog` and `vvp` on `rtl/board.f` at the synthesized range"),
    "model": ("Ring protocol models", "`make model`"),
    "fourstate": ("Four-state run", "`make fourstate`"),
    "seeds": ("Place and route", "`make -o synth seeds SEED={seed} SEEDS8=1 ALL_SEEDS_MUST_MEET=1`"),
    "repeat": ("Second run of the committed seed", "`flow/pnr.sh build/repeat {seed}`"),
    "bitstream": ("Bitstream", "`make bitstream` for both runs, `tools/release_record.py compare`"),
    "full": ("Full-length runs", "`make -o cases full`"),
    "coverage": ("Line coverage", "`make -o cases coverage`"),
    "netlist": ("Netlist smoke test", "`make -o cases -o synth netlist-smoke`"),
}
FULL_CASES = ("full_static", "full_vertical", "full_pan", "full_cut", "full_source", "full_edges", "full_ring",
              "silicon_full_ring", "full_r2_diagonal", "full_r2_edges")
MODEL_RUNS = ("messages", "messages3", "pipeline", "pipeline_progress")
CLOCKS = (("core", r"core_clk"), ("memory", r"memory_clk"), ("pixel 0", r"video0_pclk"),
          ("pixel 1", r"video1_pclk"), ("pixel 2", r"video2_pclk"), ("fifo", r"usb_clkout"),
          ("reference", r"clk_25m"))
NUMBER = r"-?[\d.]+"
RELEASE_NAME = r"\d+(\.\d+)*"


class RecordError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise RecordError(f"{path} is missing")
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


class Log:
    def __init__(self, step, path):
        self.step = step
        self.path = path
        self.lines = read(path)
        if path not in step.sources:
            step.sources.append(path)

    # every line that starts like one of the patterns must match it whole
    def parse(self, start, *patterns):
        found = []
        for line in self.lines:
            if not re.match(start, line):
                continue
            for pattern in patterns:
                result = re.fullmatch(pattern, line.rstrip())
                if result:
                    found.append(result)
                    break
            else:
                raise RecordError(f"{self.path}: cannot parse the line '{line.strip()}'")
        return found

    def need(self, found, what):
        if found:
            return True
        if self.step.exit == 0:
            raise RecordError(f"{self.path}: no {what}, although the step exited 0")
        self.step.missing.append(f"{what} (not in `{self.path}`)")
        return False


class Step:
    def __init__(self, name, row):
        self.name = name
        self.title, self.command = STEPS[name]
        self.exit = None if row["exit"] == "-" else int(row["exit"])
        self.start = row["start"]
        self.seconds = int(row["seconds"]) if row["seconds"] else None
        self.log = os.path.join(row["build"], "release", row["log"]) if row["log"] else ""
        self.note = row["note"]
        self.problems = []
        self.missing = []
        self.figures = []
        self.tables = []
        self.excerpt = []
        self.sources = []
        self.values = {}
        self.committed = None

    @property
    def result(self):
        if self.exit is None:
            return "not run"
        return "passed" if self.exit == 0 and not self.problems else "failed"

    def check(self, condition, problem):
        if not condition:
            self.problems.append(problem)


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(lines)


def clock_name(net):
    for name, pattern in CLOCKS:
        if re.search(pattern, net):
            return name
    return net


def duration(seconds):
    if seconds is None:
        return ""
    hours, rest = divmod(seconds, 3600)
    if hours:
        return f"{hours} h {rest // 60} min"
    return f"{rest // 60} min {rest % 60} s" if rest >= 60 else f"{rest} s"


def failure_lines(log, pattern=r"FAIL|\*\*\* |: failed|[1-9]\d* failed|NOT MET|timed out|Terminated"):
    return [line.strip() for line in log.lines if re.search(pattern, line)][:8]


# test command

# The case lines of the log also hold the other range's cases of the test command,
# so the top-level testbench is counted from its own results, as its summary does.
def testbench_results(step, build):
    folder = os.path.join(build, "tb", "results")
    names = sorted(name for name in os.listdir(folder) if name.endswith(".txt")) if os.path.isdir(folder) else []
    results = []
    for name in names:
        path = os.path.join(folder, name)
        lines = [line for line in read(path) if re.match(r"case [^ ]+: ", line)]
        if lines and re.match(r"case [^ ]+: passed", lines[-1]):
            results.append((name[:-4], True, lines[-1]))
        else:
            results.append((name[:-4], False, lines[-1] if lines else f"case {name[:-4]}: failed (no result line)"))
    if names:
        step.sources.append(f"{folder}/")
    return results


def test_step(step, build):
    log = Log(step, step.log)
    lines = log.parse(r"case ", r"case (\S+): records differ from the model as expected on this (R\d) build",
                      r"case (\S+): (passed|failed)(.*)")
    cases = testbench_results(step, build)
    if log.need(cases, "top-level testbench results"):
        failed = [line for _, passed, line in cases if not passed]
        step.figures.append(("top-level testbench", f"{len(cases) - len(failed)} of {len(cases)} cases passed"))
        step.values.update(tb_passed=str(len(cases) - len(failed)), tb_cases=str(len(cases)))
        step.excerpt += failed
    expected = {line.group(1): line for line in lines if "as expected" in line.group(0)}
    for line in expected.values():
        step.figures.append((f"`{line.group(1)}` on the {line.group(2)} build", "records differ from the model, "
                                                                                "as they must"))
        step.excerpt.append(line.group(0))
    misses = log.parse(r"listed misses: ", r"listed misses: (\d+), unlisted failures: (\d+), listed but passing: (\d+)")
    if log.need(misses, "known-miss summary of the top-level testbench"):
        listed, unlisted, fixed = (int(value) for value in misses[-1].groups())
        step.figures.append(("listed misses, unlisted failures, listed but passing", f"{listed}, {unlisted}, {fixed}"))
        step.check(unlisted == 0 and fixed == 0, f"top-level testbench: {misses[-1].group(0)}")
        step.excerpt.append(misses[-1].group(0))
    checks = log.parse(r"checks: ", r"checks: (\S+) gives (pass|fail) as it must",
                       r"checks: (\S+) should (pass|fail) but exited (\d+)", r"checks: (\S+) did not .+")
    if log.need(checks, "check self-tests"):
        good = [check for check in checks if "as it must" in check.group(0)]
        step.figures.append(("self-tests of the checks", f"{len(good)} of {len(checks)} as they must"))
        step.check(len(good) == len(checks), "check self-tests: " + ", ".join(
            check.group(1) for check in checks if check not in good))
    faults = log.parse(r"faults: \d+ caught", r"faults: (\d+) caught, (\d+) missed")
    if log.need(faults, "planted fault summary"):
        caught, missed = (int(value) for value in faults[-1].groups())
        step.figures.append(("planted faults", f"{caught} caught, {missed} missed"))
        step.check(missed == 0, f"planted faults: {missed} missed")
        step.excerpt.append(faults[-1].group(0))
    pins = log.parse(r"constraints/paff\.lpf: ", r"constraints/paff\.lpf: (\d+) pins, every rule holds")
    if log.need(pins, "pin plan check"):
        step.figures.append(("pins with pin and I/O standard", pins[-1].group(1)))
        step.excerpt.append(pins[-1].group(0))
    lint = log.parse(r"lint: both", r"lint: both variants pass")
    if log.need(lint, "lint verdict"):
        step.figures.append(("lint", "both cell variants pass"))
        step.excerpt.append(lint[-1].group(0))
    use = log.parse(r"(LUT4|TRELLIS_FF|DP16KD|MULT18X18D)\s+\d+ of\s+\d+ \(",
                    r"(\w+)\s+(\d+) of\s+(\d+) \(\s*([\d.]+) %\)")
    if log.need(use, "synthesis utilization"):
        step.figures.append(("after synthesis", ", ".join(f"{int(row.group(2)):,} {row.group(1)}" for row in use)))
        step.values.update({row.group(1): f"{int(row.group(2)):,}" for row in use})
    crossings = log.parse(r"crossings: \d+ bits", r"crossings: (\d+) bits through library cells")
    if log.need(crossings, "crossing count of the synthesized design"):
        step.figures.append(("crossing bits through library cells", crossings[0].group(1)))
        step.excerpt.append(crossings[0].group(0))
    clocks = log.parse(r"clock plan: ", r"clock plan: (\d+) clocks in (\S+), (\d+) clock pins in (\S+)")
    if log.need(clocks, "clock plan check"):
        step.figures.append(("clocks in the synthesized netlist", clocks[0].group(1)))
    if step.exit:
        step.problems += [line for line in failure_lines(log) if not any(
            line.startswith(f"case {name}: failed") for name in expected)]


# search range and VERSION

def version_step(step, build, release):
    log = Log(step, step.log)
    lines = log.parse(r"version: ", r"version: synthesis with SEARCH_RELEASE=(\d+)", r"version: VERSION ([0-9a-f]{8})",
                      r"version: no .+")
    synthesis = [int(line.group(1)) for line in lines if "synthesis with" in line.group(0)]
    version = [int(line.group(1), 16) for line in lines if "VERSION" in line.group(0)]
    if log.need(synthesis, "search range of the synthesis"):
        step.figures.append(("search range of the synthesized netlist", f"R{synthesis[0]} (`SEARCH_RELEASE` "
                                                                       f"{synthesis[0]})"))
        step.values["range"] = f"R{synthesis[0]}"
    if log.need(version, "VERSION of the elaborated design"):
        value = version[0]
        named = f"{value >> 16}.{(value >> 8) & 0xFF}"
        step.figures.append(("`VERSION`", f"0x{value:08X} (release {named}, range R{value & 0xF})"))
        step.values["version"] = f"0x{value:08X}"
        if synthesis:
            step.check(value & 0xF == synthesis[0], f"VERSION 0x{value:08X} gives range R{value & 0xF}, "
                                                    f"the synthesis R{synthesis[0]}")
        major, _, minor = release.partition(".")
        step.check((value >> 16, (value >> 8) & 0xFF) == (int(major), int(minor or 0)),
                   f"VERSION 0x{value:08X} names release {named}, not {release}")
    step.excerpt += [line.group(0) for line in lines]
    if step.exit:
        step.problems += failure_lines(log, r"^version: no |: error: |error\(s\)")


# model check

def model_step(step, build):
    log = Log(step, step.log)
    runs = log.parse(r"\S+\s+(pass|error)\s+\d+ states",
                     r"(\S+)\s+(pass|error)\s+(\d+) states\s+(\d+) rules\s+(\d+)s\s*(.*)")
    names = {run.group(1): run for run in runs}
    rows = []
    for name in MODEL_RUNS:
        if not log.need(names.get(name), f"result of the {name} run"):
            continue
        run = names[name]
        rows.append((name, run.group(2), f"{int(run.group(3)):,}", f"{int(run.group(4)):,}", f"{run.group(5)} s",
                     run.group(6)))
        step.check(run.group(2) == "pass", f"{name}: {run.group(6) or 'error'}")
        step.excerpt.append(run.group(0))
    if rows:
        step.tables.append(table(("Run", "Result", "States", "Rules fired", "Time", "Error"), rows))
    if step.exit:
        step.problems += failure_lines(log)


# four-state run

def fourstate_step(step, build):
    log = Log(step, step.log)
    lines = log.parse(r"(PASS|FAIL) fourstate ",
                      r"(PASS) fourstate (board|silicon)", r"(FAIL) fourstate (board|silicon) \(see \S+\)",
                      r"(PASS) fourstate (\S+) caught \((.+)\)", r"(FAIL) fourstate (\S+) not caught \(see \S+\)")
    verdicts = {line.group(2): line for line in lines}
    for name in ("board", "silicon", "plant_cke", "plant_mode"):
        if log.need(verdicts.get(name), f"verdict of {name}"):
            line = verdicts[name]
            if name.startswith("plant"):
                step.figures.append((f"planted fault {name}", f"caught ({line.group(3)})" if line.group(1) == "PASS"
                                     else "not caught"))
            else:
                step.figures.append((f"{name} cells", "no unknown control output after reset"
                                     if line.group(1) == "PASS" else "failed"))
            step.check(line.group(1) == "PASS", line.group(0))
            step.excerpt.append(line.group(0))
    if step.exit:
        step.problems += failure_lines(log, r"FAIL")


# place and route

def seed_folder(step, folder, routed):
    figures = {"clocks": {}, "missing": []}

    def need(found, what, path):
        if found:
            return True
        if routed:
            raise RecordError(f"{path}: no {what}, although the seed met every check")
        figures["missing"].append(what)
        return False

    # A seed that nextpnr stopped on a missed clock has no timing.txt, and the
    # release script reads the report written before the stop with --allow-fail.
    path = os.path.join(folder, "timing.txt")
    if not os.path.isfile(path) and not routed and os.path.isfile(os.path.join(folder, "timing-allow-fail.txt")):
        path = os.path.join(folder, "timing-allow-fail.txt")
        figures["allow_fail"] = True
    if os.path.isfile(path) or routed:
        log = Log(step, path)
        rows = log.parse(r"", r"clock\s+target MHz\s+achieved MHz\s+slack ns",
                         rf"(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})(  FAIL)?",
                         r"hold violations: (\d+)(?: \((.*)\))?", r"cross-domain max delay (.+) -> (.+): ([\d.]+) ns",
                         r"(\w+)\s+(\d+) of\s+(\d+) \(\s*([\d.]+) %\)", r"timing: .*")
        for row in rows:
            text = row.group(0)
            if text.startswith("hold violations"):
                figures["hold"] = int(row.group(1))
            elif text.startswith(("clock ", "cross-domain", "timing: ")):
                continue
            elif " of " in text:
                figures.setdefault("use", []).append(row.groups())
            else:
                figures["clocks"][clock_name(row.group(1))] = (float(row.group(2)), float(row.group(3)),
                                                               float(row.group(4)))
        need(figures["clocks"], "clock table", path)
        need("hold" in figures, "hold count", path)
        need(figures.get("use"), "device use", path)
    else:
        figures["missing"].append("routed timing")

    path = os.path.join(folder, "crossings.txt")
    if os.path.isfile(path) or routed:
        log = Log(step, path)
        words = log.parse(r"crossings: \d+ words", r"crossings: (\d+) words checked against their bounds, "
                                                   r"worst margin (None|[\d.]+) ns")
        if need(words, "routed crossing check", path):
            figures["crossings"] = (int(words[-1].group(1)), words[-1].group(2))
    else:
        figures["missing"].append("routed crossing check")

    path = os.path.join(folder, "io_budget.txt")
    if os.path.isfile(path) or routed:
        log = Log(step, path)
        verdict = log.parse(r"io_budget: ", r"io_budget: every SDRAM and bridge pin registered in its I/O cell, "
                                            r"routed figures within the budgets")
        setup = log.parse(r"  setup margin", rf"  setup margin at the SDRAM ({NUMBER}) ns, hold margin ({NUMBER}) ns")
        read = log.parse(r"  read delay", rf"  read delay y ({NUMBER}) to ({NUMBER}) ns "
                                          rf"\(window ({NUMBER}) to ({NUMBER}) ns\)")
        bridge = log.parse(r"  clock pin to I/O", rf"  clock pin to I/O registers, pip sum {NUMBER} to {NUMBER} ns, "
                                                  rf"clock pin to output pin ({NUMBER}) ns with ({NUMBER}) ns register "
                                                  rf"to pad \(assumed\), budget ({NUMBER}) ns")
        if need(setup and read and bridge, "I/O budget figures", path):
            figures["io"] = (f"SDRAM setup {setup[0].group(1)} ns, hold {setup[0].group(2)} ns, read delay "
                             f"{read[0].group(1)} to {read[0].group(2)} ns in {read[0].group(3)} to "
                             f"{read[0].group(4)} ns, bridge {bridge[0].group(1)} ns of {bridge[0].group(3)} ns")
        if need(verdict, "I/O budget verdict", path):
            figures["io"] = figures.get("io", "") + ", within the budgets"
        elif "io" in figures:
            figures["io"] += ", not within the budgets"
    else:
        figures["missing"].append("I/O budgets")

    path = os.path.join(folder, "time.txt")
    if os.path.isfile(path) or routed:
        took = Log(step, path).parse(r"pnr: ", r"pnr: seed (\d+) took (\d+) s")
        if need(took, "run time", path):
            figures["seconds"] = int(took[0].group(2))
    return figures


def clock_cell(figures, name):
    if name not in figures["clocks"]:
        return "not reached"
    target, achieved, slack = figures["clocks"][name]
    mark = "" if achieved >= target else ", missed"
    return f"{achieved:.2f} ({slack:+.2f} ns{mark})"


def seed_rows(step, seeds):
    clock_rows = []
    check_rows = []
    for seed, verdict, figures in seeds:
        clock_rows.append([f"{seed}", verdict] + [clock_cell(figures, name) for name, _ in CLOCKS])
        words = figures.get("crossings")
        check_rows.append((seed, figures.get("hold", "not reached"),
                           f"{words[0]} words, worst margin {words[1]} ns" if words else "not reached",
                           figures.get("io", "not reached"), duration(figures.get("seconds")) or "not reached"))
    targets = {}
    for _, _, figures in seeds:
        targets.update({name: clock[0] for name, clock in figures["clocks"].items()})
    step.tables.append("Each clock's achieved frequency in MHz, its target and its slack:\n\n" + table(
        ["Seed", "Verdict"] + [f"{name} ({targets[name]:g})" if name in targets else name for name, _ in CLOCKS],
        clock_rows))
    step.tables.append(table(("Seed", "Hold violations", "Routed crossings", "I/O budgets", "Run time"), check_rows))


def seeds_step(step, build, seed, count):
    log = Log(step, step.log)
    verdicts = log.parse(r"seed \d+: ", r"seed (\d+): (met|NOT MET|.+)")
    closing = log.parse(r"seeds: ", r"seeds: the committed seed and (\d+) other seeds met every check",
                        r"seeds: the committed seed is (.+) and (\d+) other seeds met every check",
                        r"seeds: each seed limited to (\d+) min of nextpnr",
                        r"seeds: (?:pnr: )?seed (\d+) (met every check|NOT MET), (.+)",
                        r"seeds: seed (\d+) NOT MET, it left no result .*")
    limit = [line.group(1) for line in closing if "limited to" in line.group(0)]
    results = [line for line in closing if line.group(0).startswith(("seeds: pnr: ", "seeds: seed "))]
    closing = [line for line in closing if "other seeds met every check" in line.group(0)]
    seeds = []
    if log.need(verdicts, "seed verdicts"):
        for line in verdicts:
            number, verdict = line.group(1), line.group(2)
            folder = os.path.join(build, "pnr", f"seed{number}")
            figures = seed_folder(step, folder, verdict == "met")
            if verdict != "met":
                figures["why"] = stop_reason(os.path.join(build, "pnr", f"seed{number}.out"), number)
                step.sources.append(os.path.join(build, "pnr", f"seed{number}.out"))
            seeds.append((number, verdict, figures))
            step.excerpt.append(line.group(0))
        step.check(len(verdicts) == count, f"{len(verdicts)} seeds ran, not {count}")
        step.check(verdicts[0].group(1) == str(seed), f"the first seed is {verdicts[0].group(1)}, not {seed}")
    if log.need(closing, "closing verdict"):
        step.excerpt.append(closing[-1].group(0))
        step.figures.append(("verdict", closing[-1].group(0).replace("seeds: ", "")))
        if limit:
            step.figures.append(("time limit of each seed", f"{limit[0]} min of nextpnr"))
        step.excerpt += [line.group(0) for line in results]
    if seeds:
        seed_rows(step, seeds)
        for number, verdict, figures in seeds:
            if verdict != "met":
                read_late = ", clocks and hold read with `flow/timing.py --allow-fail` from the report nextpnr " \
                            "wrote before it stopped" if figures.get("allow_fail") and figures["clocks"] else ""
                missing = f", no {', '.join(figures['missing'])} written" if figures["missing"] else ""
                step.figures.append((f"seed {number}", f"{verdict}{missing}{read_late}, its log says "
                                                       f"`{figures['why']}`"))
        committed = seeds[0][2]
        step.committed = committed
        if committed.get("use"):
            step.tables.append("Device use on the committed seed:\n\n" + table(
                ("Cell", "Used", "Available", "Share"),
                [(name, f"{int(used):,}", f"{int(available):,}", f"{share} %") for name, used, available, share
                 in committed["use"]]))
        step.values.update(clock_values(committed))
        step.values["seeds_met"] = str(sum(1 for _, verdict, _ in seeds if verdict == "met"))
        folder = os.path.join(build, "pnr", f"seed{seed}")
        for name, keep in (("timing.txt", r"(?!cross-domain)"), ("crossings.txt", r"crossings: \d+ words"),
                           ("io_budget.txt", r"  setup|  read delay|  clock pin to I/O|io_budget: ")):
            path = os.path.join(folder, name)
            if os.path.isfile(path):
                step.excerpt += ["", f"{path}:"] + [line for line in read(path) if re.match(keep, line)]
    if step.exit:
        step.problems += failure_lines(log, r"^seeds: |NOT MET")


def clock_values(figures):
    values = {}
    for key, name in (("core_mhz", "core"), ("memory_mhz", "memory"), ("fifo_mhz", "fifo")):
        if name in figures["clocks"]:
            values[key] = f"{figures['clocks'][name][1]:.2f}"
    pixels = [figures["clocks"][name][1] for name in ("pixel 0", "pixel 1", "pixel 2") if name in figures["clocks"]]
    if pixels:
        values["pixel_mhz"] = f"{min(pixels):.2f} to {max(pixels):.2f}"
    return values


# the result line of pnr.sh where it wrote one, else the last line of the log
def stop_reason(path, seed):
    if not os.path.isfile(path):
        return f"{path} is missing"
    lines = [line.strip() for line in read(path) if line.strip()]
    results = [line for line in lines if line.startswith(f"pnr: seed {seed} NOT MET")]
    if results:
        return results[-1]
    return lines[-1] if lines else f"{path} is empty"


def repeat_step(step, build, seed):
    log = Log(step, step.log)
    folder = os.path.join(build, "repeat", "pnr", f"seed{seed}")
    figures = seed_folder(step, folder, step.exit == 0)
    if step.exit:
        figures["why"] = stop_reason(step.log, seed)
        step.problems.append(f"its log says `{figures['why']}`")
    seed_rows(step, [(seed, "met" if step.exit == 0 else "not met", figures)])
    step.committed = figures
    step.excerpt += [line for line in log.lines if line.startswith(("pnr: ", "crossings: ", "io_budget: "))]


# bitstream and the comparison of the two runs

def bitstream_step(step, build, seed):
    log = Log(step, step.log)
    packed = log.parse(r"bitstream: ", r"bitstream: (\S+) from seed (\d+), (\d+) bytes, sha256 ([0-9a-f]{64})",
                       r"bitstream: no routed configuration .*")
    packed = [line for line in packed if line.lastindex]
    compare = log.parse(r"compare: ", r"compare: bitstreams identical, (\d+) bytes, sha256 ([0-9a-f]{64})",
                        r"compare: bitstreams differ, configurations differ in (\d+) of (\d+) blocks",
                        r"compare: bitstreams differ, configurations identical",
                        r"compare: not run, .*", r"compare: +(\S.*)")
    if log.need(packed, "packed bitstream"):
        first = packed[0]
        step.figures.append(("bitstream", f"`{first.group(1)}`, from seed {first.group(2)}"))
        step.figures.append(("size", f"{int(first.group(3)):,} bytes"))
        step.figures.append(("SHA-256", f"`{first.group(4)}`"))
        step.values.update(bitstream_bytes=f"{int(first.group(3)):,}", bitstream_sha256=first.group(4))
        step.excerpt.append(first.group(0))
    if log.need(compare, "comparison with the second run"):
        verdict = compare[0].group(0)
        step.excerpt += [line.group(0) for line in compare]
        if "identical," in verdict:
            step.figures.append(("second run of the committed seed", "identical bitstream"))
            step.values["repeat_identical"] = "identical to it"
        elif "not run" in verdict:
            step.figures.append(("second run of the committed seed", verdict.replace("compare: ", "")))
        else:
            blocks = compare[0].group(1) if compare[0].lastindex else "0"
            step.figures.append(("second run of the committed seed", verdict.replace("compare: ", "")))
            where = [line.group(1) for line in compare[1:]]
            if where:
                step.tables.append("Where the two configurations differ:\n\n" + "\n".join(f"* {line}" for line in where))
            step.values["repeat_identical"] = f"that differs from it in {int(blocks):,} configuration blocks"
    if step.exit:
        step.problems += failure_lines(log)


def compare(bits, configs):
    for path in bits + configs:
        if not os.path.isfile(path):
            sys.exit(f"compare: {path} is missing")
    hashes = [hashlib.sha256(open(path, "rb").read()).hexdigest() for path in bits]
    if hashes[0] == hashes[1]:
        print(f"compare: bitstreams identical, {os.path.getsize(bits[0])} bytes, sha256 {hashes[0]}")
        return
    blocks = [config_blocks(path) for path in configs]
    names = sorted(set(blocks[0]) | set(blocks[1]))
    differing = [name for name in names if blocks[0].get(name) != blocks[1].get(name)]
    if not differing:
        print("compare: bitstreams differ, configurations identical")
        return
    print(f"compare: bitstreams differ, configurations differ in {len(differing)} of {len(names)} blocks")
    kinds = {}
    lines = {}
    for name in differing:
        kind = name.split(":")[-1] if name.startswith(".tile ") else name.split()[0].lstrip(".")
        kinds[kind] = kinds.get(kind, 0) + 1
        for line in set(blocks[0].get(name, ())) ^ set(blocks[1].get(name, ())):
            word = line.split(":")[0] if ":" in line.split()[0] else "data"
            lines[word] = lines.get(word, 0) + 1
    ranked = sorted(kinds.items(), key=lambda item: -item[1])
    others = sum(count for _, count in ranked[8:])
    print("compare:   blocks by kind " + ", ".join(f"{kind} {count}" for kind, count in ranked[:8]) +
          (f", others {others}" if others else ""))
    print("compare:   lines that differ " + ", ".join(f"{word} {count}" for word, count in
                                                      sorted(lines.items(), key=lambda item: -item[1])))
    for name in differing[:12]:
        first, second = blocks[0].get(name, ()), blocks[1].get(name, ())
        only_first = len(set(first) - set(second))
        only_second = len(set(second) - set(first))
        print(f"compare:   {name}: {only_first} lines only in the first run, {only_second} only in the second")
    if len(differing) > 12:
        print(f"compare:   and {len(differing) - 12} more blocks")


# blocks of the textual configuration, keyed by their header line
def config_blocks(path):
    blocks = {}
    name = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("."):
                name = line
                blocks[name] = []
            elif line and name is not None:
                blocks[name].append(line)
    return {name: tuple(lines) if name.startswith(".bram_init") else tuple(sorted(lines))
            for name, lines in blocks.items()}


# full-length runs

def full_step(step, build):
    log = Log(step, step.log)
    lines = log.parse(r"case |  (lane|bus|ring)",
                      r"case (\S+): (passed|failed)(?: \((\d+) us simulated, (\d+) steps, ([\d.]+) s\))?(.*)",
                      r"  lane (\d): (\d+) of (\d+) records under full capture, lane cycles (\d+) to (\d+), "
                      r"mean (\d+) \(([\d.]+) pictures/s at 50 MHz, aim \d+\)",
                      r"  lane (\d): (\d+) back-to-back record intervals, mean ([\d.]+) ms \(([\d.]+) pictures/s\)",
                      r"  lane (\d) enabled at ([\d.]+) ms, two slots read at ([\d.]+) ms, resume at count (\d+), "
                      r"([\d.]+) ms",
                      r"  bus: (\d+) steady windows of \d+ cycles, efficiency ([\d.]+) % mean, ([\d.]+) % lowest .*",
                      r"  ring of channel (\d) full: pause at count (\d+), ([\d.]+) ms, .*",
                      r"  ring: (\d+) pictures skipped while full, marked as missed (\d+) in the record of count (\d+)")
    # each case's figures come before its result line, and the summary repeats the result lines
    cases = {}
    pending = []
    summary_part = False
    for line in lines:
        if not line.group(0).startswith("case "):
            pending.append(line)
            continue
        summary_part = summary_part or line.group(1) in cases
        if line.group(1) not in cases:
            cases[line.group(1)] = (line, [] if summary_part else pending)
        pending = []
    summary = log.parse(r"\d+ passed, \d+ failed$", r"(\d+) passed, (\d+) failed")
    misses = log.parse(r"listed misses: ", r"listed misses: (\d+), unlisted failures: (\d+), listed but passing: (\d+)")
    rows = []
    rates = []
    buses = []
    for name in FULL_CASES + tuple(sorted(set(cases) - set(FULL_CASES))):
        if not log.need(cases.get(name), f"result of {name}"):
            continue
        case, details = cases[name]
        rate = [float(line.group(7)) for line in details if "records under full capture" in line.group(0)]
        bus = [(float(line.group(2)), float(line.group(3))) for line in details if line.group(0).startswith("  bus:")]
        pause = [line.group(2) for line in details if "pause at count" in line.group(0)]
        resume = [line.group(4) for line in details if "resume at count" in line.group(0)]
        missed = [line.group(2) for line in details if "marked as missed" in line.group(0)]
        if case.group(2) == "passed":
            if not rate or not bus:
                raise RecordError(f"{log.path}: {name} passed without its lane and bus figures")
            rates += rate
            buses.append(bus[0])
        if name.endswith("full_ring") and case.group(2) == "passed":
            if not (pause and resume and missed):
                raise RecordError(f"{log.path}: {name} passed without its pause, resume and missed counts")
            step.values.update({f"{name}_pause": pause[0], f"{name}_resume": resume[0], f"{name}_missed": missed[0]})
        rows.append((f"`{name}`", case.group(2), f"{int(case.group(3)) / 1000:,.1f} ms" if case.group(3) else "",
                     duration(round(float(case.group(5)))) if case.group(5) else "",
                     f"{min(rate):.1f} to {max(rate):.1f}" if rate else "not reached",
                     f"{bus[0][0]:.2f} %, {bus[0][1]:.2f} %" if bus else "not reached",
                     ", ".join(filter(None, (pause and f"pause at {pause[0]}", resume and f"resume at {resume[0]}",
                                             missed and f"missed {missed[0]}"))) or ""))
        step.check(case.group(2) == "passed", case.group(0))
        slowest = [line for line in details if "records under full capture" in line.group(0)]
        slowest = sorted(slowest, key=lambda line: float(line.group(7)))[:1]
        step.excerpt += [line.group(0) for line in details if "records under full capture" not in line.group(0)
                         and "back-to-back" not in line.group(0)]
        step.excerpt += [line.group(0) for line in slowest] + [case.group(0)]
    if rows:
        step.tables.append(table(("Case", "Result", "Simulated", "Wall", "Pictures per second under full capture",
                                  "Bus cycles moving data, mean and lowest", "Ring"), rows))
    if log.need(summary, "case summary") and log.need(misses, "known-miss summary"):
        step.figures.append(("cases", f"{summary[-1].group(1)} passed, {summary[-1].group(2)} failed"))
        step.figures.append(("listed misses, unlisted failures, listed but passing",
                             ", ".join(misses[-1].groups())))
        step.check(misses[-1].group(2) == "0" and misses[-1].group(3) == "0", misses[-1].group(0))
    if rates:
        step.values["rate"] = f"{min(rates):.1f} to {max(rates):.1f}"
    if buses:
        step.values["bus_mean"] = f"{min(mean for mean, _ in buses):.1f} to {max(mean for mean, _ in buses):.1f}"
    if step.exit:
        step.problems += failure_lines(log, r"did not build|^case \S+: failed")


# coverage and netlist smoke test

def coverage_step(step, build):
    log = Log(step, step.log)
    misses = log.parse(r"listed misses: ", r"listed misses: (\d+), unlisted failures: (\d+), listed but passing: (\d+)")
    rows = []
    headers = [index for index, line in enumerate(log.lines) if re.fullmatch(r"unit\s+lines\s+hit\s+coverage", line)]
    for line in log.lines[headers[-1] + 1:] if headers else []:
        row = re.fullmatch(r"(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%", line.strip())
        if not row:
            raise RecordError(f"{log.path}: cannot parse the line '{line.strip()}' of the unit table")
        rows.append(row)
        if row.group(1) == "total":
            break
    verdict = log.parse(r"(PASS|FAIL) line coverage", r"(PASS|FAIL) line coverage ([\d.]+)%(.*)")
    annotate = log.parse(r"Total coverage", r"Total coverage \((\d+)/(\d+)\) ([\d.]+)%")
    if log.need(misses, "case summary"):
        step.figures.append(("coverage cases: listed misses, unlisted failures, listed but passing",
                             ", ".join(misses[-1].groups())))
        step.check(misses[-1].group(2) == "0", f"coverage cases: {misses[-1].group(0)}")
        step.excerpt.append(misses[-1].group(0))
    if log.need(rows, "unit table") and log.need([row for row in rows if row.group(1) == "total"], "total row"):
        step.tables.append(table(("Unit", "Lines", "Hit", "Coverage"),
                                 [(row.group(1), f"{int(row.group(2)):,}", f"{int(row.group(3)):,}",
                                   f"{row.group(4)} %") for row in rows]))
        step.excerpt += [row.group(0) for row in rows]
    if log.need(verdict, "coverage verdict"):
        step.figures.append(("line coverage of rtl/", f"{verdict[-1].group(2)} % (target 90 %)"))
        step.values["coverage"] = verdict[-1].group(2)
        step.check(verdict[-1].group(1) == "PASS", verdict[-1].group(0))
        step.excerpt.append(verdict[-1].group(0))
    if annotate:
        step.figures.append(("annotate total, every point of a line hit", f"{annotate[-1].group(3)} %"))
    if step.exit:
        step.problems += failure_lines(log, r"FAIL|no coverage data")


def netlist_step(step, build):
    log = Log(step, step.log)
    cases = log.parse(r"case ", r"case (\S+): (passed|failed)(.*)")
    channels = log.parse(r"  channel \d+: \d+ records", r"  channel (\d+): (\d+) records, (\d+) field pair, "
                                                          r"last cycles (\d+)")
    verdict = log.parse(r"(PASS|FAIL) netlist smoke", r"(PASS) netlist smoke", r"(FAIL) netlist smoke.*")
    if log.need(cases, "smoke case result"):
        step.figures.append(("smoke case", cases[-1].group(0).replace("case ", "")))
        step.check(cases[-1].group(2) == "passed", cases[-1].group(0))
        step.excerpt += [line.group(0) for line in channels] + [cases[-1].group(0)]
    if channels:
        step.figures.append(("records per channel", ", ".join(line.group(2) for line in channels)))
    took = log.parse(r"netlist smoke: \d", r"netlist smoke: (\d+) s")
    if took:
        step.figures.append(("netlist build and smoke case", duration(int(took[-1].group(1)))))
    if log.need(verdict, "smoke verdict"):
        step.check(verdict[-1].group(1) == "PASS", verdict[-1].group(0))
        step.excerpt.append(verdict[-1].group(0))
    if step.exit:
        step.problems += failure_lines(log, r"FAIL")


# record

def load_steps(build):
    path = os.path.join(build, "release", "steps.tsv")
    lines = read(path)
    if not lines or lines[0].split("\t") != ["step", "exit", "start", "seconds", "log", "note"]:
        raise RecordError(f"{path}: no header line")
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in STEPS or not re.fullmatch(r"-|\d+", fields[1]) \
                or not re.fullmatch(r"\d*", fields[3]):
            raise RecordError(f"{path}: cannot parse the line '{line}'")
        rows[fields[0]] = dict(zip(("step", "exit", "start", "seconds", "log", "note"), fields), build=build)
    for name in STEPS:
        if name not in rows:
            raise RecordError(f"{path}: no line for the step {name}")
    return rows


def write_record(release, steps, build, commit, tools, tree, output, excerpts, passed, values):
    starts = [datetime.datetime.fromisoformat(step.start.replace("Z", "+00:00")) for step in steps if step.start]
    ends = [datetime.datetime.fromisoformat(step.start.replace("Z", "+00:00")) +
            datetime.timedelta(seconds=step.seconds) for step in steps if step.start]
    span = int((max(ends) - min(starts)).total_seconds()) if starts else None
    lines = [f"# Release {release}", "",
             f"Written by `tools/release_record.py` from the logs that `flow/release.sh` (`make release`) left in "
             f"`{build}/release/`.", "",
             f"The release was built from a clean checkout of {commit} with an empty build folder, "
             f"starting {min(starts):%Y-%m-%d %H:%M} UTC and taking {duration(span)}." if starts else
             f"The release of {commit} ran no step.", ""]
    if values.get("range") and values.get("version"):
        lines += [f"The release build has the search range {values['range']} and `VERSION` {values['version']}.", ""]
    else:
        lines += ["The search range and `VERSION` of the release build were not read.", ""]
    if passed:
        lines.append("Every step passed.")
    else:
        failed = [step.title.lower() for step in steps if step.result != "passed"]
        lines.append(f"The release failed, because these steps did not pass: {', '.join(failed)}. "
                     f"The last section says why.")
    if tree:
        lines += ["", "The steps left the work tree changed, which fails the release:", "", "```"] + tree + ["```"]
    lines += ["", "The long steps take the synthesized netlist and the short cases that the test command built, so "
                  "make is told not to remake them (`-o synth`, `-o cases`) while the place-and-route runs read them.",
              "", "Tools: " + ", ".join(tools) + ".", "",
              table(("Step", "Command", "Result", "Time", "Log"),
                    [(step.title, step.command, step.result, duration(step.seconds),
                      f"`{step.log}`" if step.log else "") for step in steps])]
    for step in steps:
        lines += ["", f"## {step.title}", ""]
        if step.exit is None:
            lines.append(f"Not run: {step.note}.")
            continue
        if step.figures:
            lines += [table(("Figure", "Value"), step.figures), ""]
        for block in step.tables:
            lines += [block, ""]
        if step.missing:
            lines += ["Not in the log: " + "; ".join(step.missing) + ".", ""]
        lines.append("Read from " + ", ".join(f"`{source}`" for source in step.sources) +
                     f". Excerpt in `{excerpts}/{step.name}.txt`.")
    lines += ["", "## Not run or failed", ""]
    trouble = [step for step in steps if step.result != "passed"]
    if not trouble:
        lines.append("Every step ran and passed.")
    for step in trouble:
        why = step.note if step.exit is None else "; ".join(dict.fromkeys(step.problems)) or f"exit status {step.exit}"
        lines.append(f"* {step.title} ({step.result}): {why}")
    lines += ["", "The release does not run the planted faults of the models (`make -C models check-mutants`), the "
              "out-of-context runs (`make ooc`) or the growth check of the search units (`make growth`)."]
    os.makedirs(excerpts, exist_ok=True)
    for step in steps:
        if step.exit is None:
            continue
        with open(os.path.join(excerpts, f"{step.name}.txt"), "w") as handle:
            handle.write(f"excerpt of {step.log}, written by tools/release_record.py\n\n")
            handle.write("\n".join(step.excerpt) + "\n")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def fill_changelog(path, values):
    text = "\n".join(read(path)) + "\n"
    names = re.findall(r"\{\{(\w+)\}\}", text)
    unknown = sorted(set(name for name in names if values.get(name) is None))
    if unknown:
        raise RecordError(f"{path}: no figure for {', '.join(unknown)}")
    return re.sub(r"\{\{(\w+)\}\}", lambda found: values[found.group(1)], text), len(names)


def record(arguments):
    if not re.fullmatch(RELEASE_NAME, arguments.release):
        raise RecordError(f"the release name '{arguments.release}' is not a release number such as 2.0")
    build = arguments.build
    rows = load_steps(build)
    commit = read(os.path.join(build, "release", "commit.txt"))
    if len(commit) != 1 or not re.fullmatch(r"[0-9a-f]{40}", commit[0]):
        raise RecordError(f"{build}/release/commit.txt: no commit")
    commit = commit[0]
    tools = [line.strip() for line in read(os.path.join(build, "release", "tools.txt")) if line.strip()]
    tree = read(os.path.join(build, "release", "tree.txt"))
    if not tree or tree[0] != f"head {commit}":
        raise RecordError(f"{build}/release/tree.txt: the head is not {commit}")
    changed = tree[1:]
    steps = []
    seed = arguments.seed
    for name in STEPS:
        step = Step(name, rows[name])
        step.command = step.command.format(seed=seed)
        if step.exit is not None:
            parse = {"seeds": lambda s, b: seeds_step(s, b, seed, arguments.seed_count), "repeat": lambda s, b: repeat_step(s, b, seed),
                     "bitstream": lambda s, b: bitstream_step(s, b, seed),
                     "version": lambda s, b: version_step(s, b, arguments.release)}.get(name, globals()[f"{name}_step"])
            parse(step, build)
        steps.append(step)
    first, second = (next(step for step in steps if step.name == name) for name in ("seeds", "repeat"))
    if first.committed and second.committed and second.committed["clocks"]:
        differ = [f"{name} {first.committed['clocks'][name][1]:.2f} and {clock[1]:.2f} MHz"
                  for name, clock in second.committed["clocks"].items()
                  if first.committed["clocks"].get(name, (None, None))[1] != clock[1]]
        second.figures.append(("clocks against the first run", "; ".join(differ) if differ else "identical"))
    passed = all(step.result == "passed" for step in steps) and not changed
    values = {"release": arguments.release, "commit": commit[:7], "seed": seed}
    if steps[0].start:
        values["date"] = steps[0].start[:10]
    for step in steps:
        values.update(step.values)
    # the ring figures stand in the changelog only where both cell variants gave the same
    for figure in ("pause", "resume", "missed"):
        board, silicon = values.get(f"full_ring_{figure}"), values.get(f"silicon_full_ring_{figure}")
        values[f"ring_{figure}"] = board if board == silicon else None
    if arguments.changelog and passed:
        changelog, count = fill_changelog(arguments.changelog, values)
    write_record(arguments.release, steps, build, commit, tools, changed, arguments.out, arguments.excerpts, passed,
                 values)
    print(f"release_record: {arguments.out} written, the release {'passed' if passed else 'failed'}")
    if arguments.changelog and passed:
        with open(arguments.changelog, "w") as handle:
            handle.write(changelog)
        print(f"release_record: {count} figures filled in {arguments.changelog}")
    elif arguments.changelog:
        print(f"release_record: {arguments.changelog} left as it was, because the release failed")
    return 0 if passed else 3


# release name and the places of its record

def committed(path):
    folder, name = (path, ".") if os.path.isdir(path) else (os.path.dirname(path) or ".", os.path.basename(path))
    try:
        result = subprocess.run(["git", "-C", folder, "ls-tree", "-r", "--name-only", "HEAD", "--", name],
                                capture_output=True, text=True)
    except OSError as error:
        raise RecordError(f"git cannot be run ({error}), so it is not known whether {path} is committed")
    if result.returncode != 0 and "not a git repository" in result.stderr:
        return False
    if result.returncode != 0:
        raise RecordError(f"git cannot tell whether {path} is committed ({result.stderr.strip()})")
    return bool(result.stdout.strip())


def release_name(arguments):
    if arguments.release is not None:
        name, source = arguments.release, "RELEASE"
    else:
        headings = [line.rstrip() for line in read(arguments.changelog) if line.startswith("## ")]
        if not headings:
            raise RecordError(f"{arguments.changelog} has no release heading such as '## 2.0', so the release has "
                              f"no name")
        name, source = (headings[0][3:].split() or [""])[0], f"the newest heading of {arguments.changelog}"
    if not re.fullmatch(RELEASE_NAME, name):
        raise RecordError(f"{source} gives the release name '{name}', which is not a release number such as 2.0")
    for path in (os.path.join(arguments.runs, f"release-{name}.md"), os.path.join(arguments.runs, f"release-{name}")):
        if os.path.exists(path) and committed(path):
            raise RecordError(f"{path} is committed, and a release run never overwrites a committed record. Remove "
                              f"it in a commit of its own or name another release")
    return name


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
namer = commands.add_parser("name", help="print the release name and fail where its record is already committed")
namer.add_argument("--release", help="the name, instead of the changelog's newest heading")
namer.add_argument("--changelog", default="CHANGELOG.md")
namer.add_argument("--runs", default="runs")
writer = commands.add_parser("record", help="write the release record from the logs of flow/release.sh")
writer.add_argument("--release", required=True)
writer.add_argument("--build", default="build")
writer.add_argument("--seed", default="1")
writer.add_argument("--seed-count", type=int, default=8,
                    help="seeds that the place-and-route step must have run, 8 from release 2.1 on")
writer.add_argument("--out", required=True)
writer.add_argument("--excerpts", required=True)
writer.add_argument("--changelog")
comparer = commands.add_parser("compare", help="compare two bitstreams and, where they differ, their configurations")
comparer.add_argument("bits", nargs=2)
comparer.add_argument("configs", nargs=2)
arguments = parser.parse_args()
if arguments.command == "compare":
    compare(arguments.bits, arguments.configs)
    sys.exit(0)
if arguments.command == "name":
    try:
        print(release_name(arguments))
    except RecordError as error:
        sys.exit(f"release_record: {error}.")
    sys.exit(0)
try:
    sys.exit(record(arguments))
except RecordError as error:
    sys.exit(f"release_record: {error}, so no record was written")
