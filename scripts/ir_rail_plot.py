#!/usr/bin/env python3
# ============================================================================
# ir_rail_plot.py    Sign-off drop along one Metal1 rail
# ============================================================================

import argparse
import csv
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from decap_report import GLYPHS, write_png  # noqa: E402

LETTERS = {
    **GLYPHS,
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
}

COLOURS = [(40, 90, 200), (200, 40, 40), (120, 120, 120), (40, 150, 70)]

WIDTH, HEIGHT = 960, 440
LEFT, RIGHT, TOP, BOTTOM = 70, 20, 40, 110


def fail(message):
    print(f"ir_rail_plot: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def text(image, words, row, column, colour=(0, 0, 0), size=1):
    for character in words.upper():
        if character not in LETTERS:
            fail(f"no glyph for {character!r}")
        for line, bits in enumerate(LETTERS[character].split()):
            for bit, value in enumerate(bits):
                if value == "1":
                    image[row + line * size:row + (line + 1) * size,
                          column + bit * size:column + (bit + 1) * size] = colour
        column += 6 * size


def read_rail(path, rail_y, x_low, x_high, supply):
    points = []
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[-1] != "Voltage":
            fail(f"unexpected header in {path}")
        for row in rows:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            if abs(y - rail_y) <= 0.75 and x_low <= x <= x_high:
                points.append((x, (supply - volts) * 1e3))
    if not points:
        fail(f"no pin of the rail at y {rail_y} in {path}")
    return sorted(points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--series", action="append", required=True, metavar="LABEL=VOLTAGE_CSV")
    parser.add_argument("--mark", action="append", default=[], metavar="X=LABEL")
    parser.add_argument("--rail-y", type=float, required=True)
    parser.add_argument("--x-range", type=float, nargs=2, required=True)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    x_low, x_high = options.x_range
    series = []
    for item in options.series:
        label, _, path = item.partition("=")
        series.append((label, read_rail(path, options.rail_y, x_low, x_high, options.supply)))

    drops = [drop for _, points in series for _, drop in points]
    y_low = np.floor(min(drops) * 2) / 2
    y_high = np.ceil(max(drops) * 2) / 2
    plot_width = WIDTH - LEFT - RIGHT
    plot_height = HEIGHT - TOP - BOTTOM
    image = np.full((HEIGHT, WIDTH, 3), 255, dtype=np.uint8)

    def pixel(x, drop):
        column = LEFT + int(round((x - x_low) / (x_high - x_low) * (plot_width - 1)))
        row = TOP + int(round((y_high - drop) / (y_high - y_low) * (plot_height - 1)))
        return row, column

    # Grid and axes
    for tick in np.arange(y_low, y_high + 1e-9, 0.5):
        row, _ = pixel(x_low, tick)
        image[row, LEFT:LEFT + plot_width] = (225, 225, 225)
        text(image, f"{tick:.1f}", row - 3, LEFT - 30)
    for tick in np.arange(np.ceil(x_low / 10) * 10, x_high + 1e-9, 10):
        _, column = pixel(tick, y_low)
        image[TOP:TOP + plot_height, column] = (225, 225, 225)
        text(image, f"{tick:.0f}", TOP + plot_height + 6, column - 12)
    image[TOP:TOP + plot_height, [LEFT, LEFT + plot_width - 1]] = (0, 0, 0)
    image[[TOP, TOP + plot_height - 1], LEFT:LEFT + plot_width] = (0, 0, 0)
    text(image, f"VDD DROP (MV) AT EACH PIN OF THE METAL1 RAIL AT Y {options.rail_y:g} UM", 14, LEFT)
    text(image, "X (UM)", TOP + plot_height + 20, LEFT + plot_width // 2 - 18)

    # Marked places
    for item in options.mark:
        place, _, label = item.partition("=")
        _, column = pixel(float(place), y_low)
        image[TOP:TOP + plot_height:3, column] = (60, 60, 60)
        text(image, label, TOP + 6, column + 4, (60, 60, 60))

    # Each layout as a line through its pins
    for number, (label, points) in enumerate(series):
        colour = COLOURS[number % len(COLOURS)]
        corners = [pixel(x, drop) for x, drop in points]
        for (row_a, column_a), (row_b, column_b) in zip(corners, corners[1:]):
            steps = max(abs(row_b - row_a), abs(column_b - column_a), 1)
            for step in range(steps + 1):
                row = row_a + (row_b - row_a) * step // steps
                column = column_a + (column_b - column_a) * step // steps
                image[row - 1:row + 1, column - 1:column + 1] = colour
        for row, column in corners:
            image[row - 2:row + 3, column - 2:column + 3] = colour
        legend_row = TOP + plot_height + 44 + 16 * number
        image[legend_row:legend_row + 7, LEFT:LEFT + 24] = colour
        text(image, f"{label}, WORST {max(drop for _, drop in points):.3f} MV", legend_row, LEFT + 32)

    options.out.parent.mkdir(parents=True, exist_ok=True)
    write_png(options.out, image)
    print(f"ir_rail_plot: wrote {options.out}")


if __name__ == "__main__":
    main()
