#!/usr/bin/env python3
"""A stand-in for the testbench's serve mode: the socket protocol, the registers and packets of the interface
document at the level the host program sees them, and records from the model. It has no pins and no timing of
its own beyond a few fixed delays."""

import collections
import json
import os
import pathlib
import socket
import subprocess
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from paff_host import framing, registers  # noqa: E402
from paff_host.decode import TRACE_FIELDS  # noqa: E402

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
MODEL = os.environ.get("FAKE_MODEL", str(REPOSITORY / "build" / "model" / "paff_model"))
PERIOD = int(os.environ.get("FAKE_PERIOD", "4000"))
ANALYSIS = float(os.environ.get("FAKE_ANALYSIS", "0.8"))
CORE_RESET_END = 300
SDRAM_READY = 12_000
ANSWER_DELAY = 60
RESET_DELAY = 200
MEMORY_RESET_DELAY = 12_500
TRACE_SAMPLES = int(os.environ.get("FAKE_TRACE_SAMPLES", "6144"))

R = registers.BY_NAME


def read_case(folder):
    name = folder.name
    for path in (folder / f"{name}.case", folder.parent / f"{name}.case", REPOSITORY / "tests" / "cases" /
                 f"{name}.case"):
        if path.is_file():
            return path
    raise FileNotFoundError(f"no case file for {folder}")


class Video:
    def __init__(self, port, folder, start, loop, enable_at):
        self.port, self.folder, self.start, self.loop, self.enable_at = port, folder, start, loop, enable_at
        self.case = read_case(folder)
        words = {line.split()[0]: line.split()[1:] for line in self.case.read_text().splitlines()
                 if line.split() and not line.startswith("#")}
        self.pictures = int(words["pictures"][0])
        self.size = (int(words["size"][0]), int(words["size"][1]))
        self.started = 0

    def source(self, index):
        picture = self.start + index
        if self.loop:
            return picture % self.pictures
        return picture if picture < self.pictures else None


class Lane:
    def __init__(self, channel):
        self.channel = channel
        self.entries = []
        self.busy_until = 0
        self.missed = 0
        self.count = -1
        self.locked = False


class Fake:
    def __init__(self):
        self.cycle = 0
        self.values = {register.address: register.reset for register in registers.REGISTERS
                       if isinstance(register.reset, int)}
        self.values[R["STATUS"].address] = 0x1F
        self.memory = {}
        self.answers = collections.deque()
        self.others = []  # (ready cycle, order, bytes)
        self.order = 0
        self.current = bytearray()
        self.next_emit = 0
        self.sent = 0
        self.answer_count = 0
        self.record_count = 0
        self.faults = {}
        self.log_folder = None
        self.videos = {}
        self.lanes = [Lane(channel) for channel in range(3)]
        self.timeline = []  # (cycle, kind, argument)
        self.sdram = [(SDRAM_READY - 100, "LOAD MODE", "0x033")]
        self.settings = []
        self.dumps = []
        self.trace = {"armed": False, "status": 0}
        self.inbox = bytearray()
        self.scratch = tempfile.TemporaryDirectory(prefix="fake-device-")
        self.pending_requests = []

    # host link

    def stalled(self):
        limit = self.faults.get("stall-after")
        return limit is not None and self.sent >= limit

    def take(self, data):
        if self.stalled():
            self.inbox += data
            return
        self.inbox += data
        while len(self.inbox) >= 12:
            at = self.inbox.find(framing.SYNC)
            if at < 0:
                self.inbox.clear()
                return
            del self.inbox[:at]
            if len(self.inbox) < 12:
                return
            body = bytes(self.inbox[2:10])
            if framing.crc16(body) != int.from_bytes(self.inbox[10:12], "little") or body[0] not in (1, 2):
                self.values[0x0400] = self.values.get(0x0400, 0) + 1
                del self.inbox[:1]
                continue
            del self.inbox[:12]
            kind, sequence = body[0], body[1]
            address = int.from_bytes(body[2:4], "little")
            data = int.from_bytes(body[4:8], "little")
            self.serve(kind == 1, sequence, address, data)

    def answer(self, sequence, status, address, data, delay=ANSWER_DELAY):
        payload = bytes((sequence, status)) + address.to_bytes(2, "little") + data.to_bytes(4, "little")
        self.answers.append((self.cycle + delay, address, self.packet(framing.ANSWER, payload)))

    @staticmethod
    def packet(kind, payload):
        body = bytes((kind,)) + len(payload).to_bytes(2, "little") + payload
        return framing.SYNC + body + framing.crc16(body).to_bytes(2, "little")

    def queue(self, ready, data):
        self.order += 1
        self.others.append((ready, self.order, data))

    def serve(self, write, sequence, address, data):
        register = registers.BY_ADDRESS.get(address)
        if address == 0x0002 and write:
            return self.reset_command(sequence, data)
        if self.cycle < CORE_RESET_END:
            return self.answer(sequence, 3, address, data if write else 0)
        if register is None:
            return self.answer(sequence, 2, address, data if write else 0)
        memory_side = register.name.startswith("DEBUG") or register.name.endswith("RING_STATUS")
        if memory_side and self.cycle < SDRAM_READY:
            return self.answer(sequence, 3, address, data if write else 0)
        if not write:
            return self.answer(sequence, 1, address, self.read(register))
        self.write(register, data)
        self.answer(sequence, 0, address, data)

    def read(self, register):
        name = register.name
        if register.access == "WO":
            return 0
        if name.endswith("PORT_STATUS"):
            lane = self.lanes[register.channel]
            return 0b10 | int(lane.locked)
        if name.endswith("PICTURE_COUNT"):
            return max(0, self.lanes[register.channel].count)
        if name == "TRACE_STATUS":
            return self.trace["status"]
        return self.values.get(register.address, 0)

    def write(self, register, data):
        name = register.name
        if register.access == "RO":
            return
        if name.endswith("SETTINGS_COMMIT"):
            status = register.address + 1
            self.values[status] = self.values.get(status, 0) + 1 & 0xFFFF
            self.settings.append((self.cycle, register.channel, self.values[status]))
            return
        if name == "DEBUG_COMMAND":
            address = self.values[R["DEBUG_ADDRESS"].address] & ~3
            if data & 3 == 2:
                self.memory[address] = self.values[R["DEBUG_WRITE_DATA"].address]
            elif data & 3 == 1:
                self.values[R["DEBUG_READ_DATA"].address] = self.memory.get(address, 0)
            return
        if name == "TRACE_CONTROL" and data & 1 and not self.trace["armed"]:
            self.trace.update(armed=True, status=1)
            self.arm(data, self.values[R["TRACE_POSITION"].address])
        if name == "DEBUG_ADDRESS":
            data &= 0x07FFFFFC
        if name == "PORT_CONTROL" and data & 1 and not self.values.get(register.address, 0) & 1:
            self.lanes[register.channel].count = -1
        self.values[register.address] = data

    def reset_command(self, sequence, data):
        mask = data & 0x3F
        if not mask:
            return self.answer(sequence, 0, 0x0002, 0)
        if mask & 0x10:
            for register in registers.REGISTERS:
                if isinstance(register.reset, int) and register.name != "LINK_STATUS":
                    self.values[register.address] = register.reset
            self.values[R["STATUS"].address] = 0x1F
        delay = RESET_DELAY
        if mask & 0x08:
            delay = MEMORY_RESET_DELAY
            self.sdram.append((self.cycle + 200, "PRECHARGE", ""))
            self.sdram.append((self.cycle + delay - 100, "LOAD MODE", "0x033"))
            for lane in self.lanes:
                lane.entries.append(None)
        self.answer(sequence, 0, 0x0002, 0, delay)

    # trace

    def arm(self, control, position):
        lane = control >> 1 & 3
        trigger = control >> 4 & 15
        count = TRACE_SAMPLES
        index = 0 if trigger == 0 else min(position, 6143, count - 1)
        samples = []
        payload = bytearray((min(lane, 2),)) + index.to_bytes(2, "little") + count.to_bytes(2, "little")
        for number in range(count):
            vector = (number % 4096) | (number % 26) << 12 | (number % 7) << 38 | (number % 128) << 65
            vector |= int(number == index) << 60
            payload += vector.to_bytes(9, "little")
            samples.append({name: vector >> low & ((1 << width) - 1) for name, low, width in TRACE_FIELDS})
        self.dumps.append({"lane": min(lane, 2), "trigger_index": index, "sample_count": count,
                           "samples": samples, "verdict": "pass"})
        self.timeline.append((self.cycle + 7_400, "dump", bytes(payload)))

    # video and lanes

    def schedule(self, video):
        self.timeline.append((max(video.enable_at, self.cycle) + PERIOD, "start", video.port))

    def picture_start(self, port):
        video = self.videos[port]
        source = video.source(video.started)
        if source is None:
            return
        video.started += 1
        self.timeline.append((self.cycle + PERIOD, "start", port))
        lane = self.lanes[port]
        if not lane.locked:
            lane.locked = True
            self.queue(self.cycle, self.packet(framing.EVENT, bytes((port, 2)) + b"\0\0\0\0"))
        base = registers.CHANNEL_BASE + registers.CHANNEL_STRIDE * port
        if not self.values.get(base, 0) & 1:
            lane.count = -1
            return
        lane.count += 1
        end = self.cycle + PERIOD
        if self.values.get(base + 0x0E, 0) & 1 and lane.busy_until <= end:
            lane.busy_until = end + int(ANALYSIS * PERIOD)
            lane.entries.append((source, lane.count, lane.missed))
            lane.missed = 0
            self.timeline.append((lane.busy_until, "record", (port, len(lane.entries) - 1, video)))
        else:
            lane.missed += 1

    def record(self, port, index, video):
        lane = self.lanes[port]
        segment_start = max([n + 1 for n, entry in enumerate(lane.entries[:index]) if entry is None] or [0])
        entries = lane.entries[segment_start:index + 1]
        folder = pathlib.Path(tempfile.mkdtemp(dir=self.scratch.name))
        (folder / "pictures.raw").symlink_to((video.folder / "pictures.raw").resolve())
        (folder / "analyzed.txt").write_text("".join(f"{s} {c} {m}\n" for s, c, m in entries))
        case = folder / video.case.name
        case.write_text("\n".join(line for line in video.case.read_text().splitlines()
                                  if line.split()[:1] not in (["range"], ["decision"], ["clamp"])) + "\n")
        out = folder / "records"
        subprocess.run([MODEL, "--case", str(case), "--pictures", str(folder), "--channel", str(port),
                        "--out", str(out)], check=True, capture_output=True)
        data = out.read_bytes()
        offset = 0
        for _ in range(len(entries) - 1):
            offset += 4 + int.from_bytes(data[offset:offset + 4], "little")
        length = int.from_bytes(data[offset:offset + 4], "little")
        payload = bytearray(data[offset + 4:offset + 4 + length])
        payload[-4:] = (1000 + index).to_bytes(4, "little")
        set_number = self.values.get(registers.CHANNEL_BASE + registers.CHANNEL_STRIDE * port + 0x0D, 0) & 0xFFFF
        payload[-26:-24] = set_number.to_bytes(2, "little")
        self.queue(self.cycle, self.packet(framing.RECORD, bytes(payload)))

    # time

    def due(self, now):
        events = [item for item in self.timeline if item[0] <= now]
        for item in events:
            self.timeline.remove(item)
        for cycle, kind, argument in sorted(events, key=lambda item: item[0]):
            if kind == "start":
                self.picture_start(argument)
            elif kind == "record":
                self.record(*argument)
            elif kind == "dump":
                self.queue(cycle, self.packet(framing.TRACE_DUMP, argument))
                self.trace.update(armed=False, status=0b1110)

    def next_packet(self):
        ready = [item for item in self.answers if item[0] <= self.cycle]
        if ready:
            self.answers.remove(ready[0])
            self.answer_count += 1
            if self.answer_count == self.faults.get("drop-answer") or (
                    ready[0][1] == self.faults.get("drop-answer-to") and not self.faults.get("dropped")):
                if ready[0][1] == self.faults.get("drop-answer-to"):
                    self.faults["dropped"] = True
                return bytearray()
            return bytearray(ready[0][2])
        ready = sorted(item for item in self.others if item[0] <= self.cycle)
        if not ready:
            return bytearray()
        self.others.remove(ready[0])
        data = bytearray(ready[0][2])
        if data[2] == framing.RECORD:
            self.record_count += 1
            if self.record_count == self.faults.get("corrupt-record"):
                data[10] ^= 0x40
        if data[2] == framing.TRACE_DUMP:
            self.trace["status"] = 0b0110
        return data

    def run(self, cycles, early):
        end = self.cycle + cycles
        out = bytearray()
        while self.cycle < end:
            self.due(self.cycle)
            if not self.current and not self.stalled():
                self.current = self.next_packet()
            if self.current and not self.stalled():
                out.append(self.current.pop(0))
                self.sent += 1
                self.cycle += 2
                if early:
                    break
                continue
            times = [item[0] for item in self.answers] + [item[0] for item in self.others] + \
                [item[0] for item in self.timeline]
            later = [time for time in times if time > self.cycle]
            self.cycle = min([end] + later) if not self.stalled() else end
        self.write_log()
        return f"bytes {self.cycle} {out.hex() if out else '-'}"

    def write_log(self):
        if not self.log_folder:
            return
        folder = pathlib.Path(self.log_folder)
        (folder / "sdram_commands.csv").write_text(
            "fifo_cycle,command,mode\n" + "".join(f"{c},{k},{m}\n" for c, k, m in self.sdram if c <= self.cycle))
        (folder / "settings.csv").write_text(
            "fifo_cycle,channel,pending_set\n" + "".join(f"{c},{n},{s}\n" for c, n, s in self.settings))
        (folder / "trace_expected.json").write_text(json.dumps(self.dumps))

    def command(self, line):
        words = line.split()
        if not words:
            return "error empty line"
        if words[0] == "send" and len(words) == 2:
            self.take(bytes.fromhex(words[1]))
            return "ok"
        if words[0] == "run" and len(words) in (2, 3):
            return self.run(int(words[1]), len(words) == 3 and words[2] == "any")
        if words[0] == "cycle":
            return f"cycle {self.cycle}"
        if words[0] == "video" and len(words) == 6:
            video = Video(int(words[1]), pathlib.Path(words[2]), int(words[3]), int(words[4]), int(words[5]))
            self.videos[video.port] = video
            self.schedule(video)
            return "ok"
        if words[0] == "fault" and len(words) == 3:
            self.faults[words[1]] = int(words[2], 0)
            return "ok"
        if words[0] == "log" and len(words) == 2:
            self.log_folder = words[1]
            self.write_log()
            return "ok"
        return f"error unknown command '{line}'"


def main():
    if len(sys.argv) < 3 or sys.argv[1] != "--serve":
        print("usage: fake_device.py --serve SOCKET", file=sys.stderr)
        return 2
    if os.environ.get("FAKE_NO_START"):
        return 5
    server = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
    server.bind(sys.argv[2])
    server.listen(1)
    connection, _ = server.accept()
    fake = Fake()
    reader = connection.makefile("r")
    for line in reader:
        if line.strip() == "quit":
            fake.write_log()
            connection.sendall(b"ok\n")
            break
        try:
            reply = fake.command(line.strip())
        except (ValueError, OSError, subprocess.CalledProcessError) as error:
            reply = f"error {error}"
        connection.sendall(reply.encode() + b"\n")
    fake.write_log()
    return 0


if __name__ == "__main__":
    sys.exit(main())
