# ============================================================================
# compare_base_layers.py    Layers under Metal1 of two GDS files
# ============================================================================

import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--map", required=True, help="kit layer map of the routing stack")
parser.add_argument("--properties", required=True, help="kit layer properties (.lyp)")
parser.add_argument("reference")
parser.add_argument("changed")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Rows of the map that carry wires or vias name the metal stack, Metal1 to
# TopMetal2 and the vias between them. Every datatype of those layer numbers
# is left out, pins and text included.
metal_numbers = set()
for line in open(args.map):
    fields = line.split()
    if len(fields) == 4 and not line.startswith("#") and "VIA" in fields[1].split(","):
        metal_numbers.add(int(fields[2]))

names = {}
for entry in ElementTree.parse(args.properties).getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if name and source and "/" in source:
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name

if not metal_numbers or not names:
    sys.exit("compare_base_layers: no layers read from the kit's files")

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------


def read(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"compare_base_layers: {path} has {len(layout.top_cells())} top cells")
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return layout, indexes


reference, reference_layers = read(args.reference)
changed, changed_layers = read(args.changed)

layers = set(names) | set(reference_layers) | set(changed_layers)
layers = sorted(key for key in layers if key[0] not in metal_numbers)

# The regions are kept in their hierarchy while the XOR runs, which gives the
# flat result in a fraction of the time for the SRAM arrays. Texts are
# compared as small boxes at their origins.
store = db.DeepShapeStore()
store.threads = 4

failures = 0
compared = 0
print(f"{'layer':<8} {'name':<22} {'reference':>10} {'changed':>10} {'xor':>6} {'texts':>9}")
for key in layers:
    name = names.get(key, "(not in the kit)")
    in_reference = key in reference_layers
    in_changed = key in changed_layers
    if not in_reference and not in_changed:
        continue
    regions = []
    labels = []
    for layout, indexes in ((reference, reference_layers), (changed, changed_layers)):
        if key in indexes:
            shapes = layout.top_cell().begin_shapes_rec(indexes[key])
            regions.append(db.Region(shapes, store))
            labels.append(db.Texts(shapes, store).polygons(1))
        else:
            regions.append(db.Region())
            labels.append(db.Region())
    difference = (regions[0] ^ regions[1]).count() + (labels[0] ^ labels[1]).count()
    note = ""
    if in_reference != in_changed:
        note = "  missing from the " + ("changed" if in_reference else "reference") + " file"
        failures += 1
    elif difference:
        failures += 1
    compared += 1
    label = f"{key[0]}/{key[1]}"
    print(f"{label:<8} {name:<22} {regions[0].count():>10} {regions[1].count():>10} {difference:>6} {labels[0].count():>9}{note}")

empty = sum(1 for key in layers if key not in reference_layers and key not in changed_layers)
print(f"compare_base_layers: {compared} layers compared, {empty} more of the kit's are empty in both files,"
      f" {len(metal_numbers)} metal and via layers left out")
if failures:
    sys.exit(f"compare_base_layers: FAIL, {failures} layers differ")
print("compare_base_layers: pass, every layer under Metal1 is unchanged")
