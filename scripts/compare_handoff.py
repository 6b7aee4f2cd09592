#!/usr/bin/env python3
# ============================================================================
# compare_handoff.py    Abstract and port figures of two releases
# ============================================================================
"""Compare the hand-off abstract and timing-view port figures of two releases.

The abstracts must agree in outline, pins, pin layers and shapes and
obstructions; every difference is printed and fails the run. The port
figures of each corner are printed side by side with their change.
"""

import argparse
import re
import sys
from pathlib import Path


def read_abstract(path):
    """Outline, pins with their shapes, and obstructions of a LEF macro."""
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"compare_handoff: no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, " ".join(words[1:5])))
        pins[match.group(1)] = (direction.group(1) if direction else "", tuple(sorted(shapes)))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not pins or not obstruction:
        raise SystemExit(f"compare_handoff: no pins or no OBS section in {path}")
    return {
        "outline": size.groups(),
        "pins": pins,
        "obstructions": " ".join(obstruction.group(1).split()),
    }


def read_figures(path):
    """Port figures of figures.txt by corner, as {(corner, port, kind): text}."""
    figures = {}
    corner = None
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        if line.endswith(".lib"):
            corner = Path(line).stem.removeprefix("pseq_")
            continue
        words = line.split()
        if corner is None or len(words) < 4:
            raise SystemExit(f"compare_handoff: unparsed line in {path}: {line}")
        if words[1] == "clock" and words[2] == "tree":
            figures[(corner, words[0], "clock tree")] = (float(words[3]), float(words[5]))
        else:
            figures[(corner, words[0], words[1])] = (float(words[2]),)
    if not figures:
        raise SystemExit(f"compare_handoff: no figures in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, type=Path, help="hand-off folder of the earlier release")
    parser.add_argument("--after", required=True, type=Path, help="hand-off folder of the later release")
    args = parser.parse_args()

    differences = 0
    before = read_abstract(args.before / "pseq.lef")
    after = read_abstract(args.after / "pseq.lef")

    print("Abstract")
    if before["outline"] != after["outline"]:
        print(f"  DIFFERS outline {' x '.join(before['outline'])} -> {' x '.join(after['outline'])}")
        differences += 1
    for name in sorted(set(before["pins"]) | set(after["pins"])):
        if before["pins"].get(name) != after["pins"].get(name):
            print(f"  DIFFERS pin {name}: {before['pins'].get(name)} -> {after['pins'].get(name)}")
            differences += 1
    if before["obstructions"] != after["obstructions"]:
        print("  DIFFERS obstructions")
        differences += 1
    layers = sorted({layer for _, shapes in after["pins"].values() for layer, _ in shapes})
    print(f"  outline {' x '.join(after['outline'])} um, {len(after['pins'])} pins on {', '.join(layers)}, "
          f"{differences} differences")

    figures_before = read_figures(args.before / "figures.txt")
    figures_after = read_figures(args.after / "figures.txt")
    if set(figures_before) != set(figures_after):
        raise SystemExit("compare_handoff: the two figure lists name different ports or corners")

    print()
    print("Port figures (ns)")
    print(f"  {'corner':17} {'port':16} {'figure':15} {'before':>15} {'after':>15} {'change':>8}")
    for key in figures_after:
        corner, port, kind = key
        old = figures_before[key]
        new = figures_after[key]
        change = max(abs(a - b) for a, b in zip(old, new))
        show = lambda values: " to ".join(f"{value:.3f}" for value in values)
        print(f"  {corner:17} {port:16} {kind:15} {show(old):>15} {show(new):>15} {change:8.3f}")

    if differences:
        print(f"compare_handoff: FAILED, {differences} differences in the abstract")
        return 1
    print("compare_handoff: the abstracts agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
