import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from paff_host import framing  # noqa: E402


def packet(kind, payload, aborted=False):
    body = bytes((kind,)) + len(payload).to_bytes(2, "little") + payload
    crc = framing.crc16(body) ^ (0xFFFF if aborted else 0)
    return framing.SYNC + body + crc.to_bytes(2, "little")


ANSWER = packet(framing.ANSWER, bytes((7, 1, 0x04, 0x00, 1, 2, 3, 4)))
EVENT = packet(framing.EVENT, bytes((1, 2, 9, 0, 0, 0)))


class Crc(unittest.TestCase):
    def test_check_value(self):
        # CRC-16 with polynomial 0x1021, initial 0xFFFF, no reflection, no final XOR
        self.assertEqual(framing.crc16(b"123456789"), 0x29B1)

    def test_request_layout(self):
        data = framing.request(framing.WRITE, 0x12, 0x0104, 0xAABBCCDD)
        self.assertEqual(len(data), 12)
        self.assertEqual(data[:6], bytes((0xA5, 0x5A, 0x01, 0x12, 0x04, 0x01)))
        self.assertEqual(data[6:10], bytes((0xDD, 0xCC, 0xBB, 0xAA)))
        self.assertEqual(int.from_bytes(data[10:], "little"), framing.crc16(data[2:10]))


class Parser(unittest.TestCase):
    def test_byte_by_byte(self):
        parser = framing.PacketParser()
        packets = []
        for byte in ANSWER + EVENT:
            packets += parser.feed(bytes((byte,)))
        self.assertEqual([p.type for p in packets], [framing.ANSWER, framing.EVENT])
        self.assertEqual(framing.Answer.parse(packets[0].payload),
                         framing.Answer(7, 1, 0x0004, 0x04030201))
        self.assertEqual(packets[1].raw, EVENT)

    def test_needed(self):
        parser = framing.PacketParser()
        parser.feed(ANSWER[:6])
        self.assertEqual(parser.needed(), len(ANSWER) - 6)

    def test_aborted(self):
        parser = framing.PacketParser()
        packets = parser.feed(packet(framing.RECORD, bytes(32), aborted=True) + ANSWER)
        self.assertTrue(packets[0].aborted)
        self.assertFalse(packets[1].aborted)

    def test_crc_failure_resumes_after_the_sync(self):
        bad = bytearray(EVENT)
        bad[7] ^= 1
        parser = framing.PacketParser()
        packets = parser.feed(b"\x00\x11" + bytes(bad) + ANSWER)
        self.assertEqual([p.type for p in packets], [framing.ANSWER])
        self.assertEqual(parser.crc_failures, 1)

    def test_cut_packet_is_given_up_at_a_whole_packet(self):
        dump = packet(framing.TRACE_DUMP, bytes(5 + 9 * 100))
        parser = framing.PacketParser()
        packets = parser.feed(dump[:200] + ANSWER)
        self.assertEqual([p.type for p in packets], [framing.ANSWER])
        self.assertEqual(parser.cut_packets, 1)

    def test_long_packet_waits_for_its_bytes(self):
        dump = packet(framing.TRACE_DUMP, bytes(5 + 9 * 100))
        parser = framing.PacketParser()
        self.assertEqual(parser.feed(dump[:300]), [])
        self.assertEqual(len(parser.feed(dump[300:])), 1)
        self.assertEqual(parser.cut_packets, 0)

    def test_implausible_header_is_skipped(self):
        parser = framing.PacketParser()
        packets = parser.feed(b"\xa5\x5a\x81\x09\x00" + ANSWER)
        self.assertEqual(len(packets), 1)


if __name__ == "__main__":
    unittest.main()
