import collections
import sys

import odb

ROOTS = ("clk", "apb_pclk")
LOWER = ("Metal2", "Metal3")
PIN_ACCESS_UM = 2.0
WINDOW_UM = 0.8                        # trunk width plus spacing on Metal4, each side of the pin
BIN_UM = 10

database = odb.dbDatabase.create()
if odb.read_db(database, sys.argv[1]) is None:
    sys.exit(f"cannot read {sys.argv[1]}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def is_leaf(master):
    return master.isBlock() or master.isSequential() or master.findMTerm("GCLK") is not None


def passes_clock(master):
    return not master.isBlock() and (not master.isSequential() or master.findMTerm("GCLK") is not None)


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            if not piece.shape.isVia():
                yield piece.shape.getTechLayer().getName(), piece.shape.getBox()


# TRUNK NETS
# The same walk as the trunk report: clock nets that drive no register, macro or clock gate.
trunks = []
seen = set()
for root in ROOTS:
    pending = [block.findBTerm(root).getNet()]
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if not any(is_leaf(iterm.getInst().getMaster()) for iterm in sinks):
            trunks.append(net)
        for iterm in sinks:
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None and passes_clock(output.getInst().getMaster()):
                    pending.append(output.getNet())
trunk_ids = {net.getId() for net in trunks}

# METAL4 OF OTHER NETS
bin_size = BIN_UM * dbu
grid = collections.defaultdict(list)


def add_box(box):
    for column in range(box.xMin() // bin_size, box.xMax() // bin_size + 1):
        for row in range(box.yMin() // bin_size, box.yMax() // bin_size + 1):
            grid[(column, row)].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


for net in block.getNets():
    if net.isSpecial():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "Metal4":
                    add_box(box)
    elif net.getId() not in trunk_ids:
        for layer, box in wire_shapes(net):
            if layer == "Metal4":
                add_box(box)


def taken(x0, y0, x1, y1):
    for column in range(x0 // bin_size, x1 // bin_size + 1):
        for row in range(y0 // bin_size, y1 // bin_size + 1):
            for left, bottom, right, top in grid.get((column, row), ()):
                if left <= x1 and x0 <= right and bottom <= y1 and y0 <= top:
                    return True
    return False


# PINS
# A pin counts as reached from below when more than 2 um of Metal2/Metal3 wire of its net lies within 2 um of it.
counts = collections.Counter()
reach = int(PIN_ACCESS_UM * dbu)
window = int(WINDOW_UM * dbu)
for net in trunks:
    lower = [box for layer, box in wire_shapes(net) if layer in LOWER]
    for iterm in net.getITerms():
        pin = iterm.getBBox()
        length = sum(max(box.dx(), box.dy()) for box in lower
                     if box.xMin() <= pin.xMax() + reach and pin.xMin() - reach <= box.xMax()
                     and box.yMin() <= pin.yMax() + reach and pin.yMin() - reach <= box.yMax())
        counts[(length > reach, taken(pin.xMin() - window, pin.yMin(), pin.xMax() + window, pin.yMax()))] += 1

print(f"trunk nets {len(trunks)}")
for (long_access, above), count in sorted(counts.items()):
    print(f"{'long' if long_access else 'short'} lower-layer access, Metal4 over the pin "
          f"{'taken' if above else 'free'}: {count}")
