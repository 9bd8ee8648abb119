"""Shapes of a routed wire, and a copy of a wire into another database."""

import odb

# The path iterator leaves out the router's patches (RECT codes), so they are read from the
# wire's codes. A patch is given by four deltas from the last point, the first in the RECT
# code's own data and three in the codes after it.


def patches(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    found = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return found
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
        elif opcode == odb.dbWireDecoder.RECT:
            deltas = rect_deltas(wire, decoder.getJunctionId())
            found.append((layer, point[0] + deltas[0], point[1] + deltas[1], point[0] + deltas[2],
                          point[1] + deltas[3]))


def rect_deltas(wire, index):
    return [wire.getData(index + offset) for offset in range(4)]


def shapes(wire):
    """Every shape of a wire: ("wire", layer, box), ("via", via, x, y) and ("patch", layer, box)."""
    found = []
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                found.append(("via", box.getTechVia() or box.getVia(), shape.point.x(), shape.point.y()))
            else:
                found.append(("wire", box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for layer, *box in patches(wire):
        found.append(("patch", layer, *box))
    return found


def shape_keys(wire):
    """The shapes as sortable tuples of names and coordinates, for comparisons."""
    return sorted((kind, item.getName(), *coordinates) for kind, item, *coordinates in shapes(wire))


def copy_wire(source, net, paths=None):
    """Encode the source wire on net (of another database) by layer, via and rule names; with
    paths, only that many of its first paths."""
    block = net.getBlock()
    tech = block.getTech()
    wire = net.getWire() or odb.dbWire_create(net)
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}

    def layer():
        return tech.findLayer(decoder.getLayer().getName())

    def rule():
        if decoder.peek() != odb.dbWireDecoder.RULE:
            return None
        decoder.next()
        source_rule = decoder.getRule()
        name = source_rule.getNonDefaultRule().getName()
        found = block.findNonDefaultRule(name) or tech.findNonDefaultRule(name)
        if found is None:
            raise ValueError(f"rule {name} of {net.getName()} is missing")
        return found.getLayerRule(tech.findLayer(source_rule.getLayer().getName()))

    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION):
            if paths is not None:
                if paths == 0:
                    break
                paths -= 1
            start = layer() if opcode == odb.dbWireDecoder.PATH else junctions[decoder.getJunctionValue()]
            kind = decoder.getWireType()
            with_rule = rule()
            if with_rule is None:
                encoder.newPath(start, kind)
            else:
                encoder.newPath(start, kind, with_rule)
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer(), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer(), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(block_via(block, decoder.getVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*rect_deltas(source, decoder.getJunctionId()))
        elif opcode not in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RULE):
            raise ValueError(f"{net.getName()} has wire code {opcode}, which the copy does not know")
    encoder.end()


def block_via(block, via):
    """The block's via of that name, copied in from the other database if it is new."""
    found = block.findVia(via.getName())
    if found is None:
        return odb.dbVia.copy(block, via)
    if (found.getBBox().dx(), found.getBBox().dy()) != (via.getBBox().dx(), via.getBBox().dy()):
        raise ValueError(f"via {via.getName()} differs between the two databases")
    return found


def tcl(design, command):
    """Run a Tcl command and raise on its error, which evalTclString only returns as text."""
    status = design.evalTclString(f"catch {{{command}}} ::metal_eco_result")
    result = design.evalTclString("set ::metal_eco_result")
    if status != "0":
        raise RuntimeError(f"{command.split()[0]}: {design.evalTclString('set ::errorInfo')}")
    return result
