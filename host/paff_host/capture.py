import csv
import pathlib

from . import framing, registers
from .decode import DecodeError, Event, Record

CHUNK_CYCLES = 2_000
POLL_CYCLES = 50_000
# four 1080i picture periods without a lock on a channel that still lacks records end the capture
NO_SOURCE_CYCLES = 8_000_000

PICTURE_COLUMNS = ("channel", "picture_count", "missed", "reference_valid", "decision", "settings_set", "width",
                   "height", "regions", "s_frame", "s_field", "lane_cycles", "fifo_cycle")
BLOCK_COLUMNS = ("channel", "picture_count", "region", "frame_cost", "field_cost")
EVENT_COLUMNS = ("fifo_cycle", "channel", "code", "event", "picture_count")
SETTINGS_COLUMNS = ("channel", "settings_set", "h_taps", "v_taps", "lambda", "weights")


def register(channel, name):
    return registers.channel_register(channel, name)


class Channel:
    def __init__(self, number):
        self.number = number
        self.records = []
        self.events = []
        self.unexplained = 0
        self.last_lock = 0


class Capture:
    def __init__(self, link, folder, channels, width, height, edge, lane_enable_at, out):
        self.link = link
        self.folder = pathlib.Path(folder)
        self.selected = channels
        self.width, self.height, self.edge = width, height, edge
        self.lane_enable_at = dict(lane_enable_at)
        self.out = out
        self.channels = {number: Channel(number) for number in range(registers.CHANNELS)}
        self.problems = []

    def _open(self):
        self.folder.mkdir(parents=True, exist_ok=True)
        self.packets = open(self.folder / "packets.bin", "wb")
        self.files = {}
        self.writers = {}
        for name, columns in (("pictures", PICTURE_COLUMNS), ("blocks", BLOCK_COLUMNS), ("events", EVENT_COLUMNS),
                              ("settings", SETTINGS_COLUMNS)):
            self.files[name] = open(self.folder / f"{name}.csv", "w", newline="")
            self.writers[name] = csv.writer(self.files[name])
            self.writers[name].writerow(columns)

    def _close(self):
        self.packets.close()
        for handle in self.files.values():
            handle.close()

    def on_packet(self, packet):
        self.packets.write(packet.raw)
        if packet.aborted or packet.type not in (framing.RECORD, framing.EVENT):
            return
        try:
            item = (Record if packet.type == framing.RECORD else Event).parse(packet.payload)
        except DecodeError as error:
            self.link.counts.undecodable_packets += 1
            self.link.report(f"packet of type 0x{packet.type:02x} cannot be decoded: {error}")
            return
        channel = self.channels[item.channel]
        if packet.type == framing.EVENT:
            channel.events.append(item)
            if item.name == "lock":
                channel.last_lock = packet.cycle
            self.writers["events"].writerow((packet.cycle, item.channel, item.code, item.name, item.picture_count))
            return
        if channel.records:
            previous = channel.records[-1]
            if item.picture_count - previous.picture_count - 1 != item.missed:
                channel.unexplained += 1
        channel.records.append(item)
        self.writers["pictures"].writerow((item.channel, item.picture_count, item.missed, item.reference_valid,
                                           item.decision, item.settings_set, item.width, item.height, item.regions,
                                           item.s_frame, item.s_field, item.lane_cycles, packet.cycle))
        rows = self.writers["blocks"]
        for region, (frame, field) in enumerate(item.costs):
            rows.writerow((item.channel, item.picture_count, region, frame, field))
        for handle in (self.packets, *self.files.values()):
            handle.flush()

    def setup(self):
        link = self.link
        link.wait_ready()
        link.write(registers.BY_NAME["RESULT_CONTROL"], 3)
        word = (self.height // 2) << 16 | self.width | (self.edge << 31)
        for number in self.selected:
            link.write(register(number, "PORT_FORMAT"), word)
            link.write(register(number, "SETTINGS_COMMIT"), 1)
            values = [link.read(register(number, name)) for name in ("SETTINGS_STATUS", "H_TAPS", "V_TAPS",
                                                                       "LAMBDA", "WEIGHTS")]
            self.writers["settings"].writerow((number, values[0] & 0xFFFF, *(f"0x{value:08X}" for value in
                                                                              values[1:])))
            self.files["settings"].flush()
        for number in self.selected:
            if number not in self.lane_enable_at:
                link.write(register(number, "LANE_CONTROL"), 1)
            link.write(register(number, "PORT_CONTROL"), 1)

    def stop(self):
        for number in self.selected:
            self.link.write(register(number, "PORT_CONTROL"), 0)
            self.link.write(register(number, "LANE_CONTROL"), 0)

    def complete(self, pictures, cycles, start):
        if cycles is not None:
            return self.link.cycle - start >= cycles
        return all(len(self.channels[number].records) >= pictures for number in self.selected)

    def poll(self, pictures, start):
        for number in self.selected:
            channel = self.channels[number]
            if pictures is not None and len(channel.records) >= pictures:
                continue
            answer = self.link.access(False, register(number, "PORT_STATUS"))
            if answer.status != 1 or answer.data & 1:
                channel.last_lock = self.link.cycle
            elif self.link.cycle - max(channel.last_lock, start) >= NO_SOURCE_CYCLES:
                self.problems.append(f"CH{number}: no source locked for {NO_SOURCE_CYCLES} fifo cycles")

    def run(self, pictures=None, cycles=None):
        self._open()
        self.link.listen(self.on_packet)
        try:
            self.setup()
            start = self.link.cycle
            next_poll = start + POLL_CYCLES
            while not self.complete(pictures, cycles, start) and not self.problems:
                for number, at in list(self.lane_enable_at.items()):
                    if self.link.cycle >= at:
                        self.link.write(register(number, "LANE_CONTROL"), 1)
                        del self.lane_enable_at[number]
                step = CHUNK_CYCLES
                if cycles is not None:
                    step = max(1, min(step, start + cycles - self.link.cycle))
                self.link.pump(step)
                if self.link.cycle >= next_poll:
                    self.poll(pictures, start)
                    next_poll = self.link.cycle + POLL_CYCLES
            self.stop()
        finally:
            self.link.listeners.remove(self.on_packet)
            self._close()
        self.summary()
        return not self.problems

    def summary(self):
        lines = []
        for number in sorted(set(self.selected) | {n for n, c in self.channels.items() if c.records}):
            channel = self.channels[number]
            records = channel.records
            counts = (f"picture counts {records[0].picture_count} to {records[-1].picture_count}" if records
                      else "no picture counts")
            missed = sum(record.missed for record in records)
            gaps = sum(1 for record in records if record.missed)
            names = [event.name for event in channel.events]
            lines.append(f"channel {number}: {len(records)} records, {counts}, {missed} missed in {gaps} gaps, "
                         f"{names.count('pause')} pauses, {names.count('resume')} resumes, "
                         f"{names.count('source_loss')} source losses, {names.count('lock')} locks, "
                         f"{channel.unexplained} count jumps not explained by the missed count")
        counts = self.link.counts
        lines.append(f"link: {counts.crc_failures} CRC failures, {counts.aborted_packets} aborted packets, "
                     f"{counts.cut_packets} cut packets, {counts.lost_answers} lost answers, "
                     f"{counts.resent_requests} resent requests, {counts.wrong_answers} wrong answers, "
                     f"{counts.undecodable_packets} undecodable packets")
        lines.extend(self.problems)
        (self.folder / "summary.txt").write_text("\n".join(lines) + "\n")
        for line in lines:
            self.out(line)
