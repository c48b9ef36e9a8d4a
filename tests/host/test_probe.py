import re
import unittest

from harness import HostTest, run_program

# interface document, Memory registers and Concurrent requests (debug port and lane traffic)
DEBUG_ADDRESS, DEBUG_WRITE_DATA, DEBUG_COMMAND, DEBUG_READ_DATA = 0x0300, 0x0301, 0x0302, 0x0303
FREE_FIRST, FREE_LAST = 133770240, 134217727
SCRATCH = 0x0004
LINE = re.compile(r"^(PASS|FAIL) ([^:]+): (.*)$")


class ProbeTest(HostTest):
    def test_probe_passes_every_step(self):
        """probe: exit 0, one PASS line per step of the contract, debug words only in the free region."""
        run = run_program("probe", ["probe"])
        self.assertExit(run, 0, "every probe step passes on the simulated device")
        self.assertNoLinkErrors(run)

        lines = [line for line in run.stdout.splitlines() if line.strip()]
        steps = []
        for line in lines:
            match = LINE.match(line)
            if not match:
                self.fail(f"probe line is neither 'PASS <step>: <detail>' nor 'FAIL ...': {line!r}\n{run.describe()}")
            self.assertEqual(match.group(1), "PASS", f"{line}\n{run.describe()}")
            steps.append((match.group(2), match.group(3)))

        def having(pattern, exclude=None):
            found = [(step, detail) for step, detail in steps if re.search(pattern, step, re.I) and
                     not (exclude and re.search(exclude, step, re.I))]
            return found

        for label, pattern, exclude in (("ID", r"\bID\b", None), ("VERSION", r"version", None),
                                        ("SCRATCH", r"scratch", None), ("STATUS", r"status", r"ring|port|lane"),
                                        ("walking one", r"walking.?one|walking.?1", None),
                                        ("walking zero", r"walking.?zero|walking.?0", None)):
            self.assertTrue(having(pattern, exclude), f"no probe step for {label}\n{run.describe()}")

        # ring status of each channel, as one step each or one step naming all three
        ring = having(r"ring")
        text = " ".join(step + " " + detail for step, detail in ring)
        for channel in range(3):
            self.assertTrue(len(ring) >= 3 or re.search(rf"(ch|channel)\s*\.?\s*{channel}\b", text, re.I),
                            f"no RING_STATUS step for channel {channel}\n{run.describe()}")

        # VERSION decoded as release major.minor and range (R2 build)
        version = " ".join(step + " " + detail for step, detail in having(r"version"))
        self.assertRegex(version, r"\d+\.\d+", "VERSION detail gives no release major.minor")
        self.assertRegex(version, r"R2|range\s*2", "VERSION detail gives no search range R2")

        # what probe did at the link: scratch patterns, and walking words through the free region only
        transcript = run.transcript
        scratch = {r.data for r in transcript.writes(SCRATCH)}
        self.assertGreaterEqual(len(scratch), 2, "SCRATCH written with fewer than two patterns")
        for item in transcript.reads(SCRATCH):
            self.assertIsNotNone(item.answer, f"SCRATCH read at cycle {item.cycle} has no answer")
        addresses = [r.data for r in transcript.writes(DEBUG_ADDRESS)]
        self.assertTrue(addresses, "probe never wrote DEBUG_ADDRESS")
        outside = [a for a in addresses if not FREE_FIRST <= (a & 0x7FFFFFC) <= FREE_LAST]
        self.assertFalse(outside, f"debug addresses outside the free region: {[hex(a) for a in outside[:5]]}")
        words = {r.data for r in transcript.writes(DEBUG_WRITE_DATA)}
        ones = {1 << bit for bit in range(32)}
        zeros = {0xFFFFFFFF ^ (1 << bit) for bit in range(32)}
        self.assertFalse(ones - words, f"walking-one words never written: {sorted(hex(w) for w in ones - words)[:4]}")
        self.assertFalse(zeros - words,
                         f"walking-zero words never written: {sorted(hex(w) for w in zeros - words)[:4]}")
        commands = [r.data & 3 for r in transcript.writes(DEBUG_COMMAND)]
        self.assertIn(1, commands, "no debug read command")
        self.assertIn(2, commands, "no debug write command")
        for item in transcript.reads(DEBUG_READ_DATA):
            self.assertIsNotNone(item.answer, f"DEBUG_READ_DATA read at cycle {item.cycle} has no answer")


if __name__ == "__main__":
    unittest.main()
