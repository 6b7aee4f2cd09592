#!/usr/bin/env python3
# ============================================================================
# cdl_devices.py    Device count of every cell in a CDL
# ============================================================================

import argparse
import sys
from pathlib import Path

# Element letters of SPICE primitives: MOS, resistor, capacitor, diode,
# bipolar, JFET, inductor
DEVICE_LETTERS = set("MRCDQJL")


def read_cells(path):
    lines = []
    for line in path.read_text().splitlines():
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)

    cells = {}
    cell = None
    for number, line in enumerate(lines, 1):
        words = line.split("$")[0].split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].upper()
        if keyword == ".SUBCKT":
            if cell is not None or len(words) < 2:
                raise SystemExit(f"cdl_devices: {path}:{number}: unexpected .SUBCKT")
            cell = words[1]
            cells[cell] = {"devices": 0, "instances": []}
        elif keyword == ".ENDS":
            if cell is None:
                raise SystemExit(f"cdl_devices: {path}:{number}: .ENDS outside a cell")
            cell = None
        elif keyword.startswith("."):
            continue
        elif cell is None:
            raise SystemExit(f"cdl_devices: {path}:{number}: element outside a cell: {line.strip()}")
        elif keyword[0] in DEVICE_LETTERS:
            cells[cell]["devices"] += 1
        elif keyword[0] == "X":
            # The last word that is not a parameter names the subcircuit
            names = [word for word in words[1:] if "=" not in word]
            cells[cell]["instances"].append(names[-1])
        else:
            raise SystemExit(f"cdl_devices: {path}:{number}: unknown element: {line.strip()}")
    if cell is not None:
        raise SystemExit(f"cdl_devices: {path}: cell {cell} has no .ENDS")
    return cells


def count(cells, name, seen=()):
    if name not in cells:
        raise SystemExit(f"cdl_devices: subcircuit {name} is not defined")
    if name in seen:
        raise SystemExit(f"cdl_devices: subcircuit {name} contains itself")
    cell = cells[name]
    return cell["devices"] + sum(count(cells, child, seen + (name,)) for child in cell["instances"])


def main():
    parser = argparse.ArgumentParser(description="Device count of every cell in a CDL")
    parser.add_argument("cdl", type=Path)
    parser.add_argument("--out", type=Path, required=True, help="table of cell and device count")
    arguments = parser.parse_args()

    if not arguments.cdl.is_file():
        print(f"cdl_devices: no CDL at {arguments.cdl}", file=sys.stderr)
        return 1
    cells = read_cells(arguments.cdl)
    if not cells:
        print(f"cdl_devices: no cell in {arguments.cdl}", file=sys.stderr)
        return 1

    devices = {name: count(cells, name) for name in cells}
    empty = sorted(name for name, total in devices.items() if total == 0)
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w") as table:
        for name in sorted(devices):
            table.write(f"{name}\t{devices[name]}\n")
    print(f"cdl_devices: {len(cells)} cells in {arguments.cdl.name}, {len(empty)} without a device: "
          + (", ".join(empty) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
