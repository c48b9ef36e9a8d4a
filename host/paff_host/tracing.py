import json

from . import framing, registers
from .decode import DecodeError, TraceDump
from .vcd import write_vcd

TRIGGERS = {"at-once": 0, "picture-start": 1, "source-loss": 2, "region": 3}
CHUNK_CYCLES = 2_000
POLL_CYCLES = 150_000
MAX_POSITION = 6143

R = registers.BY_NAME


def parse_trigger(text):
    if text.startswith("region="):
        try:
            region = int(text[len("region="):], 0)
        except ValueError:
            raise ValueError(f"region trigger needs a number, not '{text}'") from None
        if not 0 <= region < 4096:
            raise ValueError("region index must be 0 to 4095")
        return "region", region
    if text not in TRIGGERS or text == "region":
        raise ValueError(f"trigger must be at-once, picture-start, source-loss or region=R, not '{text}'")
    return text, 0


class Trace:
    def __init__(self, link, lane, trigger, position, vcd_path, wait_cycles, out, start=None):
        self.start = start
        self.link = link
        self.lane = lane
        self.trigger, self.match = parse_trigger(trigger)
        self.position = position
        self.vcd_path = vcd_path
        self.wait_cycles = wait_cycles
        self.out = out
        self.dumps = []

    def on_packet(self, packet):
        if packet.type == framing.TRACE_DUMP and not packet.aborted:
            self.dumps.append(packet)

    def _dump_arriving(self):
        buffer = self.link.parser.buffer
        return len(buffer) >= 5 and buffer[:2] == framing.SYNC and buffer[2] == framing.TRACE_DUMP

    def _settle(self):
        self.link.wait_ready()
        status = self.link.read(R["TRACE_STATUS"])
        if status & 1:
            self.link.write(R["TRACE_CONTROL"], 0)
        while status & 8:
            self.link.pump(CHUNK_CYCLES)
            status = self.link.read(R["TRACE_STATUS"])
        self.dumps.clear()

    def run(self):
        self.link.listen(self.on_packet)
        try:
            self._settle()
            self.link.write(R["TRACE_POSITION"], self.position)
            self.link.write(R["TRACE_MATCH"], self.match)
            if self.start:
                width, height = self.start
                channel = min(self.lane, 2)
                self.link.write(registers.channel_register(channel, "PORT_FORMAT"), (height // 2) << 16 | width)
                self.link.write(registers.channel_register(channel, "LANE_CONTROL"), 1)
                self.link.write(registers.channel_register(channel, "PORT_CONTROL"), 1)
            control = 1 | self.lane << 1 | TRIGGERS[self.trigger] << 4
            self.link.write(R["TRACE_CONTROL"], control)
            start = self.link.cycle
            next_poll = start + POLL_CYCLES
            checked = False
            while not self.dumps:
                if not checked and self._dump_arriving():
                    # the answer waits behind the dump on the link, up to 110,400 fifo cycles
                    checked = True
                    status = self.link.read(R["TRACE_STATUS"])
                    if not status & 0b1000 and not self.dumps:
                        self.out(f"trace: TRACE_STATUS reads 0x{status:X} while the dump arrives, "
                                 "not uploading")
                if self.wait_cycles and self.link.cycle - start >= self.wait_cycles:
                    self.link.write(R["TRACE_CONTROL"], 0)
                    self.out(f"trace: no dump within {self.wait_cycles} fifo cycles, recording stopped")
                    return False
                self.link.pump(CHUNK_CYCLES)
                if not self.dumps and self.link.cycle >= next_poll:
                    status = self.link.read(R["TRACE_STATUS"])
                    if not status & 0b1001 and not self.dumps:
                        self.link.pump(CHUNK_CYCLES)
                        if not self.dumps:
                            self.out(f"trace: TRACE_STATUS reads 0x{status:X} and no dump arrived")
                            return False
                    next_poll = self.link.cycle + POLL_CYCLES
            if self.start:
                for name in ("PORT_CONTROL", "LANE_CONTROL"):
                    self.link.write(registers.channel_register(min(self.lane, 2), name), 0)
        finally:
            self.link.listeners.remove(self.on_packet)
        packet = self.dumps[0]
        try:
            dump = TraceDump.parse(packet.payload)
        except DecodeError as error:
            self.link.counts.undecodable_packets += 1
            self.link.report(f"trace dump cannot be decoded: {error}")
            return False
        self.write(dump, packet.cycle)
        return True

    def write(self, dump, cycle):
        trigger = self.trigger if self.trigger != "region" else f"region={self.match}"
        write_vcd(self.vcd_path, dump, f"lane {dump.lane} trigger {trigger} position {self.position}")
        result = {
            "lane": dump.lane,
            "trigger": TRIGGERS[self.trigger],
            "trigger_name": trigger,
            "position": self.position,
            "match": self.match,
            "trigger_index": dump.trigger_index,
            "sample_count": len(dump.samples),
            "fifo_cycle": cycle,
            "samples": [{"index": index, **sample} for index, sample in enumerate(dump.samples)],
        }
        with open(f"{self.vcd_path}.json", "w") as out:
            json.dump(result, out, indent=None, separators=(",", ":"))
            out.write("\n")
        self.out(f"trace: lane {dump.lane}, {len(dump.samples)} samples, trigger at sample {dump.trigger_index}, "
                 f"written to {self.vcd_path} and {self.vcd_path}.json")
