#!/usr/bin/env python3
"""Run the host program's acceptance tests, one test class per process, a few at a time."""

import argparse
import json
import os
import pathlib
import subprocess
import sys
import time
import unittest

sys.dont_write_bytecode = True
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

MODULES = ["test_relay", "test_device", "test_registers", "test_probe", "test_faults", "test_actions", "test_trace",
           "test_capture"]
# wall seconds of each class on the simulated device, so that the longest start first
SECONDS = {"test_capture.RingPauseTest": 196, "test_actions.ActionWriteTest": 64,
           "test_capture.CaptureThreeChannelsTest": 44, "test_faults.CorruptRecordTest": 40,
           "test_trace.TraceAtOnceTest": 20, "test_trace.TraceRegionTest": 15, "test_faults.StalledLinkTest": 15,
           "test_probe.ProbeTest": 8}
# planted faults and the tests that each must fail
PLANTS = {
    "record-cost": ["test_capture.CaptureThreeChannelsTest"],
    "resend-action": ["test_actions.ActionWriteTest"],
}


class Result(unittest.TextTestResult):
    def startTest(self, test):
        self.started = time.monotonic()
        super().startTest(test)

    def record(self, test, status, detail=""):
        self.rows.append({"test": test.id(), "status": status, "seconds": round(time.monotonic() - self.started, 1),
                          "detail": detail})

    def addSuccess(self, test):
        super().addSuccess(test)
        self.record(test, "passed")

    def addFailure(self, test, error):
        super().addFailure(test, error)
        self.record(test, "failed", self._exc_info_to_string(error, test))

    def addError(self, test, error):
        super().addError(test, error)
        if not hasattr(self, "started"):
            self.started = time.monotonic()
        self.record(test, "failed", self._exc_info_to_string(error, test))

    def addSkip(self, test, reason):
        super().addSkip(test, reason)
        self.record(test, "failed", f"skipped: {reason}")


def child(name, out):
    suite = unittest.defaultTestLoader.loadTestsFromName(name)
    runner = unittest.TextTestRunner(verbosity=2, resultclass=Result, stream=sys.stderr)
    Result.rows = []
    started = time.monotonic()
    runner.run(suite)
    total = time.monotonic() - started
    rows = Result.rows
    if not rows:
        rows = [{"test": name, "status": "failed", "seconds": round(total, 1), "detail": "no test ran"}]
    pathlib.Path(out).write_text(json.dumps({"class": name, "seconds": round(total, 1), "tests": rows}))
    return 0


def classes():
    found = []
    for module in MODULES:
        for test in unittest.defaultTestLoader.loadTestsFromName(module):
            for case in test:
                name = f"{module}.{type(case).__name__}"
                if name not in found:
                    found.append(name)
    return found


def run_classes(names, jobs, work, environment, tag):
    logs = work / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    waiting, running, results = list(names), [], []
    while waiting or running:
        while waiting and len(running) < jobs:
            name = waiting.pop(0)
            out = logs / f"{tag}{name}.json"
            if out.exists():
                out.unlink()
            log = open(logs / f"{tag}{name}.log", "w")
            process = subprocess.Popen([sys.executable, str(HERE / "run.py"), "--child", name, "--result", str(out)],
                                       cwd=HERE, stdout=log, stderr=subprocess.STDOUT, env=environment)
            running.append((name, process, out, log, time.monotonic()))
        time.sleep(0.5)
        for entry in list(running):
            name, process, out, log, started = entry
            if process.poll() is None:
                continue
            running.remove(entry)
            log.close()
            if out.exists():
                results.append(json.loads(out.read_text()))
            else:
                results.append({"class": name, "seconds": round(time.monotonic() - started, 1),
                                "tests": [{"test": name, "status": "failed", "seconds": 0,
                                           "detail": f"test process exited {process.returncode} without a result"}]})
            done = results[-1]
            states = ", ".join(f"{row['test'].rsplit('.', 1)[-1]} {row['status']} {row['seconds']} s"
                               for row in done["tests"])
            print(f"host-test: {name} ({done['seconds']} s): {states}", flush=True)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--child")
    parser.add_argument("--result")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--plants", action="store_true", help="the planted faults instead of the suite")
    parser.add_argument("--only", nargs="*", help="these classes (module.Class)")
    arguments = parser.parse_args()
    if arguments.child:
        return child(arguments.child, arguments.result)

    work = pathlib.Path(os.environ.get("PAFF_HOST_WORK") or HERE.parent.parent / "build" / "host-test").resolve()
    environment = dict(os.environ, PYTHONDONTWRITEBYTECODE="1", PAFF_HOST_WORK=str(work))
    environment.pop("PAFF_HOST_PLANT", None)
    for name in ("PAFF_HOST_PROGRAM", "PAFF_HOST_TB", "PAFF_HOST_CASES", "PAFF_HOST_MODEL", "PAFF_HOST_INTERFACE"):
        if environment.get(name):
            environment[name] = str(pathlib.Path(environment[name]).resolve())
    every = classes()
    chosen = [] if arguments.plants else arguments.only or sorted(every, key=lambda name: -SECONDS.get(name, 0))

    started = time.monotonic()
    results = run_classes(chosen, arguments.jobs, work, environment, "")
    rows = [row for result in results for row in result["tests"]]
    failed = [row for row in rows if row["status"] != "passed"]

    # planted faults: every listed test must fail with the plant in place
    plant_misses = []
    caught_count = 0
    if arguments.plants:
        for plant, names in PLANTS.items():
            planted_work = work / f"plant-{plant}"
            planted = dict(environment, PAFF_HOST_PLANT=plant, PAFF_HOST_WORK=str(planted_work),
                           PAFF_HOST_WALL_LIMIT="400")
            for result in run_classes(names, arguments.jobs, planted_work, planted, f"plant-{plant}-"):
                for row in result["tests"]:
                    caught = row["status"] != "passed"
                    lines = row["detail"].strip().splitlines()
                    first = next((line for line in lines if line.startswith("AssertionError")), lines[-1] if lines
                                 else "")
                    print(f"host-test: plant {plant}: {row['test']} {'failed as it must' if caught else 'PASSED'}"
                          f"{': ' + first if first else ''}", flush=True)
                    if caught:
                        caught_count += 1
                    else:
                        plant_misses.append(f"{plant}: {row['test']}")

    print()
    for row in sorted(rows, key=lambda row: row["test"]):
        print(f"{row['status']:7} {row['seconds']:7.1f} s  {row['test']}")
    for row in failed:
        print(f"\n--- {row['test']}\n{row['detail'].strip()}")
    for miss in plant_misses:
        print(f"planted fault not caught: {miss}")
    seconds = time.monotonic() - started
    if arguments.plants:
        print(f"\n{caught_count} planted faults caught, {len(plant_misses)} missed in {seconds:.0f} s")
    else:
        print(f"\n{len(rows) - len(failed)} passed, {len(failed)} failed in {seconds:.0f} s")
    return 1 if failed or plant_misses else 0


if __name__ == "__main__":
    sys.exit(main())
