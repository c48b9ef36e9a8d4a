import csv
import os
import pathlib
import subprocess
import tempfile
from concurrent.futures import ThreadPoolExecutor

from . import framing
from .decode import DecodeError, Record

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
DEFAULT_MODEL = REPOSITORY / "build" / "model" / "paff_model"
TESTBENCH_KEYS = ("range", "decision", "clamp")
MODEL_JOBS = 2


class CompareError(Exception):
    """Inputs that compare cannot use: exit 2."""


def find_case_file(folder):
    name = folder.name
    for path in (folder / "sequence.txt", folder / f"{name}.case", folder.parent / f"{name}.case",
                 REPOSITORY / "tests" / "cases" / f"{name}.case"):
        if path.is_file():
            return path
    raise CompareError(f"no sequence.txt or {name}.case in {folder}, no {name}.case in its parent or tests/cases")


def read_case(path):
    case = {"events": False, "range": None, "settings": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        key, values = words[0], words[1:]
        try:
            if key == "size":
                case["width"], case["height"] = int(values[0]), int(values[1])
            elif key == "pictures":
                case["pictures"] = int(values[0])
            elif key in ("loss", "return"):
                case["events"] = True
            elif key == "range":
                case["range"] = values[0]
            elif key in ("h_taps", "v_taps"):
                case["settings"][key] = sum((int(value) & 0xFF) << 8 * n for n, value in enumerate(values))
            elif key == "lambda":
                case["settings"]["lambda"] = int(values[0])
            elif key == "weights":
                case["settings"]["weights"] = int(values[0]) | int(values[1]) << 16
        except (IndexError, ValueError):
            raise CompareError(f"{path}:{number}: cannot read '{line.strip()}'") from None
    if "width" not in case or "pictures" not in case:
        raise CompareError(f"{path}: no size or pictures line")
    return case


def read_analyzed(folder):
    entries = []
    for line in (folder / "analyzed.txt").read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if len(words) == 3:
            entries.append(tuple(int(word) for word in words))
    return entries


def read_records_file(path):
    data = path.read_bytes()
    records, offset = [], 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 4], "little")
        records.append(Record.parse(data[offset + 4:offset + 4 + length]))
        offset += 4 + length
    return records


def captured_records(folder):
    parser = framing.PacketParser()
    records = []
    for packet in parser.feed((folder / "packets.bin").read_bytes()):
        if packet.type == framing.RECORD and not packet.aborted:
            try:
                records.append(Record.parse(packet.payload))
            except DecodeError:
                pass
    return records


def captured_settings(folder):
    path = folder / "settings.csv"
    if not path.is_file():
        return {}
    with open(path, newline="") as handle:
        return {int(row["channel"]): row for row in csv.DictReader(handle)}


class Model:
    def __init__(self, path, case_folder, case_path, release):
        self.path = pathlib.Path(path)
        if not (self.path.is_file() and os.access(self.path, os.X_OK)):
            raise CompareError(f"model {self.path} is not an executable file (make model-test builds it)")
        self.case_folder = case_folder
        self.release = release
        self.scratch = tempfile.TemporaryDirectory(prefix="paff-compare-")
        self.case_copy = pathlib.Path(self.scratch.name) / case_path.name
        kept = []
        for line in case_path.read_text().splitlines():
            words = line.split("#", 1)[0].split()
            kept.append("" if words and words[0] in TESTBENCH_KEYS else line)
        self.case_copy.write_text("\n".join(kept) + "\n")
        self.runs = 0
        self.intra = {}

    def run(self, channel, entries):
        """The model's records of one lane that analyzes exactly `entries` (source, picture count, missed)."""
        folder = pathlib.Path(tempfile.mkdtemp(dir=self.scratch.name))
        (folder / "pictures.raw").symlink_to((self.case_folder / "pictures.raw").resolve())
        (folder / "analyzed.txt").write_text("".join(f"{s} {c} {m}\n" for s, c, m in entries))
        out = folder / "model.records"
        result = subprocess.run([str(self.path), "--case", str(self.case_copy), "--pictures", str(folder),
                                 "--release", str(self.release), "--channel", str(channel), "--out", str(out)],
                                capture_output=True, text=True)
        self.runs += 1
        if result.returncode:
            raise CompareError(f"{self.path} failed: {result.stderr.strip() or result.stdout.strip()}")
        return read_records_file(out)

    def intra_records(self, channel, pictures):
        missing = [picture for picture in range(pictures) if (channel, picture) not in self.intra]
        with ThreadPoolExecutor(MODEL_JOBS) as pool:
            for picture, records in zip(missing, pool.map(lambda p: self.run(channel, [(p, 0, 0)]), missing)):
                self.intra[channel, picture] = records[0]
        return [self.intra[channel, picture] for picture in range(pictures)]


def first_difference(device, model):
    """(field, device value, model value) of the first difference, the cycle count and set number left out."""
    for name in ("channel", "picture_count", "missed", "width", "height", "regions", "reference_valid"):
        if getattr(device, name) != getattr(model, name):
            return name, getattr(device, name), getattr(model, name)
    for region, (seen, expected) in enumerate(zip(device.costs, model.costs)):
        for index, name in enumerate(("frame_cost", "field_cost")):
            if seen[index] != expected[index]:
                return f"{name}[{region}]", seen[index], expected[index]
    for name in ("s_frame", "s_field", "decision"):
        if getattr(device, name) != getattr(model, name):
            return name, getattr(device, name), getattr(model, name)
    return None


def same_intra(device, model):
    return device.width == model.width and device.height == model.height and device.costs == model.costs \
        and device.s_frame == model.s_frame and device.s_field == model.s_field and device.decision == model.decision


class Comparison:
    def __init__(self, case_folder, capture_folder, model_path=None, release=None, out=print):
        self.case_folder = pathlib.Path(case_folder)
        self.capture_folder = pathlib.Path(capture_folder)
        for path in (self.case_folder / "pictures.raw", self.capture_folder / "packets.bin"):
            if not path.is_file():
                raise CompareError(f"{path} does not exist")
        case_path = find_case_file(self.case_folder)
        self.case = read_case(case_path)
        if self.case["range"] == "R2":
            release = 2
        self.model = Model(model_path or DEFAULT_MODEL, self.case_folder, case_path, release or 2)
        self.analyzed = read_analyzed(self.case_folder) if self.case["events"] else None
        self.records = captured_records(self.capture_folder)
        self.settings = captured_settings(self.capture_folder)
        self.out = out

    def differ(self, channel, picture, index, field, device, model):
        self.out(f"DIFFER channel {channel}: picture {picture} (record {index}) field {field} device {device} "
                 f"model {model}")
        return False

    def unplaced(self, channel, index, reason):
        self.out(f"DIFFER channel {channel}: record {index} cannot be placed: {reason}")
        return False

    def run(self, channel=None):
        channels = [channel] if channel is not None else sorted({record.channel for record in self.records})
        if not channels:
            self.out("DIFFER no record in the capture")
            return False
        return all([self.channel(number) for number in channels])

    def check_settings(self, channel, records):
        row = self.settings.get(channel)
        if row is None:
            return True
        defaults = {"h_taps": 0x08181808, "v_taps": 0x08181808, "lambda": 4, "weights": 0x01000100}
        for name, value in defaults.items():
            wanted = self.case["settings"].get(name, value)
            if int(row[name], 0) != wanted:
                return self.differ(channel, "-", 0, name, row[name], f"0x{wanted:08X}")
        committed = int(row["settings_set"])
        for index, record in enumerate(records):
            if record.settings_set != committed:
                return self.differ(channel, "-", index, "settings_set", record.settings_set, committed)
        return True

    def source_of(self, base_source, base_count, count):
        pictures = self.case["pictures"]
        if self.analyzed is None:
            return (base_source + count - base_count) % pictures
        by_source = {source: entry_count for source, entry_count, _ in self.analyzed}
        by_count = {entry_count: source for source, entry_count, _ in self.analyzed}
        return by_count.get(count - base_count + by_source.get(base_source, -10 ** 9))

    def channel(self, number):
        records = [record for record in self.records if record.channel == number]
        if not records:
            self.out(f"DIFFER channel {number}: no record in the capture")
            return False
        if not self.check_settings(number, records):
            return False
        intra = self.model.intra_records(number, self.case["pictures"])

        # a record without a valid reference starts a segment that the model runs from a reset lane
        starts = [index for index, record in enumerate(records) if not record.reference_valid] + [len(records)]
        if starts[0] != 0:
            return self.unplaced(number, 0, "the first record has reference valid set")
        for begin, end in zip(starts, starts[1:]):
            segment = records[begin:end]
            candidates = [picture for picture, model in enumerate(intra) if same_intra(segment[0], model)]
            if not candidates:
                return self.unplaced(number, begin, f"picture count {segment[0].picture_count} matches no "
                                     "intra-only record of the sequence")
            outcome = None
            for candidate in candidates:
                outcome = self.segment(number, begin, segment, candidate)
                if outcome is True:
                    break
            if outcome is not True:
                return outcome[0](*outcome[1:])
        self.out(f"MATCH channel {number}: {len(records)} records")
        return True

    def segment(self, number, begin, segment, first_source):
        entries = []
        for offset, record in enumerate(segment):
            source = self.source_of(first_source, segment[0].picture_count, record.picture_count)
            if source is None:
                return self.unplaced, number, begin + offset, f"picture count {record.picture_count} is not in " \
                    "the sequence's analyzed list"
            missed = record.missed if offset == 0 else record.picture_count - segment[offset - 1].picture_count - 1
            if not 0 <= missed <= 65535:
                return self.unplaced, number, begin + offset, f"picture count {record.picture_count} after " \
                    f"{segment[offset - 1].picture_count}"
            entries.append((source, record.picture_count, missed))
        model = self.model.run(number, entries)
        for offset, (device, expected) in enumerate(zip(segment, model)):
            difference = first_difference(device, expected)
            if difference:
                return (self.differ, number, entries[offset][0], begin + offset, *difference)
        return True
