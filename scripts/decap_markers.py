#!/usr/bin/env python3
# ============================================================================
# decap_markers.py    Metal1 spacing markers and the shapes behind them
# ============================================================================

import argparse
import glob
import os
import re
import sys

import klayout.db as kdb
import klayout.rdb as krdb

from decap_conflicts import metal1_boxes

METAL1 = (8, 0)
RULES = ("M1.b",)


def fail(message):
    print(f"decap_markers: FAILED, {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF placement and Metal1 wires
# ----------------------------------------------------------------------------

def read_def(path, sizes):
    units = None
    components = {}
    wires = []
    section = None
    net = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                if found:
                    units = int(found.group(1))
                continue
            if re.match(r"(COMPONENTS|NETS|SPECIALNETS) ", text):
                section = text.split()[0]
                continue
            if text.startswith("END ") and text.split()[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            current, statement = statement.strip(), ""
            if section == "COMPONENTS":
                found = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", current)
                if found and found.group(2) in sizes:
                    name, master = found.group(1), found.group(2)
                    x, y = int(found.group(3)) / units, int(found.group(4)) / units
                    width, height = sizes[master]
                    if found.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    components[name] = (master, kdb.DBox(x, y, x + width, y + height))
                continue
            if current.startswith("- "):
                net = current.split()[1]
            try:
                for left, bottom, right, top in metal1_boxes(current, units):
                    wires.append((net, section, kdb.DBox(left, bottom, right, top)))
            except ValueError as error:
                fail(f"unparsed routing of {net}: {error}")
    if units is None:
        fail(f"no UNITS line in {path}")
    if not components:
        fail(f"no placed cells read from {path}")
    return components, wires


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no cell sizes read from the LEF files")
    return sizes


# ----------------------------------------------------------------------------
# Shapes at an edge
# ----------------------------------------------------------------------------

class Grid:
    """Boxes binned by 10 um squares"""

    def __init__(self, entries, box_of):
        self.bins = {}
        for entry in entries:
            box = box_of(entry)
            for column in range(int(box.left // 10), int(box.right // 10) + 1):
                for row in range(int(box.bottom // 10), int(box.top // 10) + 1):
                    self.bins.setdefault((column, row), []).append(entry)

    def near(self, box):
        seen = []
        for column in range(int(box.left // 10), int(box.right // 10) + 1):
            for row in range(int(box.bottom // 10), int(box.top // 10) + 1):
                seen.extend(self.bins.get((column, row), []))
        return seen


def shapes_at(layout, top, layer, edge, components, wires):
    probe = kdb.DBox(edge.p1, edge.p2).enlarged(0.002, 0.002)
    found = []
    shapes = kdb.RecursiveShapeIterator(layout, top, layer, probe.to_itype(layout.dbu), True)
    while not shapes.at_end():
        path = shapes.path()
        if path:
            master = layout.cell(path[0].cell_inst().cell_index).name
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            owner = "?"
            for name, (placed, outline) in components.near(box):
                if placed == master and outline.enlarged(0.001, 0.001).contains(box.center()):
                    owner = name
                    break
            found.append(("cell", master, owner))
        else:
            found.append(("top", "", ""))
        shapes.next()
    labelled = []
    for kind, master, owner in sorted(set(found)):
        if kind == "cell":
            labelled.append(f"{owner} ({master}) Metal1")
            continue
        nets = sorted({f"{net} ({'supply' if section == 'SPECIALNETS' else 'wire'})"
                       for net, section, box in wires.near(probe) if box.overlaps(probe) or box.touches(probe)})
        labelled.append("wire " + (", ".join(nets) if nets else "(net not matched in the DEF)"))
    return labelled


def classify(first, second):
    def is_decap(label):
        return "sg13g2_decap_" in label

    def is_wire(label):
        return label.startswith("wire ")

    sides = [first, second]
    decaps = [any(is_decap(label) for label in side) for side in sides]
    wires = [any(is_wire(label) for label in side) for side in sides]
    if not any(decaps):
        return "no decap"
    if any(wires):
        return "decap against a routed wire"
    if all(decaps):
        owners = {label.split()[0] for side in sides for label in side if is_decap(label)}
        return "decap drawing" if len(owners) == 1 else "decap against decap"
    return "decap against a neighbour cell"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="output folder of the drc run")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--excerpt", type=int, default=12)
    args = parser.parse_args()

    reports = sorted(glob.glob(os.path.join(args.signoff, "drc", "*.lyrdb")))
    gds = os.path.join(args.signoff, "drc", "checked.gds")
    if not reports:
        fail(f"no marker database in {args.signoff}/drc")
    if not os.path.exists(gds):
        fail(f"no checked GDS {gds}")

    counts = {}
    markers = []
    for report in reports:
        database = krdb.ReportDatabase("")
        database.load(report)
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            counts[rule] = counts.get(rule, 0) + 1
            if rule not in RULES:
                continue
            for value in item.each_value():
                if not value.is_edge_pair():
                    fail(f"a {rule} marker in {report} is not an edge pair: {value}")
                markers.append((rule, os.path.basename(report), value.to_s(), value.edge_pair()))

    sizes = read_sizes(args.lef)
    components, wires = read_def(args.def_path, sizes)
    components = Grid(list(components.items()), lambda entry: entry[1][1])
    wires = Grid(wires, lambda entry: entry[2])
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    layer = layout.find_layer(*METAL1)
    if layer is None:
        fail(f"no Metal1 layer {METAL1} in {gds}")

    lines = ["Markers by rule: " + (", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none")]
    classes = {}
    table = []
    for number, (rule, report, text, pair) in enumerate(markers, 1):
        first = shapes_at(layout, top, layer, pair.first, components, wires)
        second = shapes_at(layout, top, layer, pair.second, components, wires)
        if not first or not second:
            fail(f"marker {number} ({text}): no Metal1 shape found at one of its edges")
        kind = classify(first, second)
        classes[kind] = classes.get(kind, 0) + 1
        box = pair.bbox()
        table.append(f"{number:5d} {rule:5s} {box.center().x:9.3f} {box.center().y:9.3f}  "
                     f"{' + '.join(first)}  |  {' + '.join(second)}  |  {kind}")

    lines.append(f"{rule_names()} markers: {len(markers)}")
    for kind, count in sorted(classes.items(), key=lambda entry: -entry[1]):
        lines.append(f"  {kind}: {count}")
    lines.append("")
    lines.append(f"First {min(args.excerpt, len(markers))} markers as the marker database holds them:")
    for rule, report, text, pair in markers[:args.excerpt]:
        lines.append(f"  {report} {rule} {text}")
    lines.append("")
    lines.append("    #  rule       x um      y um  first edge's shapes  |  second edge's shapes  |  class")
    lines.extend(table)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(classes) + 2 + min(args.excerpt, len(markers)) + 3]))


def rule_names():
    return "/".join(RULES)


if __name__ == "__main__":
    main()
