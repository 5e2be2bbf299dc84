# Patches for met3 islands under the minimum area
#
# The detailed router leaves short met3 jogs between a via from met2 and a via to met4 (0.585 x 0.33 um, 0.19 um2
# against the rule's 0.24) and never patches them. Each such island gets a rectangle of the same net, widened
# along met3 until it has the area, as a patch in that net's route, where its spacing to every other shape allows.
# A special wire of the net would not do: the router's checker leaves special wires out of the area.

import os
import sys
from collections import defaultdict

import odb

LAYER = "met3"
SPACING = 300
TARGET = 245000
BUCKET = 5000
GRID = 5


def via_boxes(shape, point, layer):
    via = shape.getTechVia()
    x, y = point.getX(), point.getY()
    return [(x + b.xMin(), y + b.yMin(), x + b.xMax(), y + b.yMax())
            for b in via.getBoxes() if b.getTechLayer() == layer]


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


def add_patch(net, layer, rect):
    x = (rect[0] + rect[2]) // 2 // GRID * GRID
    y = (rect[1] + rect[3]) // 2 // GRID * GRID
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addRect(rect[0] - x, rect[1] - y, rect[2] - x, rect[3] - y)
    encoder.end()


def floor_grid(value):
    return value // GRID * GRID


def ceil_grid(value):
    return -(-value // GRID) * GRID


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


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


# The eight orientations as maps of a master point; the one that puts every pin where the instance has it is the
# instance's, so no convention of the database's transform is assumed
TURNS = [lambda x, y: (x, y), lambda x, y: (-y, x), lambda x, y: (-x, -y), lambda x, y: (y, -x),
         lambda x, y: (-x, y), lambda x, y: (-y, -x), lambda x, y: (x, -y), lambda x, y: (y, x)]


def placement(inst):
    master = inst.getMaster()
    box = inst.getBBox()
    pins = []
    for iterm in inst.getITerms():
        shapes = [b for mpin in iterm.getMTerm().getMPins() for b in mpin.getGeometry() if b.getTechLayer()]
        if len(shapes) == 1:
            pin = iterm.getBBox()
            pins.append(((shapes[0].xMin(), shapes[0].yMin(), shapes[0].xMax(), shapes[0].yMax()),
                         (pin.xMin(), pin.yMin(), pin.xMax(), pin.yMax())))
        if len(pins) == 8:
            break
    for turn in TURNS:
        corners = [turn(x, y) for x, y in ((0, 0), (master.getWidth(), master.getHeight()))]
        dx = box.xMin() - min(c[0] for c in corners)
        dy = box.yMin() - min(c[1] for c in corners)

        def place(rect, turn=turn, dx=dx, dy=dy):
            a = turn(rect[0], rect[1])
            b = turn(rect[2], rect[3])
            return (min(a[0], b[0]) + dx, min(a[1], b[1]) + dy, max(a[0], b[0]) + dx, max(a[1], b[1]) + dy)

        if pins and all(place(local) == placed for local, placed in pins):
            return place
    raise RuntimeError(f"no orientation of {inst.getName()} matches its pins")


class Index:
    def __init__(self):
        self.cells = defaultdict(list)

    def keys(self, rect):
        for i in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for j in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                yield i, j

    def add(self, rect, owner):
        for key in self.keys(rect):
            self.cells[key].append((rect, owner))

    def clear(self, rect, owner):
        grown = (rect[0] - SPACING + 1, rect[1] - SPACING + 1, rect[2] + SPACING - 1, rect[3] + SPACING - 1)
        for key in self.keys(grown):
            for other, other_owner in self.cells[key]:
                if other_owner != owner and touching(grown, other):
                    return False
        return True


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
                index.add(place((box.xMin(), box.yMin(), box.xMax(), box.yMax())), "obstruction")
        for iterm in inst.getITerms():
            owner = iterm.getNet().getName() if iterm.getNet() else "pin"
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() == layer:
                        index.add(place((box.xMin(), box.yMin(), box.xMax(), box.yMax())), owner)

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
                if index.clear(patch, name):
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
