#!/usr/bin/env python3
import json
import re
import struct
import sys
import zlib

SCALE = 5
COLORS = {
    "lane0": (230, 80, 60), "lane1": (60, 170, 80), "lane2": (70, 110, 230),
    "memory": (230, 180, 40), "host": (170, 80, 200), "port": (40, 190, 200),
    "other": (120, 120, 120),
}


def unit(name):
    match = re.match(r"channels\[(\d)\]\.(lane|port)", name)
    if match:
        return f"lane{match.group(1)}" if match.group(2) == "lane" else "port"
    for key in ("memory", "host"):
        if name.startswith(key):
            return key
    if "video" in name:
        return "port"
    return "other"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


design = json.load(open(sys.argv[1]))
module = list(design["modules"].values())[0]
sites = {}
for name, cell in module["cells"].items():
    bel = cell["attributes"].get("NEXTPNR_BEL", "")
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    if match:
        sites.setdefault((int(match.group(1)), int(match.group(2))), []).append(unit(name))
if not sites:
    sys.exit("placement: no placed cells in the netlist")

columns = max(x for x, _ in sites) + 1
rows = max(y for _, y in sites) + 1
width, height = columns * SCALE, rows * SCALE
pixels = bytearray([255] * (width * height * 3))
counts = {}
for (x, y), units in sites.items():
    majority = max(set(units), key=units.count)
    counts[majority] = counts.get(majority, 0) + 1
    shade = min(1.0, 0.35 + 0.1 * len(units))
    color = [int(255 - (255 - c) * shade) for c in COLORS[majority]]
    for dy in range(SCALE - 1):
        for dx in range(SCALE - 1):
            offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
            pixels[offset:offset + 3] = bytes(color)
write_png(sys.argv[2], width, height, pixels)
print("placement: " + ", ".join(f"{key} {value} tiles" for key, value in sorted(counts.items())))
