# Fills for notches in one net's wiring
#
# The detailed router steps wires 10 nm off their track to reach a pin and back, about 2,000 times on a route of
# this design, and its checker has no notch rule. Where such a step stands beside a via's pad of the same net, the
# gap between them is a notch under the layer's spacing (m1.2 at 2668.41 648.98 on a third route of release 1.2's
# flow: 20 nm wide and 10 nm deep), which sign-off's DRC reports. Three steps:
#
#   NOTCH_MODE=def    the database as DEF (NOTCH_DEF)
#   flow/notches.py   (klayout) reads it with the LEFs, merges met1 to met4 and finds the notches under each
#                     layer's spacing; since no two nets touch, every notch lies within one net's wiring; it gives
#                     the rectangle between each pair of facing edges (NOTCH_FILLS)
#   NOTCH_MODE=apply  adds each fill to the route of the one net whose shapes it touches, as a patch, where it
#                     keeps the layer's spacing to every other net's shape; a fill without room, or touching no
#                     net or two, fails the step (NOTCH_OUT, the patched database)
#
# NOTCH_ODB is the database read.

import os
import sys

import odb

from route_shapes import Index, add_patch, placement, touching, via_boxes, wide_grown

LAYERS = {"met1": 140, "met2": 140, "met3": 300, "met4": 300}


def net_rects(wire, layers):
    """(layer name, rectangle) of a net's wire segments and via pads"""
    rects = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                for layer in layers.values():
                    rects += [(layer.getName(), box) for box in via_boxes(shape, item.point, layer)]
            elif shape.getTechLayer() and shape.getTechLayer().getName() in layers:
                rects.append((shape.getTechLayer().getName(),
                              (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return rects


def master_shapes(block):
    """Each master's own shapes on the routing layers, by pin (None: obstruction), other than its supply pins,
    which the rails cover"""
    shaped = {}
    for master in {inst.getMaster() for inst in block.getInsts()}:
        shapes = [(box, None) for box in master.getObstructions()]
        for mterm in master.getMTerms():
            if mterm.getSigType() not in ("POWER", "GROUND"):
                shapes += [(box, mterm.getName()) for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        shapes = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), pin)
                  for box, pin in shapes if box.getTechLayer() and box.getTechLayer().getName() in LAYERS]
        if shapes:
            shaped[master.getName()] = shapes
    return shaped


def pin_shapes(block):
    """(owner, layer name, rectangle, whether the instance is a macro) of every instance shape on the routing
    layers"""
    shaped = master_shapes(block)
    for inst in block.getInsts():
        shapes = shaped.get(inst.getMaster().getName())
        if not shapes:
            continue
        place = placement(inst)
        for name, rect, pin in shapes:
            if pin is None:
                owner = "obstruction"
            else:
                iterm = inst.findITerm(pin)
                owner = iterm.getNet().getName() if iterm and iterm.getNet() else "pin"
            yield owner, name, place(rect), inst.getMaster().isBlock()


def routed_nets(block):
    return [net for net in block.getNets()
            if net.getWire() is not None and net.getSigType() not in ("POWER", "GROUND")]


def run_points(wire, tech):
    """Each run of a net's wire on one layer, as (layer, [(x, y, ext, via)]): ext is None where the point keeps
    the default extension of half the width, via is True where a via stands at the point"""
    decoder = odb.dbWireDecoder
    dec = odb.dbWireDecoder()
    dec.begin(wire)
    runs = []
    layer = None
    points = []
    while True:
        op = dec.next()
        if op in (decoder.END_DECODE, decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            if layer is not None and len(points) > 1:
                runs.append((layer, points))
            if op == decoder.END_DECODE:
                return runs
            layer = dec.getLayer()
            points = []
        elif op == decoder.POINT:
            x, y = dec.getPoint()
            points.append((x, y, None, False))
        elif op == decoder.POINT_EXT:
            x, y, ext = dec.getPoint_ext()
            points.append((x, y, ext, False))
        elif op in (decoder.VIA, decoder.TECH_VIA):
            via = dec.getTechVia() if op == decoder.TECH_VIA else dec.getVia()
            last = points[-1] if points else None
            if last is not None:
                points[-1] = (last[0], last[1], last[2], True)
            if layer is not None and len(points) > 1:
                runs.append((layer, points))
            top, bottom = via.getTopLayer(), via.getBottomLayer()
            layer = bottom if layer == top else top
            points = [(last[0], last[1], None, True)] if last is not None else []


def segment_box(first, second, width):
    """The rectangle of a wire segment between two points, each end extended by its point's extension"""
    half = width // 2
    ext_a = half if first[2] is None else first[2]
    ext_b = half if second[2] is None else second[2]
    if first[1] == second[1]:
        (left, ext_l), (right, ext_r) = sorted([(first[0], ext_a), (second[0], ext_b)])
        return (left - ext_l, first[1] - half, right + ext_r, first[1] + half)
    (low, ext_l), (high, ext_h) = sorted([(first[1], ext_a), (second[1], ext_b)])
    return (first[0] - half, low - ext_l, first[0] + half, high + ext_h)


def wire_defects(block, layers):
    """Patches for two forms of the detailed router's wires that its checker passes and sign-off does not:
    a turn at a point with no extension, where neither wire covers the outer corner (NS Metal on met1 in
    signoff's routing check and m1.1 in its DRC at 834.9 540.1 on run W27d), and a run whose first or last
    segment is shorter than the width and ends without extension, which the DEF reader that writes the GDS
    joins into the next segment, losing part of the wire (m1.1 and m1.2 at 1033.0 896.1 on W27d). The first gets
    a square of the width centred on the turn, the second the rectangles of its two end segments as the database
    has them."""
    defects = []
    for net in routed_nets(block):
        for layer, points in run_points(net.getWire(), block.getTech()):
            name = layer.getName()
            if name not in LAYERS:
                continue
            width = layer.getWidth()
            half = width // 2
            for i in range(1, len(points) - 1):
                a, b, c = points[i - 1], points[i], points[i + 1]
                turns = (a[1] == b[1]) != (b[1] == c[1])
                if b[2] == 0 and turns and not b[3]:
                    defects.append(("turn", net, name, (b[0] - half, b[1] - half, b[0] + half, b[1] + half)))
            if len(points) >= 3:
                for end, near, next_ in ((points[0], points[1], points[2]), (points[-1], points[-2], points[-3])):
                    length = abs(end[0] - near[0]) + abs(end[1] - near[1])
                    if 0 < length < width and (end[2] == 0 or near[2] == 0):
                        for box in (segment_box(end, near, width), segment_box(near, next_, width)):
                            defects.append(("short end", net, name, box))
    return defects


def apply(block, layers, fills_path):
    index = {name: Index() for name in LAYERS}
    wiring = {name: Index() for name in LAYERS}
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in LAYERS:
                    index[layer.getName()].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()), net.getName())
    for net in routed_nets(block):
        for name, rect in net_rects(net.getWire(), layers):
            index[name].add(rect, net.getName())
            wiring[name].add(rect, net)
    for owner, name, rect, macro in pin_shapes(block):
        index[name].add(wide_grown(rect, name, wide=macro and owner == "obstruction"), owner)

    fills = []
    with open(fills_path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 5 or fields[0] not in LAYERS:
                raise SystemExit(f"notch_fill: unparsed line in {fills_path}: {line.strip()}")
            fills.append((fields[0], tuple(int(v) for v in fields[1:])))
    failed = 0
    for name, rect in fills:
        where = f"{name} {rect[0] / 1000:.3f} {rect[1] / 1000:.3f} {rect[2] / 1000:.3f} {rect[3] / 1000:.3f}"
        owners = {net.getName(): net for key in wiring[name].keys(rect) for other, net in wiring[name].cells[key]
                  if touching(rect, other)}
        if len(owners) != 1:
            print(f"notch_fill: the fill at {where} touches {len(owners)} nets ({' '.join(sorted(owners))})")
            failed += 1
            continue
        net_name, net = owners.popitem()
        if index[name].clear(rect, net_name, LAYERS[name]):
            add_patch(net, layers[name], rect)
            index[name].add(rect, net_name)
            print(f"notch_fill: filled {net_name} {where}")
        else:
            print(f"notch_fill: no room for the fill of {net_name} {where}")
            failed += 1
    print(f"notch_fill: {len(fills)} notches, {len(fills) - failed} filled")

    # Wire forms that the router's checker passes (wire_defects); each patch is the net's own, and one without
    # room is left as it is and reported, for sign-off's DRC to judge
    patched = left = 0
    for kind, net, name, rect in wire_defects(block, layers):
        where = f"{name} {rect[0] / 1000:.3f} {rect[1] / 1000:.3f} {rect[2] / 1000:.3f} {rect[3] / 1000:.3f}"
        if index[name].clear(rect, net.getName(), LAYERS[name]):
            add_patch(net, layers[name], rect)
            index[name].add(rect, net.getName())
            patched += 1
            print(f"notch_fill: {kind} patched on {net.getName()} {where}")
        else:
            left += 1
            print(f"notch_fill: {kind} on {net.getName()} {where} left as it is, no room for the patch")
    print(f"notch_fill: {patched + left} turns without extension and short ends, {patched} patched, {left} left")
    return failed == 0


def main():
    mode = os.environ["NOTCH_MODE"]
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["NOTCH_ODB"])
    block = db.getChip().getBlock()
    layers = {name: db.getTech().findLayer(name) for name in LAYERS}
    if mode == "def":
        odb.write_def(block, os.environ["NOTCH_DEF"])
    elif mode == "apply":
        if not apply(block, layers, os.environ["NOTCH_FILLS"]):
            sys.exit(1)
        odb.write_db(db, os.environ["NOTCH_OUT"])
    else:
        raise SystemExit(f"notch_fill: unknown NOTCH_MODE {mode}")


main()
