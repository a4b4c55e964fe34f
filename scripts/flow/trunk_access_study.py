import collections
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from clock_nets import trunk_nets, wire_shapes  # noqa: E402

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


def layer_boxes(net):
    wire = net.getWire()
    if wire is None:
        return
    for shape in wire_shapes(wire):
        if not shape.isVia():
            yield shape.getTechLayer().getName(), shape.getBox()


# TRUNK NETS
trunks = [net for root, net in trunk_nets(block, ROOTS)[0]]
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
        for layer, box in layer_boxes(net):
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
    lower = [box for layer, box in layer_boxes(net) if layer in LOWER]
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
