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
    """(owner, layer name, rectangle) of every instance shape on the routing layers"""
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
            yield owner, name, place(rect)


def routed_nets(block):
    return [net for net in block.getNets()
            if net.getWire() is not None and net.getSigType() not in ("POWER", "GROUND")]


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
    for owner, name, rect in pin_shapes(block):
        index[name].add(wide_grown(rect, name), owner)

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
