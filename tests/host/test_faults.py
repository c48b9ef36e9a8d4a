import re
import unittest

from harness import WORK, HostTest, capture_records, link, require_case, run_program
from test_capture import SOURCE_START

SHORT_TIMEOUT = 30000  # above the receiver's own 16,384-cycle limit, far above any register answer here
READ_LINE = re.compile(r"^(\S+) 0x([0-9A-Fa-f]+) 0x([0-9A-Fa-f]+)$")
STALL = re.compile(r"^paff-host: link: stalled after (\d+) fifo cycles$", re.M)


class CorruptRecordTest(HostTest):
    def test_corrupted_record_is_reported_and_fails_the_capture(self):
        """corrupt-record=2: exit 4, one bad CRC on the link, the record of picture 1 absent, a CRC count of 1."""
        folder = require_case("vertical_256x64")
        run = run_program("corrupt_record", ["--video", f"0={folder},enable-at={SOURCE_START}",
                                             "--fault", "corrupt-record=2",
                                             "--sim-log", WORK / "corrupt_record" / "sim",
                                             "capture", "--out", WORK / "corrupt_record" / "out", "--channels", "0",
                                             "--format", "256,64", "--pictures", 5])
        self.assertExit(run, 4, "a corrupted record is a link error seen and reported")
        self.assertTrue(run.link_lines(), f"no 'paff-host: link:' line\n{run.describe()}")
        bad = [p for p in run.transcript.packets if p.crc == "bad"]
        records = [p for p in run.transcript.packets if p.kind == link.RECORD]
        self.assertEqual(len(bad), 1, "packets with a failed CRC on the link")
        self.assertIs(records[1], bad[0], "the second record packet carries the flipped byte")

        counts = [r["picture_count"] for r in capture_records(run.folder / "out") if r["channel"] == 0]
        self.assertNotIn(1, counts, "the corrupted record of picture 1 was taken as a record")
        self.assertEqual(counts[:5], [0, 2, 3, 4, 5])
        summary = (run.folder / "out" / "summary.txt").read_text()
        crc = [line for line in summary.splitlines() if re.search(r"crc", line, re.I)]
        self.assertTrue(crc, f"summary.txt names no CRC failure count:\n{summary}")
        # the count may stand before or after the words ("1 CRC failures", "CRC failures: 1")
        figure = re.search(r"(\d+)\s+crc|crc[^\d,;]*?(\d+)", crc[0], re.I)
        self.assertTrue(figure and int(figure.group(1) or figure.group(2)) == 1,
                        f"CRC failures in summary.txt: {crc[0]!r}")


class DroppedAnswerTest(HostTest):
    def test_dropped_read_answer_is_reported_and_the_read_sent_again(self):
        """drop-answer=2 on three reads: exit 4, the lost read sent once more, the three values right."""
        run = run_program("drop_answer", ["--fault", "drop-answer=2", "--timeout-cycles", SHORT_TIMEOUT,
                                          "regs", "read", "ID", "VERSION", "SCRATCH"])
        self.assertExit(run, 4, "a lost answer is a link error seen and reported")
        self.assertTrue(run.link_lines(), f"no 'paff-host: link:' line\n{run.describe()}")

        values = {}
        for line in run.stdout.splitlines():
            match = READ_LINE.match(line.strip())
            if match:
                values[match.group(1)] = (int(match.group(2), 16), int(match.group(3), 16))
        # interface document, Global registers
        self.assertEqual(values.get("ID"), (0x0000, 0x50414646), run.describe())
        self.assertEqual(values.get("SCRATCH"), (0x0004, 0), run.describe())
        self.assertEqual(values.get("VERSION", (None,))[0], 0x0001, run.describe())

        transcript = run.transcript
        answered = [p for p in transcript.packets if p.kind == link.ANSWER]
        lost = [r for r in transcript.requests if r.good and r.answer is None]
        self.assertEqual(len(lost), 1, "requests without an answer on the link")
        again = [r for r in transcript.requests if r.good and r.cycle > lost[0].cycle and
                 r.address == lost[0].address and r.kind == lost[0].kind]
        self.assertTrue(again and again[0].answer, "the read whose answer was lost was not answered when sent again")
        self.assertGreaterEqual(again[0].cycle - lost[0].cycle, SHORT_TIMEOUT, "sent again before the time-out")
        between = [r for r in transcript.requests if lost[0].cycle < r.cycle < again[0].cycle]
        self.assertFalse(between, "another request went out while the lost read was awaited")
        self.assertEqual(len(answered), len(transcript.requests) - 1)


class StalledLinkTest(HostTest):
    def test_stall_ends_the_command_after_the_stated_cycles(self):
        """stall-after=20: exit 3 after at least 30,000 simulated cycles without a byte, the message's N agrees."""
        run = run_program("stall", ["--fault", "stall-after=20", "--timeout-cycles", SHORT_TIMEOUT,
                                    "regs", "read", "ID", "VERSION", "SCRATCH", "STATUS"])
        self.assertExit(run, 3, "a stalled link is a transport failure")
        match = STALL.search(run.stderr)
        self.assertTrue(match, f"no 'paff-host: link: stalled after N fifo cycles' line\n{run.describe()}")
        stated = int(match.group(1))

        transcript = run.transcript
        self.assertEqual(transcript.received_bytes, 20, "bytes that reached the host before the stall")
        quiet = transcript.final_cycle - transcript.last_byte_cycle
        # no byte for the time-out ends the command, after at most three reads sent again
        self.assertGreaterEqual(quiet, SHORT_TIMEOUT, "simulated cycles from the last byte to the end")
        self.assertLessEqual(quiet, 4 * SHORT_TIMEOUT + 2000, "simulated cycles from the last byte to the end")
        self.assertGreaterEqual(stated, SHORT_TIMEOUT)
        self.assertLessEqual(stated, quiet + 2000, "the stated cycles exceed those simulated after the last byte")


if __name__ == "__main__":
    unittest.main()
