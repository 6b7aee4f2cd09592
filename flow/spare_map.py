#!/usr/bin/env python3
# ============================================================================
# spare_map.py    Spare groups and their reach over the final placement
# ============================================================================

import argparse
import csv
import re
import struct
import zlib

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spares", required=True, help="spare list written by the spare report")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--reach", type=float, default=200.0)
parser.add_argument("--scale", type=float, default=0.4, help="pixels per um")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Macros and registers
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
registers = []
components = def_text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         components):
    name, master, x, y, orient = match.groups()
    x0 = float(x) / units
    y0 = float(y) / units
    if master in sizes:
        width, height = sizes[master]
        macros.append((x0, y0, x0 + width, y0 + height))
    elif re.match(r"sg13g2_(s?df|dl(?!ygate)|s?lgcp)", master) and not name.startswith("spare_"):
        registers.append((x0, y0))

groups = {}
with open(arguments.spares) as spare_list:
    for row in csv.DictReader(line for line in spare_list if not line.startswith("#")):
        groups.setdefault(row["group"], []).append((float(row["x_um"]), float(row["y_um"])))
if not groups or not registers:
    raise SystemExit(f"spare_map: {len(groups)} groups and {len(registers)} registers read")

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

width_px = int((die[2] - die[0]) * arguments.scale) + 1
height_px = int((die[3] - die[1]) * arguments.scale) + 1
image = np.full((height_px, width_px, 3), 255, dtype=np.uint8)


def pixel(x, y):
    return int((die[3] - y) * arguments.scale), int((x - die[0]) * arguments.scale)


def paint(row, column, colour):
    if 0 <= row < height_px and 0 <= column < width_px:
        image[row, column] = colour


# Grey macros, blue registers, each group's reach as a pale red diamond and
# the group itself as a red square
for x0, y0, x1, y1 in macros:
    row1, column0 = pixel(x0, y0)
    row0, column1 = pixel(x1, y1)
    image[row0:row1, column0:column1] = (200, 200, 200)

for x, y in registers:
    paint(*pixel(x, y), (70, 110, 200))

steps = int(4 * arguments.reach * arguments.scale)
for cells in groups.values():
    x = sum(cell[0] for cell in cells) / len(cells)
    y = sum(cell[1] for cell in cells) / len(cells)
    for step in range(steps):
        offset = arguments.reach * (step / steps * 4.0 % 1.0)
        side = step * 4 // steps
        dx, dy = [(offset, arguments.reach - offset), (arguments.reach - offset, -offset),
                  (-offset, -(arguments.reach - offset)), (-(arguments.reach - offset), offset)][side]
        paint(*pixel(x + dx, y + dy), (240, 150, 150))
    row, column = pixel(x, y)
    image[max(row - 3, 0):row + 4, max(column - 3, 0):column + 4] = (210, 0, 0)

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

print(f"spare_map: {len(groups)} groups, {len(registers)} registers, {len(macros)} macros")
