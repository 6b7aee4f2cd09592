#!/usr/bin/env python3
# ============================================================================
# liberty_figures.py    Port timing figures read from block views
# ============================================================================

import argparse
import re
import sys


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def parse(path):
    templates = {}
    pins = {}
    template = None
    pin = None
    timing = None
    table = None
    for line in open(path):
        stripped = line.strip()

        match = re.match(r"lu_table_template\((\w+)\)", stripped)
        if match:
            template = templates.setdefault(match.group(1), {})
            continue
        if template is not None:
            match = re.match(r"(index_[12])\(\"([^\"]*)\"\)", stripped)
            if match:
                template[match.group(1)] = numbers(match.group(2))
            elif stripped == "}":
                template = None
            continue

        match = re.match(r"pin\(\"([^\"]+)\"\)", stripped)
        if match:
            pin = pins.setdefault(match.group(1), [])
            continue
        if pin is None:
            continue

        if stripped.startswith("timing()"):
            timing = {"early": False, "tables": {}}
            pin.append(timing)
            continue
        if timing is None:
            continue

        match = re.match(r"(related_pin|timing_type)\s*:\s*\"?([^\";]+)\"?\s*;", stripped)
        if match:
            timing[match.group(1)] = match.group(2)
        elif stripped.startswith("sdf_cond"):
            timing["early"] = True
        else:
            match = re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)", stripped)
            if match:
                table = {"template": match.group(2), "text": ""}
                timing["tables"][match.group(1)] = table
            elif table is not None:
                if stripped == "}":
                    table = None
                else:
                    table["text"] += stripped
    return templates, pins


def rows(templates, table):
    values = numbers(table["text"].replace("values", ""))
    template = templates.get(table["template"], {})
    width = len(template.get("index_2", [])) or len(values)
    return [values[start:start + width] for start in range(0, len(values), width)], template


def at_load(templates, table, load):
    # First row is the fastest clock edge; loads are interpolated linearly.
    matrix, template = rows(templates, table)
    loads = template.get("index_2") or template.get("index_1") or [0.0]
    row = matrix[0]
    if len(row) == 1 or load <= loads[0]:
        return row[0]
    for index in range(1, len(loads)):
        if load <= loads[index] or index == len(loads) - 1:
            low, high = loads[index - 1], loads[index]
            return row[index - 1] + (row[index] - row[index - 1]) * (load - low) / (high - low)
    return row[-1]


def corner_value(templates, table):
    matrix, _ = rows(templates, table)
    return matrix[0][0]


def figures(path, ports, load):
    templates, pins = parse(path)
    found = {}
    for name, timings in pins.items():
        if name in ("pat_clk", "host_clk", "tck"):
            for timing in timings:
                kind = timing.get("timing_type", "")
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    value = max(corner_value(templates, table) for table in timing["tables"].values())
                    found[(name, kind)] = value
        if name not in ports:
            continue
        for timing in timings:
            kind = timing.get("timing_type", "")
            related = timing.get("related_pin", "")
            if kind in ("rising_edge", "falling_edge") and not timing["early"]:
                value = max(at_load(templates, table, load) for table in timing["tables"].values())
                found[(name, "clock_to_output", related)] = value
            elif kind.startswith("setup_") or kind.startswith("hold_"):
                value = max(corner_value(templates, table) for table in timing["tables"].values())
                found[(name, kind.split("_")[0], related)] = value
    return found


def main():
    parser = argparse.ArgumentParser(description="Port timing figures of block Liberty views")
    parser.add_argument("--port", action="append", required=True, help="port to report, repeatable")
    parser.add_argument("--load", type=float, default=0.010, help="output load in pF")
    parser.add_argument("views", nargs="+")
    arguments = parser.parse_args()

    for path in arguments.views:
        found = figures(path, set(arguments.port), arguments.load)
        print(path)
        for clock in ("pat_clk", "host_clk", "tck"):
            early = found.get((clock, "min_clock_tree_path"))
            late = found.get((clock, "max_clock_tree_path"))
            if early is not None and late is not None:
                print(f"  {clock:<16} clock tree   {early:7.3f} to {late:7.3f} ns")
        for port in arguments.port:
            for key, value in sorted(found.items()):
                if key[0] == port and len(key) == 3:
                    print(f"  {port:<16} {key[1]:<15} {value:7.3f} ns  ({key[2]})")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
