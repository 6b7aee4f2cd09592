#!/usr/bin/env python3
# ============================================================================
# spef_split_nets.py    Nets whose extracted pins do not all join
# ============================================================================

import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: spef_split_nets.py FILE.spef")

names = {}
split = []
nets = 0
in_map = False
net = None
section = None
pins = []
edges = []


def joined(pins, edges):
    parent = {}

    def root(node):
        while parent.get(node, node) != node:
            node = parent[node]
        return node

    for first, second in edges:
        first_root, second_root = root(first), root(second)
        if first_root != second_root:
            parent[first_root] = second_root
    return len({root(pin) for pin in pins}) <= 1


with open(sys.argv[1]) as spef:
    for line in spef:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            match = re.match(r"\*(\d+) (\S+)", line)
            if match:
                names[match.group(1)] = match.group(2)
                continue
            if line.startswith("*"):
                in_map = False
        if line.startswith("*D_NET"):
            net = line.split()[1].lstrip("*")
            section = None
            pins = []
            edges = []
            nets += 1
        elif net is None:
            continue
        elif line.startswith("*CONN"):
            section = "pins"
        elif line.startswith("*CAP"):
            section = "caps"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            if len(pins) > 1 and not joined(pins, edges):
                split.append(names.get(net, net))
            net = None
        elif section == "pins":
            fields = line.split()
            if len(fields) >= 2 and fields[0] in ("*I", "*P"):
                pins.append(fields[1])
        elif section == "res":
            fields = line.split()
            if len(fields) >= 4:
                edges.append((fields[1], fields[2]))

if nets == 0:
    sys.exit(f"spef_split_nets: no net read from {sys.argv[1]}")
for name in split:
    print(name)
print(f"spef_split_nets: {len(split)} of {nets} nets split", file=sys.stderr)
sys.exit(1 if split else 0)
