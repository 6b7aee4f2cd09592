#!/usr/bin/env python3
# ============================================================================
# congestion_map.py    Overflow map from the global-route congestion report
# ============================================================================

import argparse
import os
import re
import struct
import zlib

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--scale", type=float, default=0.4, help="pixels per um")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Macro sizes and placement
# ----------------------------------------------------------------------------

sizes = {}
for lef in arguments.lef:
    text = open(lef).read()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

def_text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
die = [float(value) / units for value in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text).groups()]

macros = []
components = def_text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
for match in re.finditer(r"-\s+\S+\s+(\S+).*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         components):
    master, x, y, orient = match.groups()
    if master in sizes:
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x0 = float(x) / units
        y0 = float(y) / units
        macros.append((x0, y0, x0 + width, y0 + height))

# ----------------------------------------------------------------------------
# Overflow per gcell edge
# ----------------------------------------------------------------------------

width_px = int((die[2] - die[0]) * arguments.scale) + 1
height_px = int((die[3] - die[1]) * arguments.scale) + 1
horizontal = np.zeros((height_px, width_px))
vertical = np.zeros((height_px, width_px))

entry = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+)\s+bbox = "
                   r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
total = {"Horizontal": 0, "Vertical": 0}
# The router writes the report only where edges overflow. Whether the run
# overflowed at all is judged from its log, not from this picture.
report_text = open(arguments.report).read() if os.path.exists(arguments.report) else ""
for match in entry.finditer(report_text):
    kind = match.group(1)
    overflow = int(match.group(2))
    x0, y0, x1, y1 = (float(value) for value in match.groups()[2:])
    total[kind] = total.get(kind, 0) + overflow
    target = horizontal if kind == "Horizontal" else vertical
    column0 = int((x0 - die[0]) * arguments.scale)
    column1 = max(column0 + 1, int((x1 - die[0]) * arguments.scale))
    row0 = int((die[3] - y1) * arguments.scale)
    row1 = max(row0 + 1, int((die[3] - y0) * arguments.scale))
    target[row0:row1, column0:column1] = np.maximum(target[row0:row1, column0:column1], overflow)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# White floor, grey macros, horizontal overflow in red and vertical in blue,
# both deeper with the number of tracks over capacity.
image = np.full((height_px, width_px, 3), 255, dtype=np.uint8)
for x0, y0, x1, y1 in macros:
    column0 = int((x0 - die[0]) * arguments.scale)
    column1 = int((x1 - die[0]) * arguments.scale)
    row0 = int((die[3] - y1) * arguments.scale)
    row1 = int((die[3] - y0) * arguments.scale)
    image[row0:row1, column0:column1] = (200, 200, 200)
    image[row0:row1, [column0, column1 - 1]] = (90, 90, 90)
    image[[row0, row1 - 1], column0:column1] = (90, 90, 90)

strength = np.clip(horizontal / 3.0, 0.0, 1.0)
shown = strength > 0
image[shown] = np.stack([np.full(shown.sum(), 230), 200 * (1 - strength[shown]), 200 * (1 - strength[shown])],
                        axis=1).astype(np.uint8)
strength = np.clip(vertical / 3.0, 0.0, 1.0)
shown = strength > 0
image[shown] = np.stack([200 * (1 - strength[shown]), 200 * (1 - strength[shown]), np.full(shown.sum(), 230)],
                        axis=1).astype(np.uint8)

image[[0, -1], :] = (0, 0, 0)
image[:, [0, -1]] = (0, 0, 0)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height_px))
with open(arguments.output, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(chunk(b"IEND", b""))

print(f"overflow horizontal {total['Horizontal']} vertical {total['Vertical']}, {len(macros)} macros")
