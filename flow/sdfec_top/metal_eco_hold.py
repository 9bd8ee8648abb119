"""Checks a metal-only ECO's database against its start: every cell in place, every untouched
net's wire, pins and supply shapes as they were, and every touched net connected by its wire."""

import argparse
import os
import sys
import time

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_eco_wires  # noqa: E402


def read_names(path):
    if not path or not os.path.exists(path):
        return set()
    with open(path) as handle:
        return set(handle.read().split())


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def cells(block):
    return {inst.getName(): (inst.getMaster().getName(), *inst.getOrigin(), inst.getOrient(),
                             inst.getPlacementStatus()) for inst in block.getInsts()}


def corners(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def terminals(net):
    return sorted([f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
                  + [bterm.getName() for bterm in net.getBTerms()])


def special_shapes(net):
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            via = box.getTechVia() or box.getBlockVia()
            found.append((layer.getName() if layer else via.getName(), box.xMin(), box.yMin(), box.xMax(),
                          box.yMax(), box.getWireShapeType()))
    return sorted(found)


def pin_shapes(bterm):
    return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for pin in bterm.getBPins() for box in pin.getBoxes())


# Connectivity of one net: pins, wire pieces and vias are nodes, joined where two of their
# rectangles on one layer touch or overlap.

def iterm_rects(iterm):
    return [(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            for layer, rect in iterm.getGeometries()]


def via_rects(via, x, y):
    return [(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in via.getBoxes() if box.getTechLayer().getType() == "ROUTING"]


def touch(first, second):
    return first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3] \
        and first[2] <= second[4] and second[2] <= first[4]


def open_pieces(net):
    """Terminals and wire pieces that the wire does not join to the net's first terminal."""
    nodes = [(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", iterm_rects(iterm))
             for iterm in net.getITerms()]
    nodes += [(bterm.getName(), [tuple(shape[:5]) for shape in pin_shapes(bterm)]) for bterm in net.getBTerms()]
    count = len(nodes)
    if count < 2:
        return []
    wire = net.getWire()
    if wire is None:
        return [name for name, _ in nodes[1:]]
    for kind, item, *coordinates in metal_eco_wires.shapes(wire):
        rects = via_rects(item, *coordinates) if kind == "via" else [(item.getName(), *coordinates)]
        nodes.append((f"{kind} {item.getName()} {coordinates}", rects))
    parent = list(range(len(nodes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if root(first) != root(second) and any(touch(a, b) for a in nodes[first][1] for b in nodes[second][1]):
                parent[root(second)] = root(first)
    return [name for index, (name, _) in enumerate(nodes) if root(index) != root(0)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--removed")
    parser.add_argument("--rerouted")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()
    rerouted = read_names(args.rerouted)
    touched = read_names(args.touched) | rerouted
    removed = read_names(args.removed)
    start = load(args.start)
    final = load(args.final)
    problems = []

    # cells, fill and taps: master, place, orientation and status
    before, after = cells(start), cells(final)
    for name in sorted(set(before) | set(after)):
        if before.get(name) != after.get(name):
            problems.append(f"cell {name}: {before.get(name)} before, {after.get(name)} after")

    # pins and outline
    outlines = [corners(block.getDieArea()) + corners(block.getCoreArea()) for block in (start, final)]
    if outlines[0] != outlines[1]:
        problems.append("outline: die or core area differs")
    for bterm in start.getBTerms():
        other = final.findBTerm(bterm.getName())
        if other is None or pin_shapes(other) != pin_shapes(bterm):
            problems.append(f"pin {bterm.getName()}: shapes differ")

    # wires of every untouched net, shape for shape, and every supply net's special wires
    compared = 0
    shapes = 0
    for net in start.getNets():
        name = net.getName()
        other = final.findNet(name)
        if name in removed:
            if other is not None:
                problems.append(f"net {name}: removed by the edits, still in the database")
            continue
        if other is None:
            problems.append(f"net {name}: missing")
            continue
        if net.isSpecial() or other.isSpecial():
            if special_shapes(net) != special_shapes(other):
                problems.append(f"net {name}: special wires differ")
            continue
        if name in touched:
            continue
        if terminals(net) != terminals(other):
            problems.append(f"net {name}: pins differ ({len(terminals(net))} before, {len(terminals(other))} after)")
        keys = metal_eco_wires.shape_keys(net.getWire()) if net.getWire() else []
        if keys != (metal_eco_wires.shape_keys(other.getWire()) if other.getWire() else []):
            problems.append(f"net {name}: wire differs")
        compared += 1
        shapes += len(keys)
    for net in final.getNets():
        if start.findNet(net.getName()) is None and net.getName() not in touched:
            problems.append(f"net {net.getName()}: new and not touched")

    # touched nets joined by their wires
    for name in sorted(touched):
        net = final.findNet(name)
        if net is None:
            problems.append(f"touched net {name}: missing")
            continue
        pieces = open_pieces(net)
        if pieces:
            problems.append(f"touched net {name}: {len(pieces)} pieces not joined, {', '.join(pieces[:3])}")

    lines = [f"start {args.start}", f"final {args.final}",
             f"{len(before)} cells, {compared} untouched nets ({shapes} wire shapes) compared, "
             f"{len(touched)} touched nets traced ({len(rerouted)} of them rerouted beside the edits), "
             f"{len(removed)} removed",
             f"{len(problems)} problems ({time.time() - started:.0f} s)"]
    lines += problems
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[2:12]:
        print(f"metal-eco hold: {line}")
    print(f"metal-eco hold: {'FAIL' if problems else 'PASS'} (report {args.out})")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
