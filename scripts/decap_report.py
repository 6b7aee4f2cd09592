#!/usr/bin/env python3
# ============================================================================
# decap_report.py    Decap against switched capacitance, block and tiles
# ============================================================================

import argparse
import math
import os
import re
import shutil
import struct
import subprocess
import sys
import tempfile
import textwrap
import tomllib
import zlib
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

VDD = 1.2
EPSILON_0 = 8.8541878128e-12
DECAP_CELLS = ("sg13g2_decap_8", "sg13g2_decap_4")
LOW_RATIO = 3.0

# A handful of renamed or missing instances is tolerated between a power
# table and the DEF, because the sign-off run and the layout are written by
# different tools. Anything beyond this share means the two do not match.
UNFOUND_SHARE = 0.001

FLAGS = [
    ("decoder state", r"g_group\[\d+\]\.u_dict_group\.(state|state_valid|load_index|toggle_pins|update_valid)\b"),
    ("record aligner", r"u_record_fetch\.(align_byte|occupancy)\b"),
    ("expect aligner", r"u_expect_align\."),
    ("south flops", r"u_drive_out\.|u_compare\.compare_reg\b"),
]

UNITS = {
    "u_host_link": "host link FIFOs",
    "u_host_engine": "packet engine and registers",
    "u_vector_memory": "vector memory banks",
    "u_record_fetch": "prefetch, aligner and parser",
    "u_dict_group": "dictionary and state update",
    "u_drive_out": "pe_vector register",
    "u_expect_align": "expect buffer",
    "u_compare": "compare register and fails",
    "u_fail_counters": "fail counters",
    "u_fail_log": "fail log",
    "u_edge_pipe": "edge-placement bus stages",
    "u_mbist": "memory BIST",
    "u_tap": "TAP",
    "u_pat_reset": "reset synchronizer",
}

CLASSES = [
    (r"_\d+_$", "synthesized gates"),
    (r"(rebuffer|fanout|max_cap|load_slew|remap|port_buffer)\d", "repair cells"),
    (r"hold\d", "hold buffers"),
    (r"clock_tree_", "clock tree"),
    (r"(input|output)\d", "port buffers"),
    (r"scan_", "scan lockups and buffers"),
]


class InputError(Exception):
    pass


def physical_only(master):
    return bool(re.match(r"sg13g2_(fill|decap)_\d+$", master))


def holds_logic(name, master):
    if master.startswith("RM_") or physical_only(master) or name.startswith("spare_"):
        return False
    return not re.match(r"sg13g2_(tie(hi|lo)|antennanp)$", master)


def unit_of(name):
    match = re.match(r"(g_group\[\d+\]\.u_dict_group|u_[a-z_]+)\.", name)
    if match:
        return match.group(1)
    for pattern, label in CLASSES:
        if re.match(pattern, name):
            return label
    return "other cells"


# ----------------------------------------------------------------------------
# Kit: gate area of the decap cells
# ----------------------------------------------------------------------------

def layer_numbers(lyp, names):
    text = Path(lyp).read_text()
    found = {}
    for name in names:
        match = re.search(rf"<name>{re.escape(name)}</name>\s*<source>(\d+)/(\d+)", text)
        if not match:
            raise InputError(f"{lyp}: no layer {name}")
        found[name] = (int(match.group(1)), int(match.group(2)))
    return found


def gds_gate_area(gds, lyp, cells):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise InputError(f"the klayout module is needed to read the cell layout ({error})")
    layers = layer_numbers(lyp, ["Activ.drawing", "GatPoly.drawing", "NWell.drawing"])
    layout = kdb.Layout()
    layout.read(str(gds))
    areas = {}
    for name in cells:
        cell = layout.cell(name)
        if cell is None:
            raise InputError(f"{gds}: no cell {name}")

        def region(layer):
            index = layout.find_layer(*layers[layer])
            if index is None:
                return kdb.Region()
            return kdb.Region(cell.begin_shapes_rec(index)).merged()

        gate = region("Activ.drawing") & region("GatPoly.drawing")
        well = region("NWell.drawing")
        scale = layout.dbu ** 2
        areas[name] = {"pmos": (gate & well).area() * scale, "nmos": (gate - well).area() * scale}
    return areas


SUFFIX = {"": 1.0, "u": 1.0, "n": 1e-3, "p": 1e-6, "m": 1e3}


def micrometres(value):
    match = re.fullmatch(r"([-+\d.eE]+?)([unpm]?)", value)
    if not match:
        raise InputError(f"cannot read the size {value!r}")
    return float(match.group(1)) * SUFFIX[match.group(2)]


def netlist_gate_area(path, cells):
    text = Path(path).read_text()
    areas = {}
    for name in cells:
        match = re.search(rf"^\.subckt\s+{name}\b.*?$(.*?)^\.ends", text, re.S | re.M | re.I)
        if not match:
            raise InputError(f"{path}: no subcircuit {name}")
        area = {"pmos": 0.0, "nmos": 0.0}
        for line in match.group(1).splitlines():
            device = re.match(r"[MX]\S*\s+(?:\S+\s+){4}(\S*(pmos|nmos)\S*)\s+(.*)", line, re.I)
            if not device:
                continue
            parameters = dict(re.findall(r"(\w+)=(\S+)", device.group(3)))
            if "w" not in parameters or "l" not in parameters:
                raise InputError(f"{path}: {name} has a device without w and l: {line.strip()}")
            count = float(parameters.get("m", "1"))
            area[device.group(2).lower()] += count * micrometres(parameters["w"]) * micrometres(parameters["l"])
        if not any(area.values()):
            raise InputError(f"{path}: {name} has no transistor")
        areas[name] = area
    return areas


# ----------------------------------------------------------------------------
# Kit: thin-oxide capacitance from the process specification
# ----------------------------------------------------------------------------

def heading_before(lines, index, pattern):
    for line in reversed(lines[:index]):
        match = re.match(pattern, line)
        if match:
            return " ".join(match.group(0).split())
    raise InputError(f"the process specification has no heading above line {index + 1}")


def oxide_capacitance(pdf):
    if shutil.which("pdftotext") is None:
        raise InputError("pdftotext (poppler-utils) is needed to read the process specification")
    result = subprocess.run(["pdftotext", "-layout", str(pdf), "-"], capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"pdftotext could not read {pdf}: {result.stderr.strip()}")
    lines = result.stdout.replace(",", ".").splitlines()

    title = next((" ".join(line.split()) for line in lines if "Process Specification" in line), None)
    if title is None:
        raise InputError(f"{pdf}: no title line")

    thickness = {}
    section = None
    for index, line in enumerate(lines):
        match = re.search(r"\b(TGOX[NP]W)\s+nm\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(A\.\w+)", line)
        if match:
            thickness[match.group(1)] = (float(match.group(3)), match.group(5))
            section = heading_before(lines, index, r"\s*\d+\.\d+\s+[A-Z][A-Za-z ]+$")
    if set(thickness) != {"TGOXNW", "TGOXPW"}:
        raise InputError(f"{pdf}: thin gate oxide thickness not found (read {sorted(thickness)})")

    condition = thickness["TGOXNW"][1]
    start = next((index for index, line in enumerate(lines) if re.match(rf"\s*{re.escape(condition)}\s", line)), None)
    if start is None:
        raise InputError(f"{pdf}: no measurement condition {condition}")
    relation = re.search(r"Tox\s*=\s*([\d.]+)\s*\*\s*Eps0\s*\*\s*Area\s*/\s*Cox", " ".join(lines[start:start + 4]))
    if relation is None:
        raise InputError(f"{pdf}: condition {condition} gives no Tox relation")
    attachment = heading_before(lines, start, r"\s*\d+\s+Attachment [A-Z].*$")

    permittivity = float(relation.group(1))
    farad_per_um2 = {well: permittivity * EPSILON_0 / (value * 1e-9) * 1e-12 for well, (value, _) in thickness.items()}
    return {
        "title": title,
        "section": section,
        "attachment": attachment,
        "condition": condition,
        "permittivity": permittivity,
        "thickness_nm": {well: value for well, (value, _) in thickness.items()},
        # NW and PW name the well over which the oxide is measured, so the
        # PMOS gate takes TGOXNW and the NMOS gate TGOXPW.
        "pmos": farad_per_um2["TGOXNW"],
        "nmos": farad_per_um2["TGOXPW"],
    }


# ----------------------------------------------------------------------------
# Kit: small-signal capacitance of the cells in the device models
# ----------------------------------------------------------------------------

def model_capacitance(kit, cells, frequency=1e6):
    if shutil.which("ngspice") is None:
        raise InputError("ngspice is needed for the model cross-check of the decap cells")
    deck = ["decap cells at VDD", f".lib {kit}/libs.tech/ngspice/models/cornerMOSlv.lib mos_tt",
            f".include {kit}/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"]
    for index, cell in enumerate(cells):
        deck += [f"Vcell{index} supply{index} 0 DC {VDD} AC 1", f"Xcell{index} supply{index} 0 {cell}"]
    deck += [".control", f"ac lin 1 {frequency:g} {frequency:g}"]
    deck += [f"print -imag(i(Vcell{index}))/(2*pi*{frequency:g})" for index in range(len(cells))]
    deck += [".endc", ".end"]

    with tempfile.TemporaryDirectory() as folder:
        shutil.copy(kit / "libs.tech" / "ngspice" / ".spiceinit", folder)
        Path(folder, "decap.cir").write_text("\n".join(deck) + "\n")
        environment = dict(os.environ, PDK_ROOT=str(kit.parent), PDK=kit.name)
        result = subprocess.run(["ngspice", "-b", "decap.cir"], cwd=folder, env=environment,
                                capture_output=True, text=True, timeout=120)
    values = re.findall(r"^-imag\(i\(vcell(\d+)\)\)/\S+\s*=\s*(\S+)", result.stdout, re.M | re.I)
    if result.returncode != 0 or len(values) != len(cells):
        raise InputError(f"ngspice gave no capacitance for the decap cells: {(result.stdout + result.stderr)[-400:]}")
    return {cells[int(index)]: float(value) for index, value in values}


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_lefs(paths):
    sizes, sites = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^[ \t]*(MACRO|SITE)[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\2[ \t]*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(3))
            if size:
                target = sizes if match.group(1) == "MACRO" else sites
                target[match.group(2)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise InputError("no cell sizes in the LEF files")
    return sizes, sites


def read_def(path, sizes, sites):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    block = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and block):
        raise InputError(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y = match.groups()
        if site not in sites:
            raise InputError(f"{path}: row site {site} is in no LEF")
        width, height = sites[site]
        rows.append((int(x) / scale, int(y) / scale, int(count_x) * int(count_y) * width * height,
                     int(x) / scale + int(count_x) * width, int(y) / scale + height))
    if not rows:
        raise InputError(f"{path}: no ROW statements")

    components = []
    unplaced = []
    unknown = set()
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", block.group(1), re.S | re.M):
        name, master, rest = match.groups()
        name = name.replace("\\", "")
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        if master not in sizes:
            unknown.add(master)
            continue
        if not place:
            unplaced.append(name)
            continue
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(place.group(1)) / scale, int(place.group(2)) / scale
        components.append((name, master, x0, y0, x0 + width, y0 + height))
    if unknown:
        raise InputError(f"{path}: cells in no LEF: {', '.join(sorted(unknown)[:5])}")
    if unplaced:
        raise InputError(f"{path}: {len(unplaced)} components are not placed, first {unplaced[0]}")
    return die, rows, components


# ----------------------------------------------------------------------------
# Power tables
# ----------------------------------------------------------------------------

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise InputError(f"{path}: the header is not {' '.join(COLUMNS)}")
    table = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise InputError(f"{path}:{number}: {len(fields)} columns")
        try:
            internal, switching = float(fields[2]), float(fields[3])
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read the power of {fields[0]}")
        if not (math.isfinite(internal) and math.isfinite(switching)):
            raise InputError(f"{path}:{number}: power of {fields[0]} is not a number")
        table.append((fields[0], fields[1], internal, switching))
    if not table:
        raise InputError(f"{path}: no instances")
    return table


def sram_additions(path):
    with open(path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    added = power.get("macro_mw", {})
    if not added:
        raise InputError(f"{path}: no [power] macro_mw entries")
    return {cell: float(value) * 1e-3 for cell, value in added.items()}


def parse_workload(text):
    match = re.fullmatch(r"(\w+)=(.+):([\d.]+)", text)
    if not match:
        raise InputError(f"cannot read the workload {text!r}, expected NAME=PATH:PERIOD_NS")
    return match.group(1), Path(match.group(2)), float(match.group(3))


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", ",": "00000 00000 00000 00000 01100 00100 01000",
    " ": "00000 00000 00000 00000 00000 00000 00000", "/": "00001 00010 00010 00100 01000 01000 10000",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111", "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001", "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "W": "10001 10001 10001 10101 10101 10101 01010",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
}

# Ratio 1 is deep red, 3 orange, 10 yellow, 30 and above green
COLOUR_STOPS = [(1.0, (170, 20, 20)), (3.0, (235, 110, 40)), (10.0, (245, 220, 70)),
                (30.0, (140, 205, 100)), (100.0, (60, 150, 80))]


def ratio_colour(ratio):
    position = min(max(ratio, COLOUR_STOPS[0][0]), COLOUR_STOPS[-1][0])
    for (low, low_colour), (high, high_colour) in zip(COLOUR_STOPS, COLOUR_STOPS[1:]):
        if position <= high:
            share = math.log(position / low) / math.log(high / low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return COLOUR_STOPS[-1][1]


def text_width(text, size):
    return len(text) * 6 * size - size


def draw_text(image, text, row, column, size, colour):
    for character in text.upper():
        for line_number, bits in enumerate(GLYPHS[character].split()):
            for bit_number, bit in enumerate(bits):
                if bit == "1":
                    top = row + line_number * size
                    left = column + bit_number * size
                    image[top:top + size, left:left + size] = colour
        column += 6 * size


def write_png(path, image):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def draw_map(path, die, grid, tiles, macros, scale):
    legend_height = 70
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    image = np.full((height + legend_height, width, 3), 255, dtype=np.uint8)

    def pixel(x, y):
        return int((die[3] - y) * scale), int((x - die[0]) * scale)

    # Tiles coloured by their worst ratio, figure inside where it fits
    for tile in tiles.values():
        if not tile["logic"]:
            continue
        top, left = pixel(tile["x0"], tile["y1"])
        bottom, right = pixel(tile["x1"], tile["y0"])
        ratio = tile["worst"][0]
        image[top:bottom, left:right] = ratio_colour(ratio) if ratio is not None else (220, 220, 220)
        if ratio is None:
            continue
        label = f"{ratio:.1f}" if ratio < 100 else f"{ratio:.0f}"
        if text_width(label, 2) + 6 < right - left and bottom - top > 20:
            draw_text(image, label, (top + bottom) // 2 - 7, (left + right - text_width(label, 2)) // 2, 2, (0, 0, 0))
        if ratio < LOW_RATIO:
            image[top:top + 3, left:right] = image[bottom - 3:bottom, left:right] = (0, 0, 0)
            image[top:bottom, left:left + 3] = image[top:bottom, right - 3:right] = (0, 0, 0)

    # Tile grid
    x0, y0, x1, y1, size = grid
    top, left = pixel(x0, y1)
    bottom, right = pixel(x1, y0)
    for x in np.append(np.arange(x0, x1, size), x1):
        image[top:bottom + 1, min(pixel(x, 0)[1], width - 1)] = (150, 150, 150)
    for y in np.append(np.arange(y0, y1, size), y1):
        image[min(pixel(0, y)[0], height - 1), left:right + 1] = (150, 150, 150)

    # Macro outlines
    for _, _, mx0, my0, mx1, my1 in macros:
        top, left = pixel(mx0, my1)
        bottom, right = pixel(mx1, my0)
        for offset in range(2):
            image[top + offset, left:right] = image[bottom - 1 - offset, left:right] = (40, 40, 40)
            image[top:bottom, left + offset] = image[top:bottom, right - 1 - offset] = (40, 40, 40)

    image[[0, height - 1], :] = (0, 0, 0)
    image[:height, [0, -1]] = (0, 0, 0)

    # Legend: colour scale from 1 to 100 on a log axis
    bar_left, bar_width, bar_top = 20, min(500, width - 40), height + 12
    for column in range(bar_width):
        ratio = 10 ** (2.0 * column / (bar_width - 1))
        image[bar_top:bar_top + 16, bar_left + column] = ratio_colour(ratio)
    for tick in (1, 3, 10, 30, 100):
        column = bar_left + int(math.log10(tick) / 2.0 * (bar_width - 1))
        image[bar_top + 16:bar_top + 22, column] = (0, 0, 0)
        label = str(tick)
        draw_text(image, label, bar_top + 25, max(column - text_width(label, 2) // 2, 0), 2, (0, 0, 0))
    caption = f"DECAP / SWITCHED C OF EACH {size:g} UM TILE, WORST WORKLOAD"
    caption_left = bar_left + bar_width + 40
    if caption_left + text_width(caption, 1) < width:
        draw_text(image, caption, bar_top + 4, caption_left, 1, (0, 0, 0))
        draw_text(image, "BLACK FRAME: BELOW 3, DARK OUTLINE: SRAM MACRO", bar_top + 18, caption_left, 1, (0, 0, 0))
        draw_text(image, "WHITE: NO LOGIC, GREY: NO SWITCHING", bar_top + 32, caption_left, 1, (0, 0, 0))
    write_png(path, image)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF files")
    parser.add_argument("--kit", required=True, help="ihp-sg13g2 folder of the PDK")
    parser.add_argument("--workload", action="append", default=[], help="NAME=TSV:PERIOD_NS")
    parser.add_argument("--sram-power", action="append", default=[],
                        help="NAME=TOML, sign-off configuration whose macro_mw is added to each macro of NAME")
    parser.add_argument("--bar-workload", required=True)
    parser.add_argument("--bar", type=float, default=10.0)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    parser.add_argument("--absent", action="append", default=[], help="workload that was not given, NAME=PATH")
    parser.add_argument("--report", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--scale", type=float, default=0.4, help="pixels per um")
    options = parser.parse_args()

    lines = []
    say = lines.append
    kit = Path(options.kit)

    workloads = [parse_workload(text) for text in options.workload]
    names = [name for name, _, _ in workloads]
    if len(set(names)) != len(names):
        raise InputError(f"workload names repeat: {' '.join(names)}")
    if options.bar_workload not in names:
        raise InputError(f"the bar workload {options.bar_workload} is not among the workloads ({' '.join(names)})")
    for name, path, period in workloads:
        if not path.is_file():
            raise InputError(f"workload {name}: no file {path}")
        if period <= 0:
            raise InputError(f"workload {name}: period {period} ns")
    additions = {}
    for text in options.sram_power:
        name, _, path = text.partition("=")
        if name not in names:
            raise InputError(f"--sram-power names no workload: {text}")
        additions[name] = sram_additions(path)

    # Decap cells from the kit
    library = kit / "libs.ref" / "sg13g2_stdcell"
    gds_areas = gds_gate_area(library / "gds" / "sg13g2_stdcell.gds", kit / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp",
                              DECAP_CELLS)
    cdl_areas = netlist_gate_area(library / "cdl" / "sg13g2_stdcell.cdl", DECAP_CELLS)
    spice_areas = netlist_gate_area(library / "spice" / "sg13g2_stdcell.spice", DECAP_CELLS)
    for cell in DECAP_CELLS:
        for kind in ("pmos", "nmos"):
            reference = cdl_areas[cell][kind]
            for source, areas in (("layout", gds_areas), ("SPICE netlist", spice_areas)):
                if abs(areas[cell][kind] - reference) > 0.01 * reference:
                    raise InputError(f"{cell} {kind} gate area: {source} {areas[cell][kind]:.4f} um2 against "
                                     f"CDL {reference:.4f} um2")
    oxide = oxide_capacitance(kit / "libs.doc" / "doc" / "SG13G2_os_process_spec.pdf")
    cell_farad = {cell: gds_areas[cell]["pmos"] * oxide["pmos"] + gds_areas[cell]["nmos"] * oxide["nmos"]
                  for cell in DECAP_CELLS}
    model_farad = model_capacitance(kit, DECAP_CELLS)

    # Layout
    sizes, sites = read_lefs(options.lef)
    die, rows, components = read_def(options.def_file, sizes, sites)
    decap_count = Counter(master for _, master, *_ in components if master in DECAP_CELLS)
    if not decap_count:
        raise InputError(f"{options.def_file}: no decap cells ({', '.join(DECAP_CELLS)}) in the DEF")
    located = {name: (master, (x0 + x1) / 2, (y0 + y1) / 2) for name, master, x0, y0, x1, y1 in components}
    macros = [component for component in components if component[1].startswith("RM_")]

    def area_of(component):
        _, _, x0, y0, x1, y1 = component
        return (x1 - x0) * (y1 - y0)

    row_area = sum(row[2] for row in rows)
    decap_area = sum(area_of(c) for c in components if c[1] in DECAP_CELLS)
    fill_area = sum(area_of(c) for c in components if physical_only(c[1]) and c[1] not in DECAP_CELLS)
    macro_area = sum(area_of(c) for c in macros)
    cell_area = sum(area_of(c) for c in components if not physical_only(c[1]) and not c[1].startswith("RM_"))
    free_area = decap_area + fill_area
    decap_total = sum(decap_count[cell] * cell_farad[cell] for cell in DECAP_CELLS)
    model_total = sum(decap_count[cell] * model_farad[cell] for cell in DECAP_CELLS)
    densest = max(DECAP_CELLS, key=lambda cell: cell_farad[cell] / (sizes[cell][0] * sizes[cell][1]))
    density = cell_farad[densest] / (sizes[densest][0] * sizes[densest][1])

    # Tiles over the core
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[3] for row in rows), max(row[4] for row in rows))
    columns = math.ceil((core[2] - core[0]) / options.tile - 1e-9)
    tile_rows = math.ceil((core[3] - core[1]) / options.tile - 1e-9)
    tiles = {}
    for column in range(columns):
        for row in range(tile_rows):
            x0 = core[0] + column * options.tile
            y0 = core[1] + row * options.tile
            tiles[column, row] = {"x0": x0, "y0": y0, "x1": min(x0 + options.tile, core[2]), "y1": min(y0 + options.tile, core[3]),
                                  "logic": 0, "decap": 0.0, "units": Counter(), "flags": Counter(),
                                  "energy": defaultdict(float), "sram": defaultdict(float)}

    def tile_of(x, y):
        column = min(max(int((x - core[0]) // options.tile), 0), columns - 1)
        row = min(max(int((y - core[1]) // options.tile), 0), tile_rows - 1)
        return tiles[column, row]

    flag_patterns = [(label, re.compile(pattern)) for label, pattern in FLAGS]
    for name, master, x0, y0, x1, y1 in components:
        tile = tile_of((x0 + x1) / 2, (y0 + y1) / 2)
        if master in DECAP_CELLS:
            tile["decap"] += cell_farad[master]
        elif holds_logic(name, master):
            tile["logic"] += 1
            tile["units"][unit_of(name)] += 1
            for label, pattern in flag_patterns:
                if pattern.match(name):
                    tile["flags"][label] += 1

    # Each macro's power is spread over its own area. The share over tiles
    # without logic is judged in the block total only.
    macro_shares = {}
    for name, master, x0, y0, x1, y1 in macros:
        overlaps = {}
        for key, tile in tiles.items():
            width = min(x1, tile["x1"]) - max(x0, tile["x0"])
            height = min(y1, tile["y1"]) - max(y0, tile["y0"])
            if width > 0 and height > 0:
                overlaps[key] = width * height / ((x1 - x0) * (y1 - y0))
        macro_shares[name] = overlaps

    # Switched capacitance of each workload
    results = []
    for name, path, period in workloads:
        table = read_power(path)
        added = additions.get(name, {})
        dynamic = internal = switching = extra = 0.0
        unfound = []
        listed = set()
        for instance, cell, internal_w, switching_w in table:
            if physical_only(cell):
                if internal_w or switching_w:
                    raise InputError(f"{path}: physical cell {instance} ({cell}) carries dynamic power")
                continue
            power = internal_w + switching_w + added.get(cell, 0.0)
            internal += internal_w
            switching += switching_w
            extra += added.get(cell, 0.0)
            dynamic += power
            listed.add(instance)
            place = located.get(instance)
            if place is None:
                unfound.append(instance)
                continue
            energy = power * period * 1e-9
            if instance in macro_shares:
                for key, share in macro_shares[instance].items():
                    tiles[key]["energy"][name] += energy * share
                    tiles[key]["sram"][name] += energy * share
            else:
                tile_of(place[1], place[2])["energy"][name] += energy
        missing = [component[0] for component in components if not physical_only(component[1]) and component[0] not in listed]
        candidates = len(listed)
        if len(unfound) > UNFOUND_SHARE * candidates:
            raise InputError(f"{path}: {len(unfound)} of {candidates} instances are not in the DEF "
                             f"(more than {UNFOUND_SHARE:.1%}), first {unfound[0]}")
        if len(missing) > UNFOUND_SHARE * candidates:
            raise InputError(f"{path}: {len(missing)} placed instances of the DEF are not in the table "
                             f"(more than {UNFOUND_SHARE:.1%}), first {missing[0]}")
        for cell in added:
            if not any(row[1] == cell for row in table):
                raise InputError(f"{path}: the SRAM addition names {cell}, which the table does not hold")
        energy = dynamic * period * 1e-9
        switched = energy / VDD ** 2
        results.append({"name": name, "path": path, "period": period, "internal": internal, "switching": switching,
                         "extra": extra, "energy": energy, "switched": switched,
                         "plain": (internal + switching) * period * 1e-9 / VDD ** 2,
                         "ratio": decap_total / switched if switched > 0 else math.inf,
                         "unfound": len(unfound), "missing": len(missing), "candidates": candidates})

    for result in results:
        placed = sum(tile["energy"][result["name"]] for tile in tiles.values() if tile["logic"])
        result["in_tiles"] = placed / result["energy"] if result["energy"] > 0 else 1.0

    for tile in tiles.values():
        worst = (None, None)
        tile["ratios"] = {}
        for result in results:
            switched = tile["energy"][result["name"]] / VDD ** 2
            ratio = tile["decap"] / switched if switched > 0 else None
            tile["ratios"][result["name"]] = ratio
            if ratio is not None and (worst[0] is None or ratio < worst[0]):
                worst = (ratio, result["name"])
        tile["worst"] = worst

    # ------------------------------------------------------------------------
    # Text
    # ------------------------------------------------------------------------

    bar_result = next(result for result in results if result["name"] == options.bar_workload)
    rule = "=" * 78
    say(rule)
    say(f"Decap report of {options.def_file}")
    say(rule)
    say("")
    say("1 Decap cells")
    say("")
    say("The gate area of each decap cell is Activ AND GatPoly in the kit's cell layout, split by NWell")
    say("into PMOS and NMOS gate. It matches the transistor W x L of the kit's CDL and SPICE netlists")
    say("within 1%. The capacitance is that area times Cox = eps_ox / t_ox. The document gives the oxide")
    say("thickness only, and defines it by this relation from the measured capacitance.")
    say("")
    say("The oxide figures are read from the process specification as follows.")
    say(f"  document    {oxide['title']}")
    say(f"  t_ox PMOS   {oxide['thickness_nm']['TGOXNW']:5.2f} nm   TGOXNW, target, section {oxide['section']}")
    say(f"  t_ox NMOS   {oxide['thickness_nm']['TGOXPW']:5.2f} nm   TGOXPW, target, section {oxide['section']}")
    say(f"  eps_ox      {oxide['permittivity']:5.2f} eps0 Tox relation of condition {oxide['condition']}, "
        f"section {oxide['attachment']}")
    say(f"  Cox PMOS    {oxide['pmos'] * 1e15:6.3f} fF/um2")
    say(f"  Cox NMOS    {oxide['nmos'] * 1e15:6.3f} fF/um2")
    say("NW and PW name the well over which the oxide is measured, so the PMOS gate takes TGOXNW.")
    say("")
    say("The cells and their capacitance are given in the following table. The model column is the")
    say(f"small-signal capacitance at {VDD} V from the kit's typical MOS models (ngspice, 1 MHz), a cross-check")
    say("that is not used in the ratios.")
    say(f"  {'cell':16} {'count':>7} {'PMOS um2':>9} {'NMOS um2':>9} {'C fF':>7} {'model fF':>9} {'fF/um2':>7} {'total nF':>9}")
    for cell in DECAP_CELLS:
        area = sizes[cell][0] * sizes[cell][1]
        say(f"  {cell:16} {decap_count[cell]:7d} {gds_areas[cell]['pmos']:9.3f} {gds_areas[cell]['nmos']:9.3f} "
            f"{cell_farad[cell] * 1e15:7.2f} {model_farad[cell] * 1e15:9.2f} {cell_farad[cell] / area * 1e15:7.3f} "
            f"{decap_count[cell] * cell_farad[cell] * 1e9:9.4f}")
    say(f"  {'total':16} {sum(decap_count.values()):7d} {'':9} {'':9} {'':7} {'':9} {'':7} {decap_total * 1e9:9.4f}")
    say(f"With the model's capacitance the total is {model_total * 1e9:.4f} nF.")
    say("")
    say("The free area is every site of the rows that no logic, tie, antenna or spare cell holds.")
    say(f"  row area              {row_area / 1e6:8.4f} mm2")
    say(f"  standard cells        {cell_area / 1e6:8.4f} mm2  {cell_area / row_area:6.1%} of the rows")
    say(f"  free area             {free_area / 1e6:8.4f} mm2  {free_area / row_area:6.1%} of the rows")
    say(f"    decap cells         {decap_area / 1e6:8.4f} mm2")
    say(f"    fill cells          {fill_area / 1e6:8.4f} mm2  ends of runs too short for a decap cell")
    say(f"  SRAM macros           {macro_area / 1e6:8.4f} mm2  {len(macros)} macros, outside the rows")
    say(f"  decap bound           {free_area * density * 1e9:8.4f} nF   free area filled with {densest}")
    say("")
    say("2 Switched capacitance")
    say("")
    say(f"C_sw = (internal + switching power) x period / VDD^2 with VDD = {VDD} V, summed over every instance")
    say("of the table. Leakage is excluded. Where a sign-off configuration is named, its macro_mw is added")
    say("to each SRAM macro of that type, as the sign-off power check does, because the table weighs the")
    say("SRAM clocks by the enables' separate duties and finds a quarter or less of the accesses. The")
    say("ratio is the total decap over C_sw.")
    say(f"  {'workload':14} {'period':>6} {'internal':>8} {'switching':>9} {'SRAM add':>8} {'E_cycle':>8} "
        f"{'C_sw':>7} {'ratio':>6} {'table only':>10} {'ratio':>6}")
    say(f"  {'':14} {'ns':>6} {'mW':>8} {'mW':>9} {'mW':>8} {'pJ':>8} {'pF':>7} {'':>6} {'C_sw pF':>10} {'':>6}")
    for result in results:
        plain_ratio = decap_total / result["plain"] if result["plain"] > 0 else math.inf
        say(f"  {result['name']:14} {result['period']:6.2f} {result['internal'] * 1e3:8.3f} {result['switching'] * 1e3:9.3f} "
            f"{result['extra'] * 1e3:8.3f} {result['energy'] * 1e12:8.2f} {result['switched'] * 1e12:7.2f} "
            f"{result['ratio']:6.2f} {result['plain'] * 1e12:10.2f} {plain_ratio:6.2f}")
    for text in options.absent:
        name, _, path = text.partition("=")
        say(f"  {name:14} not judged, {path} is absent")
    say("")
    say(f"Instances of each table are found in the DEF by name. More than {UNFOUND_SHARE:.1%} unmatched in either")
    say("direction fails the report.")
    for result in results:
        say(f"  {result['name']:14} {result['unfound']:5d} of {result['candidates']} not in the DEF, "
            f"{result['missing']:5d} placed instances not in {result['path']}")
    say("")
    needed = options.bar * bar_result["switched"]
    passed = bar_result["ratio"] >= options.bar
    say(f"Bar: decap at least {options.bar:g} times C_sw of {options.bar_workload}.")
    say(f"  needed                {needed * 1e9:8.4f} nF")
    say(f"  placed                {decap_total * 1e9:8.4f} nF  ratio {bar_result['ratio']:.2f}, "
        f"{'met' if passed else 'MISSED'}")
    say(f"  placed, model         {model_total * 1e9:8.4f} nF  ratio {model_total / bar_result['switched']:.2f}")
    if not passed:
        say(f"The free area of {free_area / 1e6:.4f} mm2 holds at most {free_area * density * 1e9:.4f} nF as {densest}, "
            f"{free_area * density / bar_result['switched']:.2f} times C_sw.")
        say(f"The placed cell area sets the free area, and {fill_area / 1e6:.4f} mm2 of it lies in ends of runs too short")
        say("for a decap cell.")
    say("")
    say("3 Tiles")
    say("")
    say(f"The core is cut into tiles of {options.tile:g} x {options.tile:g} um from its south-west corner, column c and")
    say("row r counted from there. A tile holds logic when the centre of at least one standard cell other")
    say("than fill, decap, tie, antenna or an unconnected spare cell (spare_*) lies in it. Every instance")
    say("counts in the tile of its centre, except the SRAM macros, whose power is spread over their")
    say("area. Tiles wholly inside macros hold no logic, and their share of the SRAM power is judged in")
    say("the block total only. A tile's ratio is its decap over its own C_sw, and its worst ratio is the")
    say("lowest over the workloads.")
    say("")
    logic_tiles = [key for key, tile in tiles.items() if tile["logic"]]
    say(f"  {len(tiles)} tiles, {len(logic_tiles)} hold logic, "
        f"{sum(1 for key in logic_tiles if tiles[key]['worst'][0] is None)} of those switch nothing")
    for result in results:
        say(f"  {result['name']:14} {result['in_tiles']:7.2%} of the cycle's energy lies in tiles that hold logic")
    say("")
    say("Instances that mark the sensitive logic, matched on the instance name:")
    for label, pattern in FLAGS:
        say(f"  {label:15} {pattern}")
    say("")

    def tile_label(key):
        tile = tiles[key]
        return f"c{key[0]:02d} r{key[1]:02d}  x {tile['x0']:4.0f}-{tile['x1']:<4.0f}  y {tile['y0']:4.0f}-{tile['y1']:<4.0f}"

    def contents(tile):
        ranked = tile["units"].most_common()
        units = [f"{unit} {number} ({UNITS[unit.split('.')[-1]]})" for unit, number in ranked if unit.split(".")[-1] in UNITS]
        others = [f"{unit} {number}" for unit, number in ranked if unit.split(".")[-1] not in UNITS]
        return "; ".join(part for part in (", ".join(units[:5]) or "no unit registers", ", ".join(others[:4])) if part)

    def flags(tile):
        return ", ".join(f"{label} {tile['flags'][label]}" for label, _ in FLAGS if tile["flags"][label])

    ranked = sorted((key for key in logic_tiles if tiles[key]["worst"][0] is not None), key=lambda key: tiles[key]["worst"][0])
    header = f"  {'tile':33} {'decap pF':>9} " + " ".join(f"{result['name']:>13}" for result in results)
    say("The five lowest tiles by worst ratio, and the units and other cells that they hold (logic cells,")
    say("by instance name) are listed below.")
    say(header)
    for key in ranked[:5]:
        tile = tiles[key]
        say(f"  {tile_label(key):33} {tile['decap'] * 1e12:9.2f} "
            + " ".join(f"{tile['ratios'][result['name']]:13.2f}" if tile['ratios'][result['name']] is not None else f"{'-':>13}"
                       for result in results))
        say(textwrap.fill(contents(tile), 100, initial_indent=" " * 6, subsequent_indent=" " * 8))
        say("      C_sw " + ", ".join(f"{result['name']} {tile['energy'][result['name']] / VDD ** 2 * 1e12:.2f} pF "
                                     f"({tile['sram'][result['name']] / VDD ** 2 * 1e12:.2f} of it SRAM)" for result in results))
        if tile["flags"]:
            say(f"      holds {flags(tile)}")
    say("")
    low = [key for key in ranked if tiles[key]["worst"][0] < LOW_RATIO]
    say(f"Tiles with a worst ratio under {LOW_RATIO:g}: {len(low)}")
    for key in low:
        tile = tiles[key]
        marks = flags(tile)
        say(f"  {tile_label(key):33} {tile['worst'][0]:6.2f} in {tile['worst'][1]:14} "
            f"{'FLAGGED ' + marks if marks else 'no sensitive logic'}")
    say("")
    flagged_tiles = [key for key in ranked if tiles[key]["flags"]]
    say("Tiles that hold the sensitive logic and their worst ratio:")
    for label, _ in FLAGS:
        holding = [key for key in flagged_tiles if tiles[key]["flags"][label]]
        if holding:
            worst = holding[0]
            say(f"  {label:15} {len(holding):3d} tiles, lowest {tiles[worst]['worst'][0]:6.2f} at c{worst[0]:02d} r{worst[1]:02d}")
        else:
            say(f"  {label:15} in no tile")
    say("")
    say("4 Scope")
    say("")
    say("This is a first-order charge estimate, not a dynamic drop analysis, which the project does not")
    say("run. It compares the gate capacitance of the decap cells with one cycle's switched charge.")
    say("At a ratio R, the decap alone would sag by about VDD / R if it supplied a whole cycle's charge.")
    say("It leaves out the grid's resistance and inductance, the package, the intrinsic capacitance of")
    say("idle cells and wells, and the supply current within the cycle.")
    say("")

    draw_map(options.map, die, (*core, options.tile), tiles, macros, options.scale)
    say(f"Map: {options.map}")
    Path(options.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not passed:
        raise InputError(f"decap is {bar_result['ratio']:.2f} times C_sw of {options.bar_workload}, "
                         f"under the bar of {options.bar:g}")
    print(f"decap_report: PASS, decap {decap_total * 1e9:.4f} nF, {bar_result['ratio']:.2f} times C_sw of {options.bar_workload}")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"decap_report: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
