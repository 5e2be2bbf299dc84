# Notches under each layer's spacing on met1 to met4 of a routed DEF, and the rectangle that fills each
# (flow/notch_fill.py writes the DEF and adds the fills)
#
#   $PYTHON_EXE flow/notches.py DEF FILLS LEF...
#
# FILLS gets one fill a line: layer, x1 y1 x2 y2 in database units. A fill spans the gap between a pair of facing
# edges over the length along which they face.

import sys

import klayout.db as kdb

# Layer, its GDS number in the DEF reader's default map, and its spacing in nm
LAYERS = [("met1", 5, 140), ("met2", 7, 140), ("met3", 9, 300), ("met4", 11, 300)]


def fill(pair):
    first, second = pair.first, pair.second
    box = first.bbox() + second.bbox()
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y))
        high = min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y))
        if high > low:
            box = kdb.Box(box.left, low, box.right, high)
    elif first.dy() == 0 and second.dy() == 0:
        low = max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x))
        high = min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x))
        if high > low:
            box = kdb.Box(low, box.bottom, high, box.top)
    return box


def main(def_path, fills_path, lefs):
    options = kdb.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    count = 0
    with open(fills_path, "w") as out:
        for name, number, spacing in LAYERS:
            index = layout.find_layer(number, 0)
            if index is None:
                raise SystemExit(f"notches: no {name} ({number}/0) in {def_path}")
            region = kdb.Region(top.begin_shapes_rec(index))
            region.merge()
            pairs = list(region.notch_check(spacing).each())
            for pair in pairs:
                box = fill(pair)
                if box.width() <= 0 or box.height() <= 0:
                    raise SystemExit(f"notches: no fill for the notch {pair} on {name}")
                out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                print(f"notches: {name} {box.left / 1000:.3f} {box.bottom / 1000:.3f} "
                      f"{box.right / 1000:.3f} {box.top / 1000:.3f}")
            print(f"notches: {name}, {region.count()} polygons, {len(pairs)} notches under {spacing} nm")
            count += len(pairs)
    print(f"notches: {count} in all")


if len(sys.argv) < 4:
    raise SystemExit("usage: notches.py DEF FILLS LEF...")
main(sys.argv[1], sys.argv[2], sys.argv[3:])
