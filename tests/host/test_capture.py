import unittest

from harness import (EVENTS_HEADER, MODEL, WORK, HostTest, capture_records, first_difference, link, model_records,
                     packets_file, read_csv, require_case, run_program)

# The sources start once the SDRAM is initialized (25,000 memory cycles, 12,000 fifo cycles, interface
# document, Domain resets) and the capture's register writes are answered, so the port sees picture 0.
SOURCE_START = 30000

# 256 x 64: Wd 128, Hp 32, so N = (128 / 8) (32 / 16) = 32 regions and a record of 4 N + 28 = 156 bytes
# (specification, Result record)
REGIONS = 32
THREE_CASES = ("vertical_256x64", "edges_256x64", "r2_diagonal_256x64")


def check_sums(test, record):
    """S_frame and S_field add the region costs, and field pairs win when S_field < S_frame at weights 256."""
    where = f"channel {record['channel']} picture {record['picture_count']}"
    test.assertEqual(record["s_frame"], sum(frame for frame, _ in record["costs"]), f"{where}: S_frame")
    test.assertEqual(record["s_field"], sum(field for _, field in record["costs"]), f"{where}: S_field")
    test.assertEqual(record["decision"], int(record["s_field"] < record["s_frame"]), f"{where}: decision")


def check_against_model(test, run, case, folder, channel, records, analyzed):
    model = model_records(case, folder, analyzed, run.folder / f"model{channel}", channel)
    test.assertEqual(len(model), len(records))
    for index, (device, expected) in enumerate(zip(records, model)):
        difference = first_difference(device, expected)
        test.assertIsNone(difference, f"channel {channel} record {index} (picture {device['picture_count']}, "
                                      f"source {analyzed[index][0]}): {difference}")


def check_packets(test, run):
    """packets.bin holds the record packets that crossed the link, byte for byte, in order."""
    saved = [payload for kind, payload, state in packets_file(run.folder / "out" / "packets.bin")
             if kind == link.RECORD]
    sent = [p.payload for p in run.transcript.packets if p.kind == link.RECORD and p.crc == "good"]
    test.assertEqual(len(saved), len(sent), "record packets in packets.bin against the link")
    test.assertTrue(saved == sent, "a record packet in packets.bin differs from the bytes on the link")


def compare(test, run, case, folder, channel, count):
    result = run_program(f"{run.name}_compare{channel}",
                         ["compare", "--case", folder, "--capture", run.folder / "out", "--channel", channel,
                          "--model", MODEL], simulated=False, transport=[])
    test.assertExit(result, 0, f"compare of channel {channel} ({case}) must match")
    test.assertIn(f"MATCH channel {channel}: {count} records", result.stdout, result.describe())


class CaptureThreeChannelsTest(HostTest):
    def test_short_capture_matches_the_model_on_three_channels(self):
        """Six pictures of three sequences: counts 0 to 5, no miss, 32 regions, set 1, model and compare agree."""
        folders = [require_case(case) for case in THREE_CASES]
        video = []
        for channel, folder in enumerate(folders):
            video += ["--video", f"{channel}={folder},enable-at={SOURCE_START}"]
        run = run_program("capture3", video + ["--sim-log", WORK / "capture3" / "sim",
                                               "capture", "--out", WORK / "capture3" / "out", "--channels", "0,1,2",
                                               "--format", "256,64", "--pictures", 6])
        self.assertExit(run, 0, "capture without link faults")
        self.assertNoLinkErrors(run)

        records = capture_records(run.folder / "out")
        for channel, (case, folder) in enumerate(zip(THREE_CASES, folders)):
            mine = [r for r in records if r["channel"] == channel]
            # analyzed.txt of the case: source k at picture count k with no miss, k = 0 to 5
            self.assertEqual([(r["picture_count"], r["missed"]) for r in mine], [(k, 0) for k in range(6)],
                             f"channel {channel} records")
            for record in mine:
                self.assertEqual((record["width"], record["height"], record["regions"]), (256, 64, REGIONS))
                self.assertEqual(len(record["costs"]), REGIONS)
                # one settings commit by capture makes the pending and then the active set number 1
                self.assertEqual(record["settings_set"], 1, f"channel {channel} set number")
            self.assertEqual([r["reference_valid"] for r in mine], [0, 1, 1, 1, 1, 1],
                             "reference valid in every record after the first (specification, Costs and decision)")

        events = read_csv(run.folder / "out" / "events.csv", EVENTS_HEADER)
        for channel in range(3):
            self.assertTrue([e for e in events if e["channel"] == str(channel) and e["event"] == "lock"
                             and e["code"] == "2"], f"no lock event of channel {channel}")
            # a sequence that does not loop stops after its last picture, which may raise a source loss
            early = [e for e in events if e["channel"] == str(channel) and e["code"] == "1" and
                     int(e["picture_count"]) < 5]
            self.assertFalse(early, f"source loss of channel {channel} inside the sequence")
        self.assertTrue((run.folder / "out" / "summary.txt").is_file(), "summary.txt was not written")
        check_packets(self, run)
        for channel, (case, folder) in enumerate(zip(THREE_CASES, folders)):
            compare(self, run, case, folder, channel, 6)
        for channel, (case, folder) in enumerate(zip(THREE_CASES, folders)):
            mine = [r for r in records if r["channel"] == channel]
            for record in mine:
                check_sums(self, record)
            check_against_model(self, run, case, folder, channel, mine, [(k, k, 0) for k in range(6)])


# Picture period of the sources at 256 x 64: 1.5 times the search time of 32 regions at 624 core cycles
# (testbench, Video sources), 29,952 core cycles or 599 us, 35,942 fifo cycles. With the lane held off, the
# ring of 21 slots takes pictures 0 to 20 and the start of picture 21 finds no free slot (specification, Ring),
# so the pause event carries count 21. The lane is enabled 24.5 periods after the source starts, three
# periods after that start, which leaves 16 % for a longer period. A lane picture takes 32 x 624 + 2,167
# core cycles (443 us, interface document, Global registers), faster than the port, so the ring drains,
# capture resumes once RING_RESUME (2 after reset) slots are free, and the 22nd record is the first with
# a missed count. 23 records end the run at about 1.5 M fifo cycles (25 ms).
PERIOD = 35942
RING_SLOTS = 21
LANE_ENABLE = SOURCE_START + int(24.5 * PERIOD)
LOOP_START = 3
LOOP_CASE = "vertical_256x64"
LOOP_LENGTH = 6


class RingPauseTest(HostTest):
    def test_looping_source_with_a_late_lane_pauses_and_compares(self):
        """Loop from picture 3, lane late: pause at count 21, resume, missed counts, model and compare agree."""
        folder = require_case(LOOP_CASE)
        run = run_program("ring_pause", ["--video", f"0={folder},start={LOOP_START},loop,enable-at={SOURCE_START}",
                                         "--sim-log", WORK / "ring_pause" / "sim",
                                         "capture", "--out", WORK / "ring_pause" / "out", "--channels", "0",
                                         "--format", "256,64", "--lane-enable-at", f"0={LANE_ENABLE}",
                                         "--pictures", 23])
        self.assertExit(run, 0, "capture without link faults")
        self.assertNoLinkErrors(run)

        records = [r for r in capture_records(run.folder / "out") if r["channel"] == 0]
        events = [e for e in read_csv(run.folder / "out" / "events.csv", EVENTS_HEADER) if e["channel"] == "0"]
        timing = ", ".join(f"{r['picture_count']}@{r['fifo_cycle']}" for r in records[:4])
        self.assertGreaterEqual(len(records), 23, f"records (count@fifo cycle: {timing})")
        records = records[:23]

        # pause and resume alternate, starting with a pause (interface document, Events)
        ring = [(e["event"], int(e["code"]), int(e["picture_count"])) for e in events if e["code"] in ("3", "4")]
        self.assertTrue(ring, f"no pause event; first records {timing}, lane enabled at {LANE_ENABLE}")
        self.assertEqual([kind for kind, _, _ in ring], [("pause", "resume")[n % 2] for n in range(len(ring))])
        self.assertEqual(ring[0][1:], (3, RING_SLOTS), "pause event code and picture count")
        self.assertGreaterEqual(len(ring), 2, "no resume event")
        resumed = ring[1][2]
        self.assertEqual(ring[1][1], 4)
        self.assertGreater(resumed, RING_SLOTS)

        # the ring's pictures, then the granted one with every skipped start counted (interface document, Records)
        expected = [(k, 0) for k in range(RING_SLOTS)] + [(resumed, resumed - RING_SLOTS), (resumed + 1, 0)]
        self.assertEqual([(r["picture_count"], r["missed"]) for r in records], expected)
        for before, after in zip(records, records[1:]):
            self.assertEqual(after["picture_count"] - before["picture_count"] - 1, after["missed"])
        self.assertEqual(records[0]["reference_valid"], 0)
        self.assertTrue(all(r["reference_valid"] for r in records[1:]))
        for record in records:
            check_sums(self, record)

        # count k of the port is source picture (3 + k) mod 6 of the looping sequence
        analyzed = [((LOOP_START + r["picture_count"]) % LOOP_LENGTH, r["picture_count"], r["missed"])
                    for r in records]
        check_against_model(self, run, LOOP_CASE, folder, 0, records, analyzed)
        check_packets(self, run)
        compare(self, run, LOOP_CASE, folder, 0, len(capture_records(run.folder / "out")))


if __name__ == "__main__":
    unittest.main()
