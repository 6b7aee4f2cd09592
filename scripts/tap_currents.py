#!/usr/bin/env python3
# ============================================================================
# tap_currents.py    Supply current of each tap from a sign-off run
# ============================================================================

"""Current through each supply tap of a sign-off run's IR analysis.

The current of a tap is the sum of the branch currents that leave its
source box. The sum over a rail's taps must equal the run's power over the
supply voltage within the tolerance, or the script fails.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

TOLERANCE = 0.02


def fail(message):
    print(f"tap_currents: FAILED: {message}")
    sys.exit(1)


def read_sources(script):
    text = script.read_text()
    line = next((l for l in text.splitlines() if l.startswith("set ::so::sources")), None)
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"', text, re.M)
    if line is None or volts is None:
        fail(f"no sources or voltage in {script}")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)
    if not boxes:
        fail(f"unparsed source line in {script}")
    return float(volts.group(1)), [(layer, *(int(v) / 1000.0 for v in box)) for layer, *box in boxes]


def read_branches(table):
    branches = []
    with table.open() as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or len(header) != 7 or header[-1] != "Current":
            fail(f"unexpected header in {table}")
        for number, row in enumerate(rows, start=2):
            try:
                branches.append((float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6])))
            except (IndexError, ValueError):
                fail(f"unparsed line {number} of {table}")
    if not branches:
        fail(f"no branches in {table}")
    return branches


def tap_current(box, branches):
    _, x0, y0, x1, y1 = box
    margin = 1e-4

    def inside(x, y):
        return x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin

    return sum(abs(i) for xa, ya, xb, yb, i in branches if inside(xa, ya) != inside(xb, yb))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="sign-off run folder, e.g. build/signoff/pseq")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    report = args.run / "report.json"
    if not report.is_file():
        fail(f"missing {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"no power_mw in {report}")
    power_w = figures["power_mw"] / 1000.0

    status = 0
    print(f"{'net':5} {'x (um)':>10} {'y (um)':>10} {'current (mA)':>13}")
    for net in args.nets:
        script = args.run / "ir" / f"{net}.tcl"
        table = args.run / "ir" / f"{net}.current.csv"
        for path in (script, table):
            if not path.is_file():
                fail(f"missing {path}")
        volts, boxes = read_sources(script)
        branches = read_branches(table)

        total = 0.0
        for box in boxes:
            current = tap_current(box, branches)
            total += current
            print(f"{net:5} {(box[1] + box[3]) / 2:10.3f} {(box[2] + box[4]) / 2:10.3f} {current * 1e3:13.3f}")

        expected = power_w / volts
        error = abs(total - expected) / expected
        print(f"{net:5} total {total * 1e3:.3f} mA, power over supply {expected * 1e3:.3f} mA, "
              f"difference {error * 100:.2f}%")
        if error > TOLERANCE:
            print(f"tap_currents: {net} taps carry {total * 1e3:.3f} mA, not {expected * 1e3:.3f} mA")
            status = 1

    if status:
        fail("tap currents do not add up to the run's power")
    print("tap_currents: PASSED")


if __name__ == "__main__":
    main()
