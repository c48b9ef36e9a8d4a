import csv
import re
import unittest

from harness import DEFAULT_TIMEOUT, WORK, HostTest, link, read_csv, read_json, run_program
from test_trace import dumps_in

SHORT_TIMEOUT = 30000
RESET_COMMAND, SETTINGS_COMMIT, SETTINGS_STATUS, TRACE_CONTROL = 0x0002, 0x010C, 0x010D, 0x0200
MEMORY = 1 << 3
# SDRAM initialization after a memory reset: 25,000 memory cycles (200 us), 12,000 fifo cycles
# (interface document, Domain resets), and the reset itself 70 reference cycles (2.8 us)
INITIALIZATION = 12000


def sdram_modes(path):
    """fifo cycles of the LOAD MODE commands in sdram_commands.csv."""
    if not path.is_file():
        raise AssertionError(f"{path} was not written")
    modes = []
    with open(path, newline="") as stream:
        for row in csv.reader(stream):
            if not row or not row[0].strip().isdigit():
                continue
            if re.search(r"mode", row[1], re.I):
                modes.append(int(row[0]))
    return modes


def fault_address(transcript):
    lines = [command for command, reply in transcript.commands("fault") if "drop-answer-to" in command]
    if len(lines) != 1:
        raise AssertionError(f"{len(lines)} 'fault drop-answer-to' lines went to the testbench")
    text = lines[0].split()[2]
    try:
        return int(text, 0)
    except ValueError:
        return int(text, 16)


class ActionWriteTest(HostTest):
    def lost_action(self, run, name, address):
        self.assertExit(run, 4, "a lost answer is a link error seen and reported")
        self.assertRegex(run.stderr, rf"(?m)^paff-host: link: answer to (CH0\.)?{name} lost, effect seen$",
                         run.describe())
        transcript = run.transcript
        self.assertEqual(fault_address(transcript), address, f"address sent for drop-answer-to={name}")
        return transcript

    def test_lost_settings_commit_answer_commits_one_set(self):
        """SETTINGS_COMMIT with its answer dropped: one write, pending set number 1, one set in settings.csv."""
        run = run_program("action_commit", ["--fault", "drop-answer-to=CH0.SETTINGS_COMMIT",
                                            "--sim-log", WORK / "action_commit" / "sim",
                                            "--timeout-cycles", SHORT_TIMEOUT,
                                            "regs", "write", "CH0.SETTINGS_COMMIT", 1],
                          resend_after=SHORT_TIMEOUT)
        transcript = self.lost_action(run, "SETTINGS_COMMIT", SETTINGS_COMMIT)
        writes = transcript.writes(SETTINGS_COMMIT)
        self.assertEqual(len(writes), 1, "SETTINGS_COMMIT writes on the link")
        self.assertIsNone(writes[0].answer, "the simulated bridge did not swallow the answer")

        # bits 15:0 of SETTINGS_STATUS are the pending set number, 0 after reset
        reads = [r for r in transcript.reads(SETTINGS_STATUS) if r.cycle > writes[0].cycle and r.answer]
        self.assertTrue(reads, "SETTINGS_STATUS was not read after the lost answer")
        self.assertEqual(reads[-1].answer.data & 0xFFFF, 1, "pending set number after one commit")
        rows = read_csv(run.folder / "sim" / "settings.csv")
        committed = [row for row in rows if row.get("channel") == "0"]
        self.assertEqual(len(committed), 1, "sets committed on channel 0 in settings.csv")

    def test_lost_memory_reset_answer_resets_once(self):
        """Memory RESET_COMMAND with its answer dropped: one write, one LOAD MODE after it."""
        run = run_program("action_reset", ["--fault", "drop-answer-to=RESET_COMMAND",
                                           "--sim-log", WORK / "action_reset" / "sim",
                                           "--timeout-cycles", SHORT_TIMEOUT,
                                           "regs", "write", "RESET_COMMAND", "0x8"],
                          resend_after=SHORT_TIMEOUT)
        transcript = self.lost_action(run, "RESET_COMMAND", RESET_COMMAND)
        writes = transcript.writes(RESET_COMMAND, mask=0x3F)
        self.assertEqual(len(writes), 1, "RESET_COMMAND writes on the link")
        self.assertEqual(writes[0].data & 0x3F, MEMORY)
        # every memory reset ends with an SDRAM initialization and its one LOAD MODE, and a second reset
        # would empty the rings again
        modes = [cycle for cycle in sdram_modes(run.folder / "sim" / "sdram_commands.csv") if cycle > writes[0].cycle]
        self.assertEqual(len(modes), 1, "LOAD MODE commands after the reset command")
        self.assertGreaterEqual(modes[0] - writes[0].cycle, INITIALIZATION)

    def test_lost_trace_arm_answer_gives_one_dump(self):
        """TRACE_CONTROL arm with its answer dropped: one arming write, one dump, the trace still written."""
        vcd = WORK / "action_trace" / "out" / "trace.vcd"
        run = run_program("action_trace", ["--fault", "drop-answer-to=TRACE_CONTROL",
                                           "--sim-log", WORK / "action_trace" / "sim",
                                           "trace", "--lane", 0, "--trigger", "at-once", "--vcd", vcd])
        transcript = self.lost_action(run, "TRACE_CONTROL", TRACE_CONTROL)
        arms = transcript.writes(TRACE_CONTROL, mask=1)
        self.assertEqual(len(arms), 1, "TRACE_CONTROL writes with bit 0 set on the link")
        self.assertEqual(len([p for p in transcript.packets if p.kind == link.DUMP]), 1, "dumps on the link")
        self.assertEqual(len(dumps_in(read_json(run.folder / "sim" / "trace_expected.json"))), 1,
                         "dumps in trace_expected.json")
        self.assertTrue(vcd.is_file() and (vcd.parent / (vcd.name + ".json")).is_file(), "trace files not written")


class LongAnswerTest(HostTest):
    def test_memory_reset_is_answered_without_a_time_out(self):
        """Memory RESET_COMMAND at the default time-out: exit 0, answer 12,000 to 150,000 cycles later, one MODE."""
        run = run_program("memory_reset", ["--sim-log", WORK / "memory_reset" / "sim",
                                           "regs", "write", "RESET_COMMAND", "0x8"])
        self.assertExit(run, 0, "a memory reset answered after the SDRAM initialization")
        self.assertNoLinkErrors(run)
        writes = run.transcript.writes(RESET_COMMAND, mask=0x3F)
        self.assertEqual(len(writes), 1)
        answer = writes[0].answer
        self.assertIsNotNone(answer, "the reset command has no answer on the link")
        self.assertEqual((answer.status, answer.data), (0, 0), "status 0 and zero data (interface, Requests)")
        delay = answer.last_cycle - writes[0].cycle
        self.assertGreaterEqual(delay, INITIALIZATION, "answer before the SDRAM initialization could end")
        self.assertLess(delay, DEFAULT_TIMEOUT)
        modes = sdram_modes(run.folder / "sim" / "sdram_commands.csv")
        self.assertEqual(len([m for m in modes if writes[0].cycle < m <= answer.last_cycle]), 1,
                         "LOAD MODE between the command and its answer")


if __name__ == "__main__":
    unittest.main()
