import os
import socket
import subprocess
import sys
import tempfile
import time
import unittest

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import link  # noqa: E402
from harness import HERE  # noqa: E402


class Session:
    def __init__(self, folder, plant="", resend_after=500):
        self.socket_path = os.path.join(folder, "host.sock")
        self.transcript = os.path.join(folder, "transcript.jsonl")
        command = [sys.executable, str(HERE / "serve_relay.py"), "--testbench", str(HERE / "stub_device.py"),
                   "--transcript", self.transcript, "--resend-after", str(resend_after)]
        if plant:
            command += ["--plant", plant]
        self.process = subprocess.Popen(command + ["--", "--serve", self.socket_path])
        self.connection = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        deadline = time.monotonic() + 30
        while True:
            try:
                self.connection.connect(self.socket_path)
                break
            except (FileNotFoundError, ConnectionRefusedError):
                if time.monotonic() > deadline:
                    raise
                time.sleep(0.02)
        self.reader, self.writer = self.connection.makefile("rb"), self.connection.makefile("wb")
        self.received = bytearray()

    def line(self, text):
        self.writer.write(text.encode() + b"\n")
        self.writer.flush()
        return self.reader.readline().decode().strip()

    def run(self, cycles):
        words = self.line(f"run {cycles}").split()
        if words[2] != "-":
            self.received += bytes.fromhex(words[2])
        return int(words[1])

    def close(self):
        self.line("quit")
        self.connection.close()
        return self.process.wait(30)


class RelayTest(unittest.TestCase):
    """The relay and the link decoder on a register-only stand-in device."""

    def setUp(self):
        self.scratch = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.scratch.cleanup()

    def test_transcript_pairs_requests_and_answers(self):
        session = Session(self.scratch.name)
        self.assertEqual(session.line("send " + link.request(link.WRITE, 7, 0x0004, 0x1234).hex()), "ok")
        session.run(100)
        self.assertEqual(session.line("send " + link.request(link.READ, 8, 0x0004).hex()), "ok")
        session.run(2000)
        self.assertEqual(session.close(), 0)

        transcript = link.load_transcript(session.transcript)
        self.assertEqual([(r.kind, r.sequence, r.address) for r in transcript.requests],
                         [(link.WRITE, 7, 4), (link.READ, 8, 4)])
        self.assertEqual(transcript.requests[1].answer.data, 0x1234)
        self.assertEqual(transcript.requests[0].answer.last_cycle, 100)
        self.assertEqual(transcript.final_cycle, 2100)
        self.assertEqual([p.kind for p in transcript.packets], [link.ANSWER, link.RECORD, link.ANSWER])
        self.assertTrue(all(p.crc == "good" for p in transcript.packets))
        self.assertEqual(bytes(session.received), b"".join(link.SYNC + bytes([p.kind]) +
                                                          len(p.payload).to_bytes(2, "little") + p.payload +
                                                          link.crc16(bytes([p.kind]) +
                                                                     len(p.payload).to_bytes(2, "little") +
                                                                     p.payload).to_bytes(2, "little")
                                                          for p in transcript.packets))

    def test_record_cost_plant_changes_one_cost_with_a_good_crc(self):
        session = Session(self.scratch.name, plant="record-cost")
        session.run(2000)
        self.assertEqual(session.close(), 0)
        seen = bytes(session.received)
        self.assertEqual(seen[5], 0x01, "first frame cost byte 0 of the record, 0 at the device, must read 1")
        self.assertEqual(int.from_bytes(seen[5 + 32:5 + 36], "little"), 1, "S_frame of four regions, 0 at the device")
        body = seen[2:-2]
        self.assertEqual(link.crc16(body), int.from_bytes(seen[-2:], "little"))
        self.assertEqual(link.load_transcript(session.transcript).packets[0].payload[0], 1,
                         "the transcript holds what the host program received")

    def test_resend_plant_sends_an_action_write_twice_and_hides_the_answer(self):
        session = Session(self.scratch.name, plant="resend-action", resend_after=500)
        session.line("send " + link.request(link.WRITE, 3, 0x010C, 1).hex())
        for _ in range(4):
            session.run(400)
        self.assertEqual(session.close(), 0)
        transcript = link.load_transcript(session.transcript)
        self.assertEqual(len(transcript.writes(0x010C)), 2)
        answers = [p for p in transcript.packets if p.kind == link.ANSWER]
        self.assertEqual(len(answers), 1, "answers the host program received")
        with open(session.transcript) as stream:
            self.assertIn('"to": "device-original"', stream.read(), "the swallowed answer is not kept")
        seen = bytes(session.received)
        self.assertEqual(seen.count(link.SYNC + bytes([link.ANSWER])), 1)


if __name__ == "__main__":
    unittest.main()
