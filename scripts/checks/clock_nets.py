import odb


def is_leaf(master):
    return master.isBlock() or master.isSequential() or master.findMTerm("GCLK") is not None


def passes_clock(master):
    return not master.isBlock() and (not master.isSequential() or master.findMTerm("GCLK") is not None)


# Every net from a clock port through buffers, inverters and clock gates. A trunk net drives no register,
# macro or clock gate.
def trunk_nets(block, roots):
    trunks = []
    leaves = 0
    for root in roots:
        bterm = block.findBTerm(root)
        if bterm is None or bterm.getNet() is None:
            raise ValueError(f"no net on port {root}")
        pending = [bterm.getNet()]
        seen = set()
        while pending:
            net = pending.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            if any(is_leaf(iterm.getInst().getMaster()) for iterm in sinks):
                leaves += 1
            else:
                trunks.append((root, net))
            for iterm in sinks:
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None and passes_clock(output.getInst().getMaster()):
                        pending.append(output.getNet())
    return trunks, leaves


def wire_pieces(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            yield piece


def wire_shapes(wire):
    for piece in wire_pieces(wire):
        yield piece.shape


RECT_OPCODE = 14                       # odb's opcode for a RECT item of a wire, in the low five bits
OPCODE_MASK = 0x1F


# A wire's minimum-area patches (the router's RECT items, relative to the point before them), as (layer,
# rectangle). odb's path iterator gives no shape for them, so they are read from the wire's raw data and placed
# as the decoder walks the wire; a patch that follows no point, or a count that differs, raises ValueError.
def wire_patches(wire):
    deltas = []
    index = 0
    while index < wire.length():
        if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE:
            deltas.append([wire.getData(index + k) for k in range(4)])
            index += 4
        else:
            index += 1
    if not deltas:
        return []
    patches = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            if last not in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT) or len(patches) >= len(deltas):
                raise ValueError(f"{wire.getNet().getName()}: a patch that follows no point, or more patches "
                                 f"than the wire's data holds")
            x1, y1, x2, y2 = deltas[len(patches)]
            patches.append((decoder.getLayer(), odb.Rect(point[0] + x1, point[1] + y1, point[0] + x2,
                                                         point[1] + y2)))
        last = opcode
    if len(patches) != len(deltas):
        raise ValueError(f"{wire.getNet().getName()}: {len(patches)} patches decoded, {len(deltas)} in the data")
    return patches


# Every box of a routed wire, as (layer name, rectangle, is a cut): wire segments, each layer of each via
# placed at its point, and the wire's patches.
def wire_boxes(wire):
    for piece in wire_pieces(wire):
        shape = piece.shape
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            yield from via_boxes(via, piece.point.x(), piece.point.y())
        else:
            yield shape.getTechLayer().getName(), shape.getBox(), False
    for layer, rect in wire_patches(wire):
        yield layer.getName(), rect, False


# Every box of a net's special wires (the supply grid), in the same form.
def special_boxes(net):
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                x, y = sbox.getViaXY()
                yield from via_boxes(sbox.getTechVia() or sbox.getBlockVia(), x, y)
            else:
                yield (sbox.getTechLayer().getName(), odb.Rect(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()),
                       False)


def via_boxes(via, x, y):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            yield (layer.getName(), odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y),
                   layer.getType() == "CUT")
