#!/usr/bin/env python3
"""Generate the interlaced test sequences of tests/cases and the list of pictures a correct device records."""

import argparse
import pathlib
import subprocess
import sys
import tempfile

import numpy as np

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
SHORT_PIXELS = 65536
TESTBENCH_KEYS = ("range", "decision", "clamp")
SCENES = {"static": (0, 0), "vertical": (1, 1), "pan": (1, 2), "cut": (2, 2), "edges": (1, 1), "diagonal": (2, 2),
          "fields": (2, 2)}

# captured lines a picture that the R1 frame search (+/-8 decimated frame rows) cannot follow and R2 (+/-12) can
R2_ONLY_LINES = (18, 24)
# captured columns a field time within the horizontal range of both builds (+/-8 decimated columns a picture)
COLUMNS_PER_FIELD = 8


class CaseError(Exception):
    pass


def read_case(path):
    case = {"name": path.stem, "seed": 1, "events": [], "settings": False, "range": None, "decisions": {},
            "clamps": set()}
    for number, text in enumerate(path.read_text().splitlines(), 1):
        words = text.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        key, values = words[0], words[1:]

        def integers(count, low, high):
            if len(values) != count:
                raise CaseError(f"{where}: {key} takes {count} values, not {len(values)}")
            try:
                numbers = [int(value) for value in values]
            except ValueError:
                raise CaseError(f"{where}: {key} takes integers") from None
            for value in numbers:
                if not low <= value <= high:
                    raise CaseError(f"{where}: {value} is outside {low} to {high}")
            return numbers

        if key == "size":
            case["width"], case["height"] = integers(2, 64, 1920)
            if case["width"] % 128 or not 256 <= case["width"] <= 1920:
                raise CaseError(f"{where}: width must be a multiple of 128 from 256 to 1920")
            if case["height"] % 4 or not 64 <= case["height"] <= 1080:
                raise CaseError(f"{where}: height must be a multiple of 4 from 64 to 1080")
        elif key == "pictures":
            (case["pictures"],) = integers(1, 1, 100000)
        elif key == "scene":
            if not values or values[0] not in SCENES:
                raise CaseError(f"{where}: scene must be one of {', '.join(SCENES)}")
            fewest, most = SCENES[values[0]]
            if not fewest <= len(values) - 1 <= most:
                raise CaseError(f"{where}: scene {values[0]} takes {fewest} to {most} values")
            try:
                case["scene"] = (values[0], [int(value) for value in values[1:]])
            except ValueError:
                raise CaseError(f"{where}: scene values are integers") from None
        elif key == "seed":
            (case["seed"],) = integers(1, 0, 0x7FFFFFFF)
        elif key in ("h_taps", "v_taps"):
            integers(4, -128, 127)
            case["settings"] = True
        elif key == "lambda":
            integers(1, 0, 255)
            case["settings"] = True
        elif key == "weights":
            integers(2, 0, 65535)
            case["settings"] = True
        elif key == "loss":
            if len(values) != 4 or values[3] not in ("clock", "sync"):
                raise CaseError(f"{where}: loss takes PICTURE FIELD LINE clock|sync")
            values = values[:3]
            picture, field, line = integers(3, 0, 100000)
            case["events"].append(("loss", picture, field, line, words[4]))
        elif key == "return":
            if len(values) == 2 and values[1] == "start":
                values = values[:1]
                (picture,) = integers(1, 0, 100000)
                case["events"].append(("return", picture, 1, None, None))
            else:
                picture, field, line = integers(3, 0, 100000)
                case["events"].append(("return", picture, field, line, None))
        elif key == "range":
            if values != ["R2"]:
                raise CaseError(f"{where}: range takes R2")
            case["range"] = "R2"
        elif key == "decision":
            if len(values) != 2 or values[0] not in ("R1", "R2") or values[1] not in ("frame", "field"):
                raise CaseError(f"{where}: decision takes R1|R2 frame|field")
            case["decisions"][values[0]] = values[1]
        elif key == "clamp":
            if not values or any(value not in ("first", "last") for value in values):
                raise CaseError(f"{where}: clamp takes first, last or both")
            case["clamps"].update(values)
        else:
            raise CaseError(f"{where}: unknown key '{key}'")

    for key in ("width", "pictures", "scene"):
        if key not in case:
            raise CaseError(f"{path}: no {'size' if key == 'width' else key} line")

    if case["range"]:
        check_r2_motion(case, path)
    elif case["clamps"]:
        raise CaseError(f"{path}: clamp needs range R2")

    field_lines = case["height"] // 2
    previous = -1
    for number, (kind, picture, field, line, _) in enumerate(case["events"]):
        if (kind == "loss") != (number % 2 == 0):
            raise CaseError(f"{path}: source events must alternate loss and return, starting with loss")
        if picture >= case["pictures"]:
            raise CaseError(f"{path}: source event beyond the last picture")
        if field not in (1, 2) or (line is not None and line > field_lines):
            raise CaseError(f"{path}: source event outside the picture")
        if position(case, picture, field, line) < previous:
            raise CaseError(f"{path}: source events out of order")
        previous = position(case, picture, field, line)
    return case


# an R2-only sequence moves 18 to 24 captured lines a picture, 9 to 12 decimated frame rows, and stays within
# the horizontal range
def check_r2_motion(case, path):
    name, parameters = case["scene"]
    if name in ("vertical", "edges", "diagonal"):
        lines = 2 * abs(parameters[0])
    elif name == "fields":
        lines = abs(parameters[0])
    else:
        raise CaseError(f"{path}: range R2 needs vertical motion, scene {name} has none")
    low, high = R2_ONLY_LINES
    if not low <= lines <= high:
        raise CaseError(f"{path}: range R2 needs {low} to {high} captured lines a picture, scene {name} moves {lines}")
    if name == "diagonal" and abs(parameters[1]) > COLUMNS_PER_FIELD:
        raise CaseError(f"{path}: range R2 keeps within {COLUMNS_PER_FIELD} columns a field time")


# each field takes one slot for its VSYNC, one per active line and one for the blanking after its last line
def position(case, picture, field, line):
    field_slots = case["height"] // 2 + 2
    start = (2 * picture + field - 1) * field_slots
    return start if line is None else start + 1 + line


def source_stream(case):
    field_lines = case["height"] // 2
    cuts = []
    events = case["events"]
    for number in range(0, len(events), 2):
        loss = events[number]
        end = None
        if number + 1 < len(events):
            end = position(case, *events[number + 1][1:4])
        cuts.append((position(case, *loss[1:4]), end, loss[4]))

    def delivered(slot):
        return not any(start <= slot and (end is None or slot < end) for start, end, _ in cuts)

    starts = {start: mode for start, _, mode in cuts}
    for picture in range(case["pictures"]):
        for field in (1, 2):
            first = position(case, picture, field, None)
            for slot in range(first, first + field_lines + 2):
                if starts.get(slot) == "clock":
                    yield ("stop",)
                if not delivered(slot):
                    continue
                if slot == first:
                    yield ("vsync", picture, field)
                elif slot <= first + field_lines:
                    yield ("line", picture, field, slot - first - 1)


# the port's picture tracking over the source stream, giving source, picture count and missed per record
def analyzed_pictures(case):
    field_lines = case["height"] // 2
    records = []
    starts = 0
    missed = 0
    state = None  # hunting, or [field, lines, source, picture count, lines seen]

    def abort():
        nonlocal state, missed
        if state is not None:
            missed = min(missed + 1, 65535)
        state = None

    for token in source_stream(case):
        if token[0] == "stop":
            abort()
        elif token[0] == "vsync" and token[2] == 1:
            abort()
            state = [1, 0, token[1], starts, []]
            starts += 1
        elif token[0] == "vsync":
            if state is not None and state[0] == 1 and state[1] == field_lines:
                state[0], state[1] = 2, 0
            else:
                abort()
        elif state is not None:
            if state[1] == field_lines:
                abort()
                continue
            state[4].append(token[1:])
            state[1] += 1
            if state[0] == 2 and state[1] == field_lines:
                expected = [(state[2], f, line) for f in (1, 2) for line in range(field_lines)]
                if state[4] != expected:
                    raise CaseError(f"{case['name']}: the source events complete a picture of mixed content")
                records.append((state[2], state[3], missed))
                missed = 0
                state = None
    return records


def texture(generator, height, width):
    noise = generator.integers(0, 256, (height, width)).astype(np.float64)
    for axis in (0, 1):
        noise = (np.roll(noise, 1, axis) + 2 * noise + np.roll(noise, -1, axis)) / 4
    coarse = generator.integers(-50, 51, (height // 32 + 1, width // 32 + 1))
    shading = np.repeat(np.repeat(coarse, 32, 0), 32, 1)[:height, :width]
    return np.clip(128 + 1.6 * (noise - 128) + shading, 0, 255).astype(np.uint8)


def sample(image, rows, columns):
    return image[np.ix_(rows % image.shape[0], columns % image.shape[1])]


def render(case):
    width, height = case["width"], case["height"]
    name, parameters = case["scene"]
    generator = np.random.default_rng(case["seed"])
    size = (height + 512, width + 512)
    first = texture(generator, *size)
    second = texture(generator, *size)
    rows = np.arange(height)
    columns = np.arange(width)

    # fixed levels on the top and bottom eight frame rows, alternating in sign so that frame rows 0 and 1
    # (and the last two) differ strongly under the moving texture
    overlay = np.zeros((height, 1), np.int64)
    if name == "edges":
        levels = generator.integers(40, 91, 16) * np.resize([1, -1], 16)
        overlay[:8, 0] = levels[:8]
        overlay[height - 8:, 0] = levels[8:]

    for picture in range(case["pictures"]):
        frame = np.empty((height, width), np.uint8)
        for field in (0, 1):
            time = 2 * picture + field
            image, down, right = first, 0, 0
            if name in ("vertical", "edges"):
                down = parameters[0] * time
            elif name == "diagonal":
                down, right = parameters[0] * time, parameters[1] * time
            elif name == "fields":
                # both fields of a picture from one instant, field 2 displaced against field 1
                down = parameters[0] * picture + parameters[1] * field
            elif name == "pan":
                acceleration = parameters[1] if len(parameters) > 1 else 0
                right = parameters[0] * time + acceleration * time * (time - 1) // 2
            elif name == "cut" and time >= 2 * parameters[0] + parameters[1] - 1:
                image = second
            frame[field::2] = sample(image, (rows - down)[field::2], columns - right)
        if name == "edges":
            frame = np.clip(frame + overlay, 0, 255).astype(np.uint8)
        yield frame


# the case file without the testbench keys, which the model's reader does not take, on the same line numbers
def model_copy(case_path, folder):
    kept = []
    for line in case_path.read_text().splitlines():
        words = line.split("#", 1)[0].split()
        kept.append("" if words and words[0] in TESTBENCH_KEYS else line)
    copy = folder / case_path.name
    copy.write_text("\n".join(kept) + "\n")
    return copy


def generate(case_path, out_root, model=None, release=2):
    case = read_case(case_path)
    if case["scene"][0] == "cut":
        cut_picture, cut_field = case["scene"][1]
        if not 0 <= cut_picture < case["pictures"] or cut_field not in (1, 2):
            raise CaseError(f"{case_path}: cut must name a picture of the sequence and field 1 or 2")
    records = analyzed_pictures(case)

    directory = out_root / case["name"]
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "pictures.raw", "wb") as out:
        for frame in render(case):
            out.write(frame.tobytes())
    with open(directory / "analyzed.txt", "w") as out:
        out.write(f"# generated by tools/seqgen.py from {case_path.name}: source, picture count, missed\n")
        for source, count, missed in records:
            out.write(f"{source} {count} {missed}\n")

    summary = f"{case['name']}: {case['pictures']} pictures, {len(records)} recorded"
    if model:
        # an R2-only case is modelled at R2 whatever the release asked for
        with tempfile.TemporaryDirectory() as scratch:
            copy = model_copy(case_path, pathlib.Path(scratch))
            result = subprocess.run([model, "--case", str(copy), "--pictures", str(directory),
                                     "--release", "2" if case["range"] else str(release),
                                     "--out", str(directory / "expected.records")],
                                    capture_output=True, text=True)
        if result.returncode:
            raise CaseError(f"{case['name']}: {model} failed: {result.stderr.strip()}")
        summary = result.stdout.strip()
    print(summary)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument("--case", type=pathlib.Path, action="append", help="case file, may be repeated")
    choice.add_argument("--all-short", action="store_true", help=f"every case of at most {SHORT_PIXELS} pixels")
    choice.add_argument("--all", action="store_true", help="every case in tests/cases")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="one directory per case is made here")
    parser.add_argument("--model", help="paff_model binary, writes expected.records next to the pictures")
    parser.add_argument("--release", type=int, choices=(1, 2), default=2,
                        help="search range of the expected records (2), R2-only cases always 2")
    arguments = parser.parse_args()

    paths = arguments.case or sorted(CASES.glob("*.case"))
    if not paths:
        print(f"seqgen: no case files in {CASES}", file=sys.stderr)
        return 1
    try:
        for path in paths:
            if arguments.all_short:
                case = read_case(path)
                if case["width"] * case["height"] > SHORT_PIXELS:
                    continue
            generate(path, arguments.out, arguments.model, arguments.release)
    except (CaseError, OSError) as error:
        print(f"seqgen: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
