import math
import re
import unittest

from harness import (DEFAULT_TIMEOUT, WORK, HostTest, link, read_json, require_program, require_testbench,
                     run_program)

# trace vector of a lane (specification, Trace vector): low bit and width of each field
VECTOR = [(0, 12), (12, 6), (18, 5), (23, 5), (28, 5), (33, 5), (38, 16), (54, 5), (59, 1), (60, 1), (61, 1),
          (62, 1), (63, 1), (64, 1), (65, 7)]
CYCLE_FIELD = (65, 7)
DEPTH = 6144
SAMPLE_BYTES = 9
# one sample every core cycle, so the 7-bit cycle count steps by one from sample to sample
TRACE_STATUS = 0x0203


def decode(payload):
    """Header and field values of a dump payload (specification, Upload)."""
    lane, index, count = payload[0], int.from_bytes(payload[1:3], "little"), int.from_bytes(payload[3:5], "little")
    samples = []
    for at in range(5, len(payload), SAMPLE_BYTES):
        vector = int.from_bytes(payload[at:at + SAMPLE_BYTES], "little")
        samples.append([vector >> low & ((1 << width) - 1) for low, width in VECTOR])
    return lane, index, count, samples


def sample_list(value):
    return isinstance(value, list) and value and all(isinstance(item, dict) for item in value)


def dumps_in(document):
    """The dump objects of a JSON document: a dump, a list of dumps, or an object holding such a list."""
    if isinstance(document, list):
        return [item for item in document if isinstance(item, dict)]
    if any(sample_list(value) for value in document.values()):
        return [document]
    for value in document.values():
        if isinstance(value, list) and value and all(isinstance(item, dict) and
                                                     any(sample_list(v) for v in item.values()) for item in value):
            return value
    raise AssertionError(f"no dump with a sample list in JSON keys {sorted(document)}")


def samples_of(dump):
    keys = [key for key, value in dump.items() if sample_list(value)]
    if len(keys) != 1:
        raise AssertionError(f"dump has {len(keys)} sample lists ({keys})")
    return dump[keys[0]]


def header(dump, words, exclude=()):
    keys = [key for key, value in dump.items() if isinstance(value, int) and not isinstance(value, bool) and
            all(re.search(word, key, re.I) for word in words) and not any(re.search(w, key, re.I) for w in exclude)]
    if len(keys) != 1:
        raise AssertionError(f"no single header field named {words} in {sorted(dump)}")
    return dump[keys[0]]


def verdict(dump):
    keys = [key for key in dump if re.search(r"verdict", key, re.I)]
    if not keys:
        raise AssertionError(f"trace_expected.json dump has no verdict field ({sorted(dump)})")
    value = dump[keys[0]]
    return value is True or (isinstance(value, str) and value.lower() in ("pass", "passed", "ok", "match"))


def sequences(samples):
    fields = sorted(samples[0])
    return {field: [sample.get(field) for sample in samples] for field in fields}


def read_vcd(path):
    """Signals of a VCD file: name -> (width, [(time, value)])."""
    text = path.read_text()
    signals, codes = {}, {}
    for width, code, name in re.findall(r"\$var\s+\w+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[[^\]]*\])?\s+\$end", text):
        signals[name] = (int(width), [])
        codes.setdefault(code, []).append(name)
    body = text.split("$enddefinitions", 1)
    if len(body) != 2:
        raise AssertionError(f"{path}: no $enddefinitions")
    time = 0
    words = re.sub(r"\$(dumpvars|dumpall|dumpon|dumpoff|end)", " ", body[1]).split()
    at = 0
    while at < len(words):
        word = words[at]
        if word.startswith("#"):
            time = int(word[1:])
        elif word[0] in "bB":
            for name in codes.get(words[at + 1], []):
                signals[name][1].append((time, int(word[1:].replace("x", "0").replace("z", "0"), 2)))
            at += 1
        elif word[0] in "01xz":
            for name in codes.get(word[1:], []):
                signals[name][1].append((time, 1 if word[0] == "1" else 0))
        at += 1
    return signals


def vcd_samples(signals, count):
    """Per-sample values of every signal, samples spaced by the common step of the change times."""
    times = sorted({time for _, changes in signals.values() for time, _ in changes})
    if not times:
        raise AssertionError("VCD has no value changes")
    step = 0
    for earlier, later in zip(times, times[1:]):
        step = math.gcd(step, later - earlier)
    step = step or 1
    result = {}
    for name, (width, changes) in signals.items():
        values, current, at = [], None, 0
        for index in range(count):
            moment = times[0] + index * step
            while at < len(changes) and changes[at][0] <= moment:
                current = changes[at][1]
                at += 1
            values.append(current)
        result[name] = (width, values)
    return result


class TraceRun:
    """One trace command and what the testbench saw."""

    def __init__(self, name, lane, trigger, position):
        require_program()
        require_testbench()
        self.folder = WORK / name
        self.vcd = self.folder / "out" / "trace.vcd"
        arguments = ["--sim-log", self.folder / "sim", "trace", "--lane", lane, "--trigger", trigger]
        if position is not None:
            arguments += ["--position", position]
        self.run = run_program(name, arguments + ["--vcd", self.vcd])


class TraceChecks:
    lane = 0
    trigger_index = None

    def decoded(self):
        run = self.trace.run
        self.assertExit(run, 0, "trace without link faults")
        self.assertNoLinkErrors(run)
        dumps = run.transcript.dumps()
        self.assertEqual(len(dumps), 1, "dump packets with a good CRC on the link")
        return decode(dumps[0].payload)

    def check_dump(self):
        lane, index, count, raw = self.decoded()
        self.assertEqual(lane, self.lane, "lane in the dump header")
        self.assertEqual(count, len(raw))
        # the dump keeps up to P samples before the trigger, the trigger sample and 6,143 - P after it
        self.assertEqual(count, index + DEPTH - self.kept, f"sample count with the trigger at {index}")
        self.assertLessEqual(index, self.kept)
        if self.trigger_index is not None:
            self.assertEqual(index, self.trigger_index, "trigger index")
        cycles = [sample[VECTOR.index(CYCLE_FIELD)] for sample in raw]
        steps = [n for n in range(1, count) if cycles[n] != (cycles[n - 1] + 1) % 128]
        self.assertFalse(steps, f"cycle count does not step by one at samples {steps[:5]}")

        # the program's decoded samples: one field per vector field, each equal to a field of the raw dump
        program = read_json(self.trace.vcd.parent / (self.trace.vcd.name + ".json"))
        program_dumps = dumps_in(program)
        self.assertEqual(len(program_dumps), 1)
        mine = samples_of(program_dumps[0])
        self.assertEqual(len(mine), count, "samples in FILE.json")
        fields = sequences(mine)
        # a field that only numbers the samples is not a vector field
        fields = {name: values for name, values in fields.items()
                  if not (re.search(r"index|number", name, re.I) and not re.search(r"region", name, re.I) and
                          values == list(range(count)))}
        self.assertEqual(len(fields), len(VECTOR), f"fields of a sample in FILE.json: {sorted(fields)}")
        raw_fields = [[sample[n] for sample in raw] for n in range(len(VECTOR))]
        for name, values in fields.items():
            self.assertIn(values, raw_fields, f"FILE.json field {name} equals no field of the dump's vector")
        for n, (low, width) in enumerate(VECTOR):
            self.assertIn(raw_fields[n], list(fields.values()),
                          f"vector bits {low + width - 1}:{low} appear in no field of FILE.json")
        self.assertEqual(header(program_dumps[0], ["lane"]), lane)

        # against the testbench's own trace checker
        expected_dumps = dumps_in(read_json(self.trace.folder / "sim" / "trace_expected.json"))
        self.assertEqual(len(expected_dumps), 1, "dumps in trace_expected.json")
        expected = expected_dumps[0]
        self.assertTrue(verdict(expected), f"the testbench's trace checker failed the dump: {expected.get('verdict')}")
        # the header fields of the dump itself, not the cycles at which each side saw it
        # (a trigger index that the testbench cannot tell is left out)
        for words in (["lane"], ["trigger", "index"], ["count"]):
            keys = [key for key, value in expected.items() if all(re.search(w, key, re.I) for w in words) and
                    not re.search("at_most|cycle", key) and value is None]
            if not keys:
                self.assertEqual(header(program_dumps[0], words, ["at_most", "cycle"]),
                                 header(expected, words, ["at_most", "cycle"]), f"header field {' '.join(words)}")

        # predicted samples name their index in the dump where they do not cover every sample
        predicted = samples_of(expected)
        self.assertTrue(predicted, "trace_expected.json predicts no sample")
        differences = []
        for n, want in enumerate(predicted):
            at = want.get("index", n)
            if not 0 <= at < count:
                differences.append(f"predicted sample index {at} outside the dump of {count}")
                continue
            for key, value in want.items():
                if key != "index" and mine[at].get(key) != value:
                    differences.append(f"sample {at} {key}: program {mine[at].get(key)} testbench {value}")
        self.assertFalse(differences, "\n".join(differences[:10]))

        # the VCD file: a signal of the field's width for every vector field, the same values sample for
        # sample (a signal more, such as a trigger marker, is allowed)
        signals = vcd_samples(read_vcd(self.trace.vcd), count)
        for n, (low, width) in enumerate(VECTOR):
            self.assertTrue(any(w == width and v == raw_fields[n] for w, v in signals.values()),
                            f"no {width}-bit VCD signal carries vector bits {low + width - 1}:{low} "
                            f"(signals {sorted(signals)})")


class TraceAtOnceTest(HostTest, TraceChecks):
    kept = 0  # trigger 0 keeps no sample before the trigger, so the dump has 6,144 samples
    trigger_index = 0

    @classmethod
    def setUpClass(cls):
        cls.trace = TraceRun("trace_at_once", 0, "at-once", 6143)

    def test_dump_decodes_to_the_testbench_prediction(self):
        """at-once on lane 0: 6,144 samples, index 0, fields equal to the raw dump and trace_expected.json."""
        self.check_dump()

    def test_read_during_the_dump_is_answered_within_the_default_time_out(self):
        """A read sent while the 55,308-byte dump is on the link is answered after it, below 150,000 cycles."""
        lane, index, count, raw = self.decoded()
        transcript = self.trace.run.transcript
        dump = transcript.dumps()[0]
        # 5 + 9 x 6,144 = 55,301 payload bytes, and 7 more of sync, type, length and CRC (interface, Device packets)
        self.assertEqual(len(dump.payload), 55301)
        # bytes to the host at one every second cycle: 55,308 bytes take 110,616 fifo cycles (1.84 ms)
        # (the transcript sees bytes at the end of each run, so the span can be short by one run)
        self.assertGreaterEqual(dump.last_cycle - dump.first_cycle, 100000, "dump time on the link")
        during = [r for r in transcript.requests if dump.first_cycle <= r.cycle < dump.last_cycle]
        self.assertTrue(during, "the trace command sent no request while the dump was on the link, so the case "
                                "was not exercised")
        for item in during:
            self.assertIsNotNone(item.answer, f"request to 0x{item.address:04X} at cycle {item.cycle} unanswered")
            self.assertGreaterEqual(item.answer.first_cycle, dump.last_cycle,
                                    "an answer passed the dump, which goes out whole")
            self.assertLess(item.answer.last_cycle - item.cycle, DEFAULT_TIMEOUT)


class TraceRegionTest(HostTest, TraceChecks):
    lane = 2
    kept = 1000

    @classmethod
    def setUpClass(cls):
        cls.trace = TraceRun("trace_region", 2, "region=0", 1000)

    def test_region_trigger_on_lane_2_keeps_the_position(self):
        """region=0 with position 1,000 on lane 2: lane 2, index + 5,144 samples, region 0 first at the index."""
        self.check_dump()
        lane, index, count, raw = self.decoded()
        regions = [sample[0] for sample in raw]
        self.assertEqual(regions[index], 0, "trigger sample region index")
        self.assertNotIn(0, regions[:index], "a sample before the trigger already meets it")


if __name__ == "__main__":
    unittest.main()
