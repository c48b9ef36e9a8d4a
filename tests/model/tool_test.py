#!/usr/bin/env python3
import pathlib
import struct
import subprocess
import sys
import tempfile

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent.parent
MODEL = sys.argv[1]
CASE = REPOSITORY / "tests" / "cases" / "source_clock_256x64.case"
passed = failed = 0


def check(name, condition, detail=""):
    global passed, failed
    print(f"{'pass' if condition else 'FAIL'} {name}")
    if not condition:
        print(detail)
    passed += condition
    failed += not condition


def run(*arguments):
    return subprocess.run([MODEL, *map(str, arguments)], capture_output=True, text=True)


def read_records(path):
    data = path.read_bytes()
    records = []
    while data:
        (length,) = struct.unpack_from("<I", data)
        records.append(bytearray(data[4:4 + length]))
        data = data[4 + length:]
    return records


def write_records(path, records):
    path.write_bytes(b"".join(struct.pack("<I", len(record)) + bytes(record) for record in records))


with tempfile.TemporaryDirectory() as scratch:
    scratch = pathlib.Path(scratch)
    subprocess.run([sys.executable, REPOSITORY / "tools" / "seqgen.py", "--case", CASE, "--out", scratch],
                   check=True, capture_output=True)
    pictures = scratch / CASE.stem
    expected = scratch / "expected.records"
    result = run("--case", CASE, "--pictures", pictures, "--out", expected)
    check("model run", result.returncode == 0 and "7 records" in result.stdout, result.stdout + result.stderr)
    records = read_records(expected)
    check("record lengths", len(records) == 7 and all(len(record) == 4 * 32 + 28 for record in records))
    trailer = 4 * 32
    check("recorded counts", [struct.unpack_from("<IH", record, trailer + 4) for record in records] ==
          [(0, 0), (1, 0), (3, 1), (4, 0), (5, 0), (6, 0), (7, 0)])

    # the cycle count is the device's own
    device = scratch / "device.records"
    for record in records:
        struct.pack_into("<I", record, trailer + 24, 123456)
    write_records(device, records)
    result = run("--expected", expected, "--compare", device)
    check("identical records match", result.returncode == 0 and "7 records match" in result.stdout,
          result.stdout + result.stderr)

    records[2][4 * 5] ^= 1
    write_records(device, records)
    result = run("--case", CASE, "--pictures", pictures, "--compare", device)
    check("wrong region cost found", result.returncode == 1 and "record 2: region 5 frame cost" in result.stdout
          and "region 5 (rx 5, by 0)" in result.stdout, result.stdout + result.stderr)
    records[2][4 * 5] ^= 1

    records[4][trailer + 1] ^= 1
    write_records(device, records)
    result = run("--expected", expected, "--compare", device)
    check("wrong decision found", result.returncode == 1 and "record 4: decision" in result.stdout,
          result.stdout + result.stderr)
    records[4][trailer + 1] ^= 1

    write_records(device, records[:-1])
    result = run("--expected", expected, "--compare", device)
    check("missing record found", result.returncode == 1 and "record 6: missing" in result.stdout,
          result.stdout + result.stderr)

    write_records(device, records + [records[0]])
    check("surplus record found", run("--expected", expected, "--compare", device).returncode == 1)

    device.write_bytes(expected.read_bytes()[:-3])
    result = run("--expected", expected, "--compare", device)
    check("cut file refused", result.returncode == 2 and "ends inside record 6" in result.stderr,
          result.stdout + result.stderr)

    result = run("--case", CASE, "--pictures", pictures, "--region", 3, 15, 1)
    check("region dump", result.returncode == 0 and "region 31 (rx 15, by 1)" in result.stdout
          and "  B  predictor" in result.stdout, result.stdout + result.stderr)
    check("region outside refused", run("--case", CASE, "--pictures", pictures, "--region", 3, 16, 0).returncode == 2)

print(f"tool: {passed} passed, {failed} failed")
sys.exit(1 if failed or not passed else 0)
