#!/usr/bin/env python3
# ============================================================================
# decap_conflicts.py    Signal nets with Metal1 beside newly placed decaps
# ============================================================================

import argparse
import re
import sys


def fail(message):
    print(f"decap_conflicts: FAILED, {message}", file=sys.stderr)
    sys.exit(1)


def read_boxes(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                fail(f"unparsed line in {path}: {line.strip()}")
            boxes.append(tuple(float(word) for word in words[1:]))
    return boxes


class Bins:
    def __init__(self, boxes, size=10.0):
        self.size = size
        self.bins = {}
        for box in boxes:
            for key in self.keys(box):
                self.bins.setdefault(key, []).append(box)

    def keys(self, box):
        for column in range(int(box[0] // self.size), int(box[2] // self.size) + 1):
            for row in range(int(box[1] // self.size), int(box[3] // self.size) + 1):
                yield column, row

    def hits(self, box):
        for key in self.keys(box):
            for other in self.bins.get(key, ()):
                if box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]:
                    return True
        return False


# Metal1 pieces of a routing statement: segments at their width (the
# default width where none is given), vias down to Metal1 and patches, each
# as a box in um
def metal1_boxes(statement, units):
    for piece in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
        words = piece.split()
        if not words or words[0] != "Metal1":
            continue
        half = (int(words[1]) / units if len(words) > 1 and words[1].isdigit() else 0.16) / 2
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece):
            last = points[-1] if points else (0.0, 0.0)
            points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
        if not points:
            raise ValueError(piece.strip())
        for start, end in zip(points, points[1:]):
            yield (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                   max(start[0], end[0]) + half, max(start[1], end[1]) + half)
        if len(points) == 1:
            x, y = points[0]
            patch = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", piece)
            if patch:
                left, bottom, right, top = (int(value) / units for value in patch.groups())
                yield (x + left, y + bottom, x + right, y + top)
            else:
                yield (x, y, x, y)


def main():
    parser = argparse.ArgumentParser(description="nets whose Metal1 lies near the given boxes")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--boxes", required=True, help="lines of: name x1 y1 x2 y2 in um")
    parser.add_argument("--halo", type=float, default=0.3, help="um beyond each box")
    args = parser.parse_args()

    boxes = read_boxes(args.boxes)
    halo = args.halo
    bins = Bins([(left - halo, bottom - halo, right + halo, top + halo) for left, bottom, right, top in boxes])

    units = None
    in_nets = False
    seen_nets = False
    statement = []
    found = []
    with open(args.def_path) as handle:
        for line in handle:
            text = line.strip()
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                if match:
                    units = int(match.group(1))
                continue
            if re.match(r"NETS \d+ ;", text):
                in_nets = seen_nets = True
                continue
            if not in_nets:
                continue
            if text == "END NETS":
                in_nets = False
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            name = whole.split()[1]
            try:
                if any(bins.hits(box) for box in metal1_boxes(whole, units)):
                    found.append(name)
            except ValueError as error:
                fail(f"unparsed routing of {name}: {error}")
    if units is None or not seen_nets:
        fail(f"no UNITS or NETS section in {args.def_path}")
    print(f"decap_conflicts: {len(found)} nets within {halo} um of {len(boxes)} new decaps", file=sys.stderr)
    for name in found:
        print(name)


if __name__ == "__main__":
    main()
