# Patches for met3 islands under the minimum area
#
# The detailed router leaves short met3 jogs between a via from met2 and a via to met4 (0.585 x 0.33 um, 0.19 um2
# against the rule's 0.24) and never patches them. Each such island gets a rectangle of the same net, widened
# along met3 until it has the area, as a patch in that net's route, where its spacing to every other shape allows.
# A special wire of the net would not do: the router's checker leaves special wires out of the area.

import os
import sys

import odb

from route_shapes import GRID, Index, add_patch, placement, touching, via_boxes, wide_grown

LAYER = "met3"
SPACING = 300
TARGET = 245000


def wire_rects(wire, layer):
    rects = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                rects += via_boxes(shape, item.point, layer)
            elif shape.getTechLayer() == layer:
                rects.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return rects


def floor_grid(value):
    return value // GRID * GRID


def ceil_grid(value):
    return -(-value // GRID) * GRID


def islands(rects):
    groups = []
    for rect in rects:
        joined = [g for g in groups if any(touching(rect, r) for r in g)]
        merged = [rect]
        for group in joined:
            merged += group
            groups.remove(group)
        groups.append(merged)
    return groups


def union_area(rects):
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def main(path_in, path_out):
    db = odb.dbDatabase.create()
    odb.read_db(db, path_in)
    block = db.getChip().getBlock()
    layer = db.getTech().findLayer(LAYER)

    index = Index()
    nets = {}
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() == layer:
                    index.add((box.xMin(), box.yMin(), box.xMax(), box.yMax()), net.getName())
        if net.getWire() is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        rects = wire_rects(net.getWire(), layer)
        nets[net.getName()] = (net, rects)
        for rect in rects:
            index.add(rect, net.getName())
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        place = placement(inst)
        for box in master.getObstructions():
            if box.getTechLayer() == layer:
                # On W27d a patch 0.35 um from bank 2's obstruction kept the plain spacing and broke the wide one
                index.add(wide_grown(place((box.xMin(), box.yMin(), box.xMax(), box.yMax())), LAYER, wide=True),
                          "obstruction")
        for iterm in inst.getITerms():
            owner = iterm.getNet().getName() if iterm.getNet() else "pin"
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() == layer:
                        index.add(wide_grown(place((box.xMin(), box.yMin(), box.xMax(), box.yMax())), LAYER), owner)

    small = patched = 0
    for name, (net, rects) in nets.items():
        for group in islands(rects):
            if union_area(group) >= TARGET - 5000:
                continue
            small += 1
            x1 = min(r[0] for r in group)
            y1 = min(r[1] for r in group)
            x2 = max(r[2] for r in group)
            y2 = max(r[3] for r in group)
            need = -(-TARGET // (y2 - y1)) - (x2 - x1)
            # Both ends, then either one, on the manufacturing grid
            for left in (need // 2, 0, need):
                patch = (floor_grid(x1 - left), floor_grid(y1), ceil_grid(x2 + need - left), ceil_grid(y2))
                if index.clear(patch, name, SPACING):
                    add_patch(net, layer, patch)
                    index.add(patch, name)
                    patched += 1
                    break
            else:
                print(f"min_area: no room for a patch on {name} at {x1 / 1000:.3f} {y1 / 1000:.3f}")
    print(f"min_area: {small} {LAYER} islands under the minimum area, {patched} patched")
    odb.write_db(db, path_out)


main(sys.argv[1] if len(sys.argv) > 1 else os.environ["MIN_AREA_IN"],
     sys.argv[2] if len(sys.argv) > 2 else os.environ["MIN_AREA_OUT"])
