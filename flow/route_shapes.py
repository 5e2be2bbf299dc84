# Shapes of a routed database for the route patches (flow/min_area.py, flow/notch_fill.py): via pads, an index of
# every shape by owner, the die position of a master's shapes, and a patch added to a net's route

from collections import defaultdict

import odb

BUCKET = 5000
GRID = 5

# Wide-metal spacing of the technology LEF's SPACINGTABLE on met3 and met4: 0.4 um beside a shape 3 um wide or
# more, against 0.3 um otherwise. A macro's obstruction is that wide, and the router's checker reads the table.
WIDE = {"met3": (3000, 100), "met4": (3000, 100)}


def wide_grown(rect, layer_name, wide=False):
    """A shape wide enough for the wide-metal spacing, grown by the extra spacing, so that a check of the plain
    spacing against it keeps the wide spacing; other shapes as they are. A macro's obstruction is given as strips
    that are narrow one by one (0.14 to 2.5 um beside bank 2's edge on W27d) and wide together, which is how the
    router's checker reads them, so the caller passes wide=True for them."""
    width, extra = WIDE.get(layer_name, (None, 0))
    if width is None or (not wide and min(rect[2] - rect[0], rect[3] - rect[1]) < width):
        return rect
    return (rect[0] - extra, rect[1] - extra, rect[2] + extra, rect[3] + extra)


def via_boxes(shape, point, layer):
    via = shape.getTechVia()
    x, y = point.getX(), point.getY()
    return [(x + b.xMin(), y + b.yMin(), x + b.xMax(), y + b.yMax())
            for b in via.getBoxes() if b.getTechLayer() == layer]


def add_patch(net, layer, rect):
    x = (rect[0] + rect[2]) // 2 // GRID * GRID
    y = (rect[1] + rect[3]) // 2 // GRID * GRID
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addRect(rect[0] - x, rect[1] - y, rect[2] - x, rect[3] - y)
    encoder.end()


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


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

    def clear(self, rect, owner, spacing):
        """No shape of another owner closer than spacing to rect"""
        grown = (rect[0] - spacing + 1, rect[1] - spacing + 1, rect[2] + spacing - 1, rect[3] + spacing - 1)
        for key in self.keys(grown):
            for other, other_owner in self.cells[key]:
                if other_owner != owner and touching(grown, other):
                    return False
        return True
