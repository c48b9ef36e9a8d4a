import json
from dataclasses import dataclass, field

SYNC = b"\xa5\x5a"
ANSWER, RECORD, DUMP, EVENT = 0x81, 0x90, 0x91, 0x92
READ, WRITE = 0x02, 0x01


def crc16(data, value=0xFFFF):
    for byte in data:
        value ^= byte << 8
        for _ in range(8):
            value = (value << 1 ^ 0x1021) if value & 0x8000 else value << 1
            value &= 0xFFFF
    return value


def request(kind, sequence, address, data=0):
    body = bytes([kind, sequence & 0xFF]) + address.to_bytes(2, "little") + (data & 0xFFFFFFFF).to_bytes(4, "little")
    return SYNC + body + crc16(body).to_bytes(2, "little")


@dataclass
class Request:
    cycle: int
    kind: int
    sequence: int
    address: int
    data: int
    good: bool
    answer: "Packet" = None


@dataclass
class Packet:
    first_cycle: int
    last_cycle: int
    kind: int
    payload: bytes
    crc: str  # good, inverted or bad

    @property
    def sequence(self):
        return self.payload[0]

    @property
    def status(self):
        return self.payload[1]

    @property
    def address(self):
        return int.from_bytes(self.payload[2:4], "little")

    @property
    def data(self):
        return int.from_bytes(self.payload[4:8], "little")


@dataclass
class Transcript:
    """One serve-mode session as the relay saw it, in fifo cycles."""

    lines: list = field(default_factory=list)
    sent: list = field(default_factory=list)      # (cycle, bytes) queued towards the device
    received: list = field(default_factory=list)  # (cycle, bytes) from the device
    final_cycle: int = 0
    requests: list = field(default_factory=list)
    packets: list = field(default_factory=list)
    partial: bytes = b""                           # a packet that never completed
    stray: int = 0                                 # device bytes outside any packet

    @property
    def received_bytes(self):
        return sum(len(chunk) for _, chunk in self.received)

    @property
    def last_byte_cycle(self):
        return max((cycle for cycle, chunk in self.received if chunk), default=None)

    def commands(self, word):
        return [(command, reply) for command, reply in self.lines if command.split()[:1] == [word]]

    def writes(self, address, mask=None):
        return [r for r in self.requests if r.kind == WRITE and r.address == address and r.good and
                (mask is None or r.data & mask)]

    def reads(self, address):
        return [r for r in self.requests if r.kind == READ and r.address == address and r.good]

    def dumps(self):
        return [p for p in self.packets if p.kind == DUMP and p.crc == "good"]


def load_transcript(path):
    transcript = Transcript()
    cycle = 0
    pending = None
    with open(path) as stream:
        for text in stream:
            entry = json.loads(text)
            if entry["to"] not in ("device", "host"):
                continue
            if entry["to"] == "device":
                pending = entry["line"]
                words = pending.split()
                if words[:1] == ["send"] and len(words) == 2:
                    transcript.sent.append((cycle, bytes.fromhex(words[1])))
                continue
            reply = entry["line"]
            transcript.lines.append((pending or "", reply))
            words = reply.split()
            if words[:1] == ["bytes"] and len(words) == 3:
                cycle = int(words[1])
                transcript.received.append((cycle, b"" if words[2] == "-" else bytes.fromhex(words[2])))
            elif words[:1] == ["cycle"] and len(words) == 2:
                cycle = int(words[1])
            pending = None
    transcript.final_cycle = cycle
    parse_requests(transcript)
    parse_packets(transcript)
    pair_answers(transcript)
    return transcript


def parse_requests(transcript):
    stream = bytearray()
    cycles = []
    for cycle, chunk in transcript.sent:
        stream += chunk
        cycles += [cycle] * len(chunk)
    at = 0
    while at + 12 <= len(stream):
        if stream[at:at + 2] != SYNC:
            at += 1
            continue
        frame = bytes(stream[at:at + 12])
        good = crc16(frame[2:10]) == int.from_bytes(frame[10:12], "little")
        transcript.requests.append(Request(cycles[at + 11], frame[2], frame[3], int.from_bytes(frame[4:6], "little"),
                                           int.from_bytes(frame[6:10], "little"), good))
        at += 12 if good else 1


def parse_packets(transcript):
    stream = bytearray()
    cycles = []
    for cycle, chunk in transcript.received:
        stream += chunk
        cycles += [cycle] * len(chunk)
    at = 0
    while at < len(stream):
        if stream[at:at + 2] != SYNC:
            transcript.stray += 1
            at += 1
            continue
        if at + 5 > len(stream):
            transcript.partial = bytes(stream[at:])
            break
        length = int.from_bytes(stream[at + 3:at + 5], "little")
        end = at + 7 + length
        if end > len(stream):
            transcript.partial = bytes(stream[at:])
            break
        body = bytes(stream[at + 2:at + 5 + length])
        received = int.from_bytes(stream[end - 2:end], "little")
        expected = crc16(body)
        state = "good" if received == expected else "inverted" if received == expected ^ 0xFFFF else "bad"
        transcript.packets.append(Packet(cycles[at], cycles[end - 1], stream[at + 2], body[3:], state))
        at = end


def pair_answers(transcript):
    answers = [p for p in transcript.packets if p.kind == ANSWER and p.crc == "good" and len(p.payload) == 8]
    taken = set()
    for item in transcript.requests:
        if not item.good:
            continue
        for index, answer in enumerate(answers):
            if index in taken or answer.last_cycle < item.cycle:
                continue
            if answer.sequence == item.sequence and answer.address == item.address:
                item.answer = answer
                taken.add(index)
                break
