from dataclasses import dataclass

SYNC = b"\xa5\x5a"
WRITE = 0x01
READ = 0x02

ANSWER = 0x81
RECORD = 0x90
TRACE_DUMP = 0x91
EVENT = 0x92

STATUS_TEXT = {
    0: "write done",
    1: "read done",
    2: "unmapped address",
    3: "block in reset",
    4: "time-out on the register bus",
}


def crc16(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = (crc << 1 ^ 0x1021) & 0xFFFF if crc & 0x8000 else crc << 1 & 0xFFFF
    return crc


def request(kind, sequence, address, data=0):
    body = bytes((kind, sequence & 0xFF)) + address.to_bytes(2, "little") + (data & 0xFFFFFFFF).to_bytes(4, "little")
    return SYNC + body + crc16(body).to_bytes(2, "little")


@dataclass
class Packet:
    type: int
    payload: bytes
    raw: bytes
    aborted: bool = False
    cycle: int = 0


@dataclass
class Answer:
    sequence: int
    status: int
    address: int
    data: int

    @classmethod
    def parse(cls, payload):
        return cls(payload[0], payload[1], int.from_bytes(payload[2:4], "little"),
                   int.from_bytes(payload[4:8], "little"))


def plausible(kind, length):
    if kind == ANSWER:
        return length == 8
    if kind == EVENT:
        return length == 6
    if kind == TRACE_DUMP:
        return length >= 5 and (length - 5) % 9 == 0
    if kind == RECORD:
        return length >= 32 and length % 4 == 0
    return False


class PacketParser:
    """Finds device packets in the byte stream from the bridge.

    A packet whose CRC fails is dropped and the hunt goes on from the byte after its sync. A packet cut short by
    a fifo reset never completes, so it is given up as soon as a later sync starts a whole packet with a good
    CRC, rather than after its declared length of later bytes.
    """

    def __init__(self):
        self.buffer = bytearray()
        self.crc_failures = 0
        self.skipped_bytes = 0
        self.cut_packets = 0
        self._scan = 1

    def feed(self, data, cycle=0):
        self.buffer += data
        packets = []
        while True:
            packet = self._next(cycle)
            if packet is None:
                return packets
            packets.append(packet)

    def needed(self):
        """Bytes still missing from the packet being received, 0 at a packet boundary."""
        if len(self.buffer) < 5 or self.buffer[:2] != SYNC:
            return 0
        length = self.buffer[3] | self.buffer[4] << 8
        return max(0, length + 7 - len(self.buffer))

    def _whole(self, at):
        """Length of a whole packet with a good or inverted CRC starting at `at`, else 0."""
        buffer = self.buffer
        if len(buffer) < at + 5 or buffer[at:at + 2] != SYNC:
            return 0
        kind, length = buffer[at + 2], buffer[at + 3] | buffer[at + 4] << 8
        if not plausible(kind, length) or len(buffer) < at + length + 7:
            return 0
        expected = crc16(buffer[at + 2:at + 5 + length])
        received = buffer[at + 5 + length] | buffer[at + 6 + length] << 8
        return length + 7 if received in (expected, expected ^ 0xFFFF) else 0

    def _drop(self, count):
        del self.buffer[:count]
        self.skipped_bytes += count
        self._scan = 1

    def _next(self, cycle):
        buffer = self.buffer
        while True:
            start = buffer.find(SYNC)
            if start < 0:
                keep = 1 if buffer[-1:] == SYNC[:1] else 0
                self._drop(len(buffer) - keep)
                return None
            if start:
                self._drop(start)
            if len(buffer) < 5:
                return None
            kind, length = buffer[2], buffer[3] | buffer[4] << 8
            if not plausible(kind, length):
                self._drop(1)
                continue
            if len(buffer) < length + 7:
                if self._resynchronize():
                    continue
                return None
            body = bytes(buffer[2:5 + length])
            received = buffer[5 + length] | buffer[6 + length] << 8
            expected = crc16(body)
            if received not in (expected, expected ^ 0xFFFF):
                self.crc_failures += 1
                self._drop(1)
                continue
            raw = bytes(buffer[:length + 7])
            del buffer[:length + 7]
            self._scan = 1
            return Packet(kind, body[3:], raw, received != expected, cycle)

    def _resynchronize(self):
        buffer = self.buffer
        while True:
            at = buffer.find(SYNC, max(self._scan, 1))
            if at < 0:
                self._scan = max(1, len(buffer) - 1)
                return False
            if self._whole(at):
                self.cut_packets += 1
                self._drop(at)
                return True
            # a later sync whose packet is not complete yet is looked at again when more bytes come
            if len(buffer) < at + 5 or (plausible(buffer[at + 2], buffer[at + 3] | buffer[at + 4] << 8)
                                        and len(buffer) < at + 7 + (buffer[at + 3] | buffer[at + 4] << 8)):
                self._scan = at
                return False
            self._scan = at + 1
