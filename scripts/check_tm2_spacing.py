# ============================================================================
# check_tm2_spacing.py    TopMetal2 spacing of wide parallel lines
# ============================================================================

# Run as: $PYTHON_EXE scripts/check_tm2_spacing.py final.gds

import pathlib
import sys

import klayout.db as db

TOPMETAL2 = 134
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0
SEARCH_UM = 20.0
PENDING_KEY = "topmetal2_spacing"


def pending_keys(root):
    path = root / "signoff" / "pending"
    if not path.exists():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def fail(text):
    print(f"FAIL  {text}")
    print("TopMetal2 spacing check: 1 failed")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: check_tm2_spacing.py GDS")
    gds = pathlib.Path(sys.argv[1])
    if not gds.is_file():
        fail(f"missing input {gds}")

    layout = db.Layout()
    layout.read(str(gds))
    if len(layout.top_cells()) != 1:
        fail(f"{gds} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    dbu = layout.dbu

    # Drawn metal and pins together, flattened through the macros
    metal = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TOPMETAL2 and info.datatype in (0, 2):
            metal.insert(db.Region(top.begin_shapes_rec(index)))
    metal.merge()
    if metal.is_empty():
        fail(f"no TopMetal2 in {gds}")
    if not all(polygon.is_box() or polygon.to_simple_polygon().is_rectilinear() for polygon in metal.each()):
        fail("TopMetal2 holds non-rectilinear shapes, which this check does not measure")

    # Parts wider than 5 um survive an opening by half that width
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    wide_edges = wide.edges()

    # Facing edges closer than the search distance along more than 50 um.
    # The pair counts where the part on one side is wide and runs beside
    # the other edge for more than 50 um.
    run = round(RUN_UM / dbu)
    pairs = metal.space_check(round(SEARCH_UM / dbu), False, db.Metrics.Projection, None, run + 1, None)

    checked = 0
    worst = None
    violations = []
    for pair in pairs.each():
        best = 0
        for own, other in ((pair.first, pair.second), (pair.second, pair.first)):
            for part in (db.Edges([own]) & wide_edges).each():
                if part.dx() == 0:
                    low, high = sorted((part.p1.y, part.p2.y))
                    other_low, other_high = sorted((other.p1.y, other.p2.y))
                else:
                    low, high = sorted((part.p1.x, part.p2.x))
                    other_low, other_high = sorted((other.p1.x, other.p2.x))
                best = max(best, min(high, other_high) - max(low, other_low))
        if best <= run:
            continue
        checked += 1
        gap = pair.distance() * dbu
        place = pair.bbox().center()
        if worst is None or gap < worst[0]:
            worst = (gap, place.x * dbu, place.y * dbu, best * dbu)
        if gap < SPACE_UM - dbu / 2:
            violations.append((gap, place.x * dbu, place.y * dbu, best * dbu))

    print(f"note  {metal.count()} TopMetal2 shapes, {wide.count()} parts wider than {WIDE_UM:g} um, "
          f"{checked} facing runs over {RUN_UM:g} um within {SEARCH_UM:g} um")
    if worst is None:
        fail(f"no wide TopMetal2 lines run side by side within {SEARCH_UM:g} um, so the grid was not seen")
    text = (f"{len(violations)} TopMetal2 gaps under {SPACE_UM:g} um beside wide lines, "
            f"worst gap {worst[0]:.3f} um at ({worst[1]:.1f}, {worst[2]:.1f}) um along {worst[3]:.1f} um")

    listed = PENDING_KEY in pending_keys(pathlib.Path(__file__).resolve().parent.parent)
    ok = not violations
    for gap, x, y, length in sorted(violations)[:10]:
        print(f"      gap {gap:.3f} um at ({x:.1f}, {y:.1f}) um along {length:.1f} um")
    if ok and listed:
        print(f"FAIL  {text}, but signoff/pending still lists {PENDING_KEY}")
        print("TopMetal2 spacing check: 1 failed")
        sys.exit(1)
    if ok:
        print(f"pass  {text}")
        print("TopMetal2 spacing check: all passed")
        sys.exit(0)
    if listed:
        print(f"OPEN  {text} (signoff/pending: {PENDING_KEY})")
        print("TopMetal2 spacing check: passed, 1 open in signoff/pending")
        sys.exit(0)
    print(f"FAIL  {text}")
    print("TopMetal2 spacing check: 1 failed")
    sys.exit(1)


if __name__ == "__main__":
    main()
