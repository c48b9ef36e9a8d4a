#!/usr/bin/env python3
"""Compare the host program's register map with the register tables of the interface document."""

import argparse
import pathlib
import re
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "host"))

from paff_host import registers  # noqa: E402

KEY_COLUMNS = ("Name", "Access", "Reset")


def tables(lines):
    """Simple tables as (first line number, header cells, rows), each row a list of cell texts."""
    number = 0
    while number < len(lines):
        border = lines[number]
        if not re.fullmatch(r"=+( +=+)+ *", border):
            number += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", border)]
        start = number
        rows = []
        header = None
        number += 1
        while number < len(lines):
            line = lines[number]
            if re.fullmatch(r"=+( +=+)+ *", line):
                if header is None:
                    header = rows.pop() if rows else []
                    number += 1
                    continue
                number += 1
                break
            if line.strip():
                cells = []
                for index, (low, high) in enumerate(spans):
                    end = spans[index + 1][0] if index + 1 < len(spans) else len(line)
                    cells.append(line[low:end].strip())
                if cells[0] or not rows:
                    rows.append(cells)
                else:
                    for index, cell in enumerate(cells):
                        if cell:
                            rows[-1][index] = f"{rows[-1][index]} {cell}".strip()
            number += 1
        yield start + 1, header or [], rows


def parse_reset(text):
    if text == "live":
        return "live"
    return int(text, 0)


def document_registers(path):
    lines = path.read_text().splitlines()
    text = "\n".join(lines)
    block = re.search(r"Channel ``c`` \(0 to (\d)\) has its block at ``(0x[0-9A-Fa-f]+) \+ (0x[0-9A-Fa-f]+) c``", text)
    found = {}
    problems = []
    for line_number, header, rows in tables(lines):
        if len(header) < 4 or header[0] not in ("Address", "Offset") or tuple(header[1:4]) != KEY_COLUMNS:
            continue
        if header[0] == "Offset":
            if not block:
                problems.append(f"{path}:{line_number}: a channel table, but no sentence giving the channel blocks")
                continue
            channels, base, stride = int(block.group(1)) + 1, int(block.group(2), 0), int(block.group(3), 0)
        for cells in rows:
            where = f"{path}:{line_number}"
            name = cells[1].strip("`")
            try:
                offset = int(cells[0], 0)
                reset = parse_reset(cells[3])
            except ValueError:
                problems.append(f"{where}: row '{' '.join(cells[:4])}' cannot be read")
                continue
            if header[0] == "Address":
                found[offset] = (name, cells[2], reset, where)
            else:
                for channel in range(channels):
                    found[base + stride * channel + offset] = (f"CH{channel}.{name}", cells[2], reset, where)
    return found, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", type=pathlib.Path, required=True, metavar="DOCUMENT",
                        help="the interface document whose register tables are compared")
    arguments = parser.parse_args()

    try:
        found, problems = document_registers(arguments.check)
    except OSError as error:
        print(f"register_map: {error}")
        return 1
    if not found:
        problems.append(f"{arguments.check}: no register table found")

    for address in sorted(set(found) | set(registers.BY_ADDRESS)):
        own = registers.BY_ADDRESS.get(address)
        seen = found.get(address)
        if own is None:
            problems.append(f"{seen[3]}: 0x{address:04X} {seen[0]} is not in registers.py")
            continue
        if seen is None:
            problems.append(f"0x{address:04X} {own.name} of registers.py is not in {arguments.check}")
            continue
        name, access, reset, where = seen
        for label, document, program in (("name", name, own.name), ("access", access, own.access),
                                         ("reset", reset, own.reset)):
            if document != program:
                if label == "reset" and isinstance(document, int) and isinstance(program, int):
                    document, program = f"0x{document:08X}", f"0x{program:08X}"
                problems.append(f"{where}: 0x{address:04X} {own.name}: {label} {document} in the document, "
                                f"{program} in registers.py")

    for problem in problems:
        print(f"register_map: {problem}")
    if problems:
        print(f"register_map: {len(problems)} differences")
        return 1
    print(f"register_map: {len(found)} registers of {arguments.check} agree with registers.py")
    return 0


if __name__ == "__main__":
    sys.exit(main())
