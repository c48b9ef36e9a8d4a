import pathlib
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from paff_host.decode import TRACE_FIELDS, DecodeError, Event, Record, TraceDump  # noqa: E402
from paff_host.vcd import write_vcd  # noqa: E402


def record_bytes(regions=2, flags=0b10, count=7, missed=1):
    data = bytearray()
    for n in range(regions):
        data += (100 + n).to_bytes(2, "little") + (200 + n).to_bytes(2, "little")
    data += bytes((2, flags)) + (5).to_bytes(2, "little") + count.to_bytes(4, "little")
    data += missed.to_bytes(2, "little") + (256).to_bytes(2, "little") + (64).to_bytes(2, "little")
    data += regions.to_bytes(2, "little") + (201).to_bytes(4, "little") + (401).to_bytes(4, "little")
    data += (123456).to_bytes(4, "little")
    return bytes(data)


class Records(unittest.TestCase):
    def test_fields(self):
        record = Record.parse(record_bytes())
        self.assertEqual((record.channel, record.decision, record.reference_valid, record.settings_set),
                         (2, 0, 1, 5))
        self.assertEqual((record.picture_count, record.missed, record.width, record.height, record.regions),
                         (7, 1, 256, 64, 2))
        self.assertEqual((record.s_frame, record.s_field, record.lane_cycles), (201, 401, 123456))
        self.assertEqual(record.costs, [(100, 200), (101, 201)])

    def test_bad_records(self):
        with self.assertRaises(DecodeError):
            Record.parse(record_bytes()[:-1])
        with self.assertRaises(DecodeError):
            Record.parse(record_bytes(flags=0b100))
        data = bytearray(record_bytes())
        data[8 + 14] = 3
        with self.assertRaises(DecodeError):
            Record.parse(bytes(data))

    def test_event(self):
        event = Event.parse(bytes((1, 3, 0x10, 0, 0, 0)))
        self.assertEqual((event.channel, event.name, event.picture_count), (1, "pause", 16))


class Trace(unittest.TestCase):
    def dump(self):
        vectors = [1 << 71 | 5 << 54 | 1 << 60 | 0xABC, 3 << 65 | 0x7FF << 38]
        payload = bytes((1,)) + (1).to_bytes(2, "little") + (2).to_bytes(2, "little")
        return payload + b"".join(vector.to_bytes(9, "little") for vector in vectors)

    def test_fields_cover_the_vector(self):
        bits = sorted(bit for _, low, width in TRACE_FIELDS for bit in range(low, low + width))
        self.assertEqual(bits, list(range(72)))

    def test_decode(self):
        dump = TraceDump.parse(self.dump())
        self.assertEqual((dump.lane, dump.trigger_index, len(dump.samples)), (1, 1, 2))
        first, second = dump.samples
        self.assertEqual((first["region_index"], first["slot"], first["picture_start"], first["cycle_count"]),
                         (0xABC, 5, 1, 64))
        self.assertEqual((second["block_cost"], second["cycle_count"]), (0x7FF, 3))

    def test_bad_dump(self):
        with self.assertRaises(DecodeError):
            TraceDump.parse(self.dump()[:-1])

    def test_vcd(self):
        with tempfile.TemporaryDirectory() as folder:
            path = pathlib.Path(folder) / "t.vcd"
            write_vcd(path, TraceDump.parse(self.dump()))
            text = path.read_text()
        for name, _, width in TRACE_FIELDS:
            self.assertIn(f" {width} ", text)
            self.assertIn(f" {name} $end", text)
        self.assertIn(" trigger $end", text)
        self.assertIn("#1\n", text)


if __name__ == "__main__":
    unittest.main()
