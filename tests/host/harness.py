import csv
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time
import unittest

sys.dont_write_bytecode = True
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import link  # noqa: E402

REPOSITORY = HERE.parent.parent


def setting(name, default):
    return pathlib.Path(os.environ.get(name) or default).resolve()


PROGRAM = setting("PAFF_HOST_PROGRAM", REPOSITORY / "host" / "paff-host")
TESTBENCH = setting("PAFF_HOST_TB", REPOSITORY / "build" / "tb" / "device" / "tb")
CASES = setting("PAFF_HOST_CASES", REPOSITORY / "build" / "cases")
MODEL = setting("PAFF_HOST_MODEL", REPOSITORY / "build" / "model" / "paff_model")
WORK = setting("PAFF_HOST_WORK", REPOSITORY / "build" / "host-test")
INTERFACE = setting("PAFF_HOST_INTERFACE", REPOSITORY / "doc" / "interface.rst")
PLANT = os.environ.get("PAFF_HOST_PLANT", "")

# the longest a single program run may take in wall time before the test gives up on it
WALL_LIMIT = float(os.environ.get("PAFF_HOST_WALL_LIMIT", "900"))

# contract figures
DEFAULT_TIMEOUT = 150000
FIFO_HZ = 60e6
LINK_LINE = re.compile(r"^paff-host: link: ", re.M)


class Run:
    def __init__(self, name, arguments, folder, returncode, stdout, stderr, seconds, transcript_path):
        self.name = name
        self.arguments = arguments
        self.folder = folder
        self.returncode = returncode
        self.stdout = stdout
        self.stderr = stderr
        self.seconds = seconds
        self.transcript_path = transcript_path
        self._transcript = None

    @property
    def transcript(self):
        if self._transcript is None:
            if not self.transcript_path or not self.transcript_path.exists():
                raise AssertionError(f"{self.name}: the relay wrote no transcript ({self.transcript_path}), "
                                     "so the program never reached the simulated device")
            self._transcript = link.load_transcript(self.transcript_path)
        return self._transcript

    def describe(self):
        tail = "\n".join((self.stderr.strip().splitlines() or ["(nothing)"])[-12:])
        out = "\n".join((self.stdout.strip().splitlines() or ["(nothing)"])[-12:])
        return (f"{self.name}: exit {self.returncode} after {self.seconds:.1f} s\n"
                f"command: {' '.join(shlex.quote(str(a)) for a in self.arguments)}\n"
                f"stdout (last lines):\n{out}\nstderr (last lines):\n{tail}\nfolder: {self.folder}")

    def link_lines(self):
        return [line for line in self.stderr.splitlines() if line.startswith("paff-host: link: ")]


def require_program():
    if not PROGRAM.is_file():
        raise AssertionError(f"host program {PROGRAM} does not exist (give HOST_PROGRAM=... to make host-test)")


def require_testbench():
    if not (TESTBENCH.is_file() and os.access(TESTBENCH, os.X_OK)):
        raise AssertionError(f"testbench {TESTBENCH} does not exist or is not executable "
                             "(make tb-build, or give HOST_TB=... to make host-test)")


def require_case(name):
    folder = CASES / name
    if not (folder / "pictures.raw").is_file():
        raise AssertionError(f"generated case {folder} is missing (make cases, or give HOST_CASES=...)")
    return folder


def relay_wrapper(folder, plant="", resend_after=DEFAULT_TIMEOUT):
    transcript = folder / "transcript.jsonl"
    wrapper = folder / "testbench"
    options = [sys.executable, str(HERE / "serve_relay.py"), "--testbench", str(TESTBENCH),
               "--transcript", str(transcript), "--resend-after", str(resend_after)]
    if plant:
        options += ["--plant", plant]
    wrapper.write_text("#!/bin/sh\nexec " + " ".join(shlex.quote(o) for o in options) + ' -- "$@"\n')
    wrapper.chmod(0o755)
    return wrapper, transcript


def run_program(name, arguments, simulated=True, relay=True, plant=None, resend_after=DEFAULT_TIMEOUT,
                transport=None, wall_limit=None):
    """Run the host program once; `arguments` follow the transport option."""
    folder = WORK / name
    if folder.exists():
        for path in sorted(folder.rglob("*"), reverse=True):
            path.unlink() if path.is_file() or path.is_symlink() else path.rmdir()
    folder.mkdir(parents=True, exist_ok=True)
    for part in ("sim", "out"):
        (folder / part).mkdir()
    plant = PLANT if plant is None else plant
    transcript = None
    if transport is None and simulated:
        if relay:
            testbench, transcript = relay_wrapper(folder, plant, resend_after)
        else:
            testbench = TESTBENCH
        transport = ["--sim", str(testbench)]
    command = [sys.executable, str(PROGRAM)] + list(transport or []) + [str(a) for a in arguments]
    environment = dict(os.environ, PYTHONDONTWRITEBYTECODE="1")
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, env=environment,
                                timeout=wall_limit or WALL_LIMIT)
        returncode, stdout, stderr = result.returncode, result.stdout, result.stderr
    except subprocess.TimeoutExpired as expired:
        returncode = None
        stdout = expired.stdout.decode() if isinstance(expired.stdout, bytes) else expired.stdout or ""
        stderr = (expired.stderr.decode() if isinstance(expired.stderr, bytes) else expired.stderr or "")
        stderr += f"\n(test harness: no exit within {wall_limit or WALL_LIMIT:.0f} s of wall time, killed)"
    seconds = time.monotonic() - started
    (folder / "stdout.txt").write_text(stdout)
    (folder / "stderr.txt").write_text(stderr)
    return Run(name, command, folder, returncode, stdout, stderr, seconds, transcript)


def read_csv(path, header=None):
    if not path.is_file():
        raise AssertionError(f"{path} was not written")
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows:
        raise AssertionError(f"{path} is empty, not even a header")
    if header is not None and rows[0] != header:
        raise AssertionError(f"{path} header is {','.join(rows[0])}, the contract gives {','.join(header)}")
    names = [name.strip() for name in rows[0]]
    return [dict(zip(names, (value.strip() for value in row))) for row in rows[1:] if row]


def number(text):
    return int(str(text).strip(), 0)


def read_json(path):
    if not path.is_file():
        raise AssertionError(f"{path} was not written")
    with open(path) as stream:
        return json.load(stream)


def register_tables(path=INTERFACE):
    """Every register of the interface document's register tables: address -> (name, access, reset)."""
    sections = {"Global registers": None, "Memory registers": None, "Channel registers": "channel",
                "Trace registers": None, "Host link registers": None}
    lines = path.read_text().splitlines()
    registers = {}
    found = set()
    section = None
    row = re.compile(r"^(0x[0-9A-Fa-f]+)\s+``([A-Z0-9_]+)``\s+(RO|RW|WO)\s+(\S+)")
    for index, line in enumerate(lines):
        if index + 1 < len(lines) and set(lines[index + 1]) == {"~"} and len(lines[index + 1]) == len(line):
            section = line.strip() if line.strip() in sections else None
            continue
        if section is None:
            continue
        match = row.match(line)
        if not match:
            continue
        found.add(section)
        offset, name, access, reset = match.groups()
        reset = None if reset == "live" else number(reset)
        if sections[section] == "channel":
            for channel in range(3):
                registers[0x0100 + 0x40 * channel + number(offset)] = (f"CH{channel}.{name}", access, reset)
        else:
            registers[number(offset)] = (name, access, reset)
    missing = set(sections) - found
    if missing:
        raise AssertionError(f"{path}: no register rows found under {', '.join(sorted(missing))}")
    return registers


def names_to_addresses(path=INTERFACE):
    return {name: address for address, (name, _, _) in register_tables(path).items()}


class HostTest(unittest.TestCase):
    maxDiff = 4000

    needs_testbench = True

    def setUp(self):
        require_program()
        if self.needs_testbench:
            require_testbench()
        self.started = time.monotonic()

    def tearDown(self):
        print(f"time {self.id()} {time.monotonic() - self.started:.1f} s", file=sys.stderr, flush=True)

    def assertExit(self, run, code, why):
        if run.returncode != code:
            self.fail(f"exit {run.returncode}, expected {code} ({why})\n{run.describe()}")

    def assertNoLinkErrors(self, run):
        lines = run.link_lines()
        if lines:
            self.fail(f"link errors reported where none may occur:\n" + "\n".join(lines) + "\n" + run.describe())


def parse_record(data):
    """A result record (specification, Result record), from its bytes."""
    if len(data) < 28 or len(data) % 4:
        raise AssertionError(f"record of {len(data)} bytes")
    regions = (len(data) - 28) // 4
    tail = data[4 * regions:]
    field = lambda at, size: int.from_bytes(tail[at:at + size], "little")  # noqa: E731
    record = {
        "channel": tail[0],
        "decision": tail[1] & 1,
        "reference_valid": tail[1] >> 1 & 1,
        "settings_set": field(2, 2),
        "picture_count": field(4, 4),
        "missed": field(8, 2),
        "width": field(10, 2),
        "height": field(12, 2),
        "regions": field(14, 2),
        "s_frame": field(16, 4),
        "s_field": field(20, 4),
        "lane_cycles": field(24, 4),
        "costs": [(int.from_bytes(data[4 * n:4 * n + 2], "little"), int.from_bytes(data[4 * n + 2:4 * n + 4], "little"))
                  for n in range(regions)],
    }
    if record["regions"] != regions:
        raise AssertionError(f"record says {record['regions']} regions in {len(data)} bytes")
    return record


def read_records_file(path):
    data = path.read_bytes()
    records = []
    at = 0
    while at < len(data):
        size = int.from_bytes(data[at:at + 4], "little")
        records.append(parse_record(data[at + 4:at + 4 + size]))
        at += 4 + size
    return records


def model_case_copy(case_name, folder):
    """The committed case file without the testbench keys, which the model does not read."""
    source = REPOSITORY / "tests" / "cases" / f"{case_name}.case"
    kept = []
    for line in source.read_text().splitlines():
        words = line.split("#", 1)[0].split()
        kept.append("" if words and words[0] in ("range", "decision", "clamp") else line)
    copy = folder / source.name
    copy.write_text("\n".join(kept) + "\n")
    return copy


def model_records(case_name, case_folder, analyzed, folder, channel, release=2):
    """Run the model on exactly the listed pictures: (source picture, picture count, missed) each."""
    folder.mkdir(parents=True, exist_ok=True)
    pictures = folder / "pictures"
    pictures.mkdir(exist_ok=True)
    raw = pictures / "pictures.raw"
    if not raw.exists():
        raw.symlink_to(case_folder / "pictures.raw")
    (pictures / "analyzed.txt").write_text("# analyzed pictures of the capture: source, picture count, missed\n" +
                                           "".join(f"{s} {c} {m}\n" for s, c, m in analyzed))
    if not MODEL.is_file():
        raise AssertionError(f"model {MODEL} does not exist (make model-test, or give HOST_MODEL=...)")
    out = folder / f"model_channel{channel}.records"
    result = subprocess.run([str(MODEL), "--case", str(model_case_copy(case_name, folder)), "--pictures", str(pictures),
                             "--channel", str(channel), "--release", str(release), "--out", str(out)],
                            capture_output=True, text=True)
    if result.returncode:
        raise AssertionError(f"model failed ({result.returncode}): {result.stderr.strip()}")
    return read_records_file(out)


def capture_records(folder):
    """pictures.csv and blocks.csv of a capture, one dictionary per record."""
    pictures = read_csv(folder / "pictures.csv", PICTURES_HEADER)
    blocks = read_csv(folder / "blocks.csv", BLOCKS_HEADER)
    records = []
    for row in pictures:
        record = {key: number(value) for key, value in row.items()}
        record["costs"] = []
        records.append(record)
    index = {}
    for record in records:
        key = (record["channel"], record["picture_count"])
        if key in index:
            raise AssertionError(f"pictures.csv has two records of channel {key[0]} with picture count {key[1]}")
        index[key] = record
    for row in blocks:
        key = (number(row["channel"]), number(row["picture_count"]))
        if key not in index:
            raise AssertionError(f"blocks.csv row of channel {key[0]} picture {key[1]} has no record in pictures.csv")
        costs = index[key]["costs"]
        if number(row["region"]) != len(costs):
            raise AssertionError(f"blocks.csv channel {key[0]} picture {key[1]}: region {row['region']} "
                                 f"where {len(costs)} was due")
        costs.append((number(row["frame_cost"]), number(row["field_cost"])))
    return records


PICTURES_HEADER = ["channel", "picture_count", "missed", "reference_valid", "decision", "settings_set", "width",
                   "height", "regions", "s_frame", "s_field", "lane_cycles", "fifo_cycle"]
BLOCKS_HEADER = ["channel", "picture_count", "region", "frame_cost", "field_cost"]
EVENTS_HEADER = ["fifo_cycle", "channel", "code", "event", "picture_count"]
MODEL_FIELDS = ["channel", "picture_count", "missed", "reference_valid", "decision", "width", "height", "regions",
                "s_frame", "s_field", "costs"]


def first_difference(device, model):
    for key in MODEL_FIELDS:
        if key == "costs":
            for region, (mine, theirs) in enumerate(zip(device["costs"], model["costs"])):
                if mine != theirs:
                    return f"region {region} frame and field cost device {mine} model {theirs}"
            if len(device["costs"]) != len(model["costs"]):
                return f"{len(device['costs'])} regions against {len(model['costs'])}"
        elif device[key] != model[key]:
            return f"{key} device {device[key]} model {model[key]}"
    return None


def packets_file(path):
    """Device packets of packets.bin: (type, payload, crc state)."""
    if not path.is_file():
        raise AssertionError(f"{path} was not written")
    data = path.read_bytes()
    packets = []
    at = 0
    while at + 5 <= len(data):
        if data[at:at + 2] != link.SYNC:
            raise AssertionError(f"{path}: byte {at} does not start a packet (0x{data[at]:02x})")
        size = int.from_bytes(data[at + 3:at + 5], "little")
        body = data[at + 2:at + 5 + size]
        received = int.from_bytes(data[at + 5 + size:at + 7 + size], "little")
        state = "good" if received == link.crc16(body) else "inverted" if received == link.crc16(body) ^ 0xFFFF \
            else "bad"
        packets.append((data[at + 2], bytes(body[3:]), state))
        at += 7 + size
    if at != len(data):
        raise AssertionError(f"{path}: {len(data) - at} bytes after the last whole packet")
    return packets
