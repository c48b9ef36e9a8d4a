import csv
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile
import unittest

HOST = pathlib.Path(__file__).resolve().parents[1]
REPOSITORY = HOST.parent
sys.path.insert(0, str(HOST))

from paff_host import framing  # noqa: E402

PROGRAM = HOST / "paff-host"
FAKE = HOST / "tests" / "fake_device.py"
MODEL = pathlib.Path(os.environ.get("FAKE_MODEL", REPOSITORY / "build" / "model" / "paff_model"))


def rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def run(*arguments, environment=None):
    return subprocess.run([sys.executable, str(PROGRAM), *map(str, arguments)], capture_output=True, text=True,
                          env={**os.environ, **(environment or {})}, timeout=600)


def sim(*arguments, **options):
    return run("--sim", FAKE, *arguments, **options)


class Commands(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        if not MODEL.is_file():
            raise RuntimeError(f"{MODEL} is missing (make model-test)")
        cls.scratch = tempfile.TemporaryDirectory(prefix="paff-host-test-")
        cls.folder = pathlib.Path(cls.scratch.name)
        cases = [f"--case={REPOSITORY / 'tests' / 'cases' / name}.case" for name in ("vertical_256x64",
                                                                                    "pan_384x96")]
        subprocess.run([sys.executable, str(REPOSITORY / "tools" / "seqgen.py"), *cases, "--out",
                        str(cls.folder / "cases")], check=True, capture_output=True)

    @classmethod
    def tearDownClass(cls):
        cls.scratch.cleanup()

    def path(self, name):
        return self.folder / f"{self.id().split('.')[-1]}_{name}"

    def test_probe(self):
        result = sim("probe")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        steps = re.findall(r"^PASS (\S+):", result.stdout, re.M)
        self.assertEqual(steps, ["ID", "VERSION", "SCRATCH", "CH0.RING_STATUS", "CH1.RING_STATUS",
                                 "CH2.RING_STATUS", "STATUS", "walking-one", "walking-zero"])

    def test_regs(self):
        result = sim("regs", "write", "scratch", "0x1234")
        self.assertEqual(result.returncode, 0)
        self.assertIn("SCRATCH 0x0004 0x00001234 status 0", result.stdout)
        result = sim("regs", "read", "CH1.PORT_FORMAT", "0x0000")
        self.assertEqual(result.stdout.split("\n")[:2], ["CH1.PORT_FORMAT 0x0141 0x021C0780",
                                                         "ID 0x0000 0x50414646"])
        self.assertEqual(sim("regs", "read", "0x0107").returncode, 1)
        self.assertEqual(sim("regs", "read", "NOT_THERE").returncode, 2)
        listing = run("regs", "list").stdout.splitlines()
        self.assertEqual(len(listing), 18 + 3 * 17)

    def test_dropped_answer_is_resent(self):
        result = sim("--fault", "drop-answer=3", "probe")
        self.assertEqual(result.returncode, 4)
        self.assertIn("paff-host: link: no answer to the read of", result.stderr)
        self.assertNotIn("FAIL", result.stdout)

    def test_dropped_commit_answer_commits_once(self):
        log = self.path("log")
        result = sim("--fault", "drop-answer-to=CH2.SETTINGS_COMMIT", "--sim-log", log, "regs", "write",
                     "CH2.SETTINGS_COMMIT", "1")
        self.assertEqual(result.returncode, 4)
        self.assertIn("answer to CH2.SETTINGS_COMMIT lost, effect seen", result.stderr)
        self.assertEqual([row["pending_set"] for row in rows(log / "settings.csv")], ["1"])

    def test_dropped_reset_answer_resets_once(self):
        log = self.path("log")
        result = sim("--fault", "drop-answer-to=RESET_COMMAND", "--sim-log", log, "regs", "write", "RESET_COMMAND",
                     "8")
        self.assertEqual(result.returncode, 4)
        self.assertIn("answer to RESET_COMMAND lost, effect seen", result.stderr)
        commands = [row["command"] for row in rows(log / "sdram_commands.csv")]
        self.assertEqual(commands.count("LOAD MODE"), 2)

    def test_dropped_arm_answer_gives_one_dump(self):
        log = self.path("log")
        vcd = self.path("trace.vcd")
        result = sim("--fault", "drop-answer-to=TRACE_CONTROL", "--sim-log", log, "trace", "--lane", "1",
                     "--trigger", "at-once", "--vcd", vcd, environment={"FAKE_TRACE_SAMPLES": "300"})
        self.assertEqual(result.returncode, 4, result.stderr)
        self.assertIn("answer to TRACE_CONTROL lost, effect seen", result.stderr)
        self.assertEqual(len(json.loads((log / "trace_expected.json").read_text())), 1)

    def test_trace_decodes_the_samples(self):
        log = self.path("log")
        vcd = self.path("trace.vcd")
        result = sim("--sim-log", log, "trace", "--lane", "2", "--trigger", "region=40", "--position", "100",
                     "--vcd", vcd, environment={"FAKE_TRACE_SAMPLES": "400"})
        self.assertEqual(result.returncode, 0, result.stderr)
        expected = json.loads((log / "trace_expected.json").read_text())[0]
        decoded = json.loads(pathlib.Path(f"{vcd}.json").read_text())
        self.assertEqual((decoded["lane"], decoded["trigger"], decoded["trigger_index"], decoded["sample_count"]),
                         (2, 3, 100, 400))
        self.assertEqual([{k: v for k, v in s.items() if k != "index"} for s in decoded["samples"]],
                         expected["samples"])
        self.assertIn("$var wire 12 ", vcd.read_text())

    def test_stalled_link(self):
        result = sim("--timeout-cycles", "5000", "--fault", "stall-after=100", "probe")
        self.assertEqual(result.returncode, 3)
        cycles = int(re.search(r"paff-host: link: stalled after (\d+) fifo cycles", result.stderr).group(1))
        self.assertGreaterEqual(cycles, 10000)
        self.assertLess(cycles, 20000)

    def capture(self, out, *arguments, faults=(), **options):
        video = self.folder / "cases" / "vertical_256x64"
        return sim("--video", f"0={video},start=2,loop", "--video", f"1={video},loop", "--video",
                   f"2={video},start=5,loop", *faults, "capture", "--out", out, "--format", "256,64", *arguments,
                   **options)

    def test_capture_and_compare(self):
        out = self.path("capture")
        result = self.capture(out, "--pictures", "7", "--lane-enable-at", "1=30000",
                              environment={"FAKE_ANALYSIS": "1.3"})
        self.assertEqual(result.returncode, 0, result.stderr)
        pictures = rows(out / "pictures.csv")
        self.assertEqual(len([row for row in pictures if row["channel"] == "1"]), 7)
        self.assertTrue(any(int(row["missed"]) for row in pictures))
        self.assertEqual(len(rows(out / "blocks.csv")), 32 * len(pictures))
        self.assertIn("lock", (out / "events.csv").read_text())
        result = run("compare", "--case", self.folder / "cases" / "vertical_256x64", "--capture", out, "--model",
                     MODEL)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(len(re.findall(r"^MATCH channel \d: \d+ records$", result.stdout, re.M)), 3)

        # one region cost changed in the fourth record of channel 0, its CRC made good again
        data = bytearray((out / "packets.bin").read_bytes())
        parser = framing.PacketParser()
        seen = 0
        for packet in parser.feed(bytes(data)):
            if packet.type == framing.RECORD and packet.payload[-28] == 0:
                seen += 1
                if seen == 4:
                    at = data.find(packet.raw)
                    data[at + 5 + 6] ^= 1
                    crc = framing.crc16(data[at + 2:at + len(packet.raw) - 2])
                    data[at + len(packet.raw) - 2:at + len(packet.raw)] = crc.to_bytes(2, "little")
                    break
        (out / "packets.bin").write_bytes(bytes(data))
        result = run("compare", "--case", self.folder / "cases" / "vertical_256x64", "--capture", out, "--channel",
                     "0", "--model", MODEL)
        self.assertEqual(result.returncode, 1)
        self.assertRegex(result.stdout,
                         r"DIFFER channel 0: picture \d \(record 3\) field field_cost\[1\] device \d+ model \d+")

    def test_corrupted_record(self):
        out = self.path("capture")
        result = self.capture(out, "--pictures", "3", faults=("--fault", "corrupt-record=2"))
        self.assertEqual(result.returncode, 4)
        self.assertIn("CRC failure", result.stderr)
        self.assertIn("link: 1 CRC failures", (out / "summary.txt").read_text())

    def test_no_bridge(self):
        result = run("--device", "probe")
        self.assertEqual(result.returncode, 3)
        self.assertRegex(result.stderr, r"^paff-host: no bridge: .+")

    def test_simulated_device_that_does_not_start(self):
        result = sim("probe", environment={"FAKE_NO_START": "1"})
        self.assertEqual(result.returncode, 3)
        self.assertIn("simulated device did not start", result.stderr)

    def test_trace_start(self):
        vcd = self.path("trace.vcd")
        result = sim("trace", "--lane", "0", "--trigger", "picture-start", "--start", "256,64", "--vcd", vcd,
                     environment={"FAKE_TRACE_SAMPLES": "50"})
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(sim("trace", "--lane", "0", "--trigger", "at-once", "--start", "250,64", "--vcd",
                             vcd).returncode, 2)

    def test_usage(self):
        self.assertEqual(run("--video", "0=/tmp", "probe").returncode, 2)
        self.assertEqual(run("--sim", FAKE, "--fault", "drop-answer-to=NOPE", "probe").returncode, 2)
        self.assertEqual(run("capture", "--out", "x").returncode, 2)
        self.assertEqual(run("frobnicate").returncode, 2)


if __name__ == "__main__":
    unittest.main()
