"""What lies over the trunk pins that the off-rule hops start from.

For each trunk wire below Metal4 that the trunk report counts off rule, the pin of its net nearest to it is
taken, and the shapes of other nets on Metal2, Metal3 and Metal4 within 0.3 um of that pin are sorted by owner:
the supply grid (its via stacks), another trunk net, or a signal net. The first owner found in that order names
the segment's class; a segment with none of them over its pin is 'nothing over the pin'. Usage:
    openroad -python -exit trunk_hop_causes.py DB
"""
import collections
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from clock_nets import special_boxes, trunk_nets, wire_boxes, wire_shapes  # noqa: E402

ROOTS = ("clk", "apb_pclk")
PIN_ACCESS_UM = 2.0
REACH_UM = 0.3
BIN = 10000
LAYERS = ("Metal2", "Metal3", "Metal4")

database = odb.dbDatabase.create()
if odb.read_db(database, sys.argv[1]) is None:
    sys.exit(f"cannot read {sys.argv[1]}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
trunks, _ = trunk_nets(block, ROOTS)
trunk_ids = {net.getId() for _, net in trunks}

# SHAPES ON METAL2 TO METAL4
index = collections.defaultdict(list)


def add(layer, rect, kind, owner):
    if layer in LAYERS:
        for x in range(rect.xMin() // BIN, rect.xMax() // BIN + 1):
            for y in range(rect.yMin() // BIN, rect.yMax() // BIN + 1):
                index[layer, x, y].append((rect, kind, owner))


for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for layer, rect, cut in special_boxes(net):
            if not cut:
                add(layer, rect, "supply", net.getId())
        continue
    if net.getWire() is None:
        continue
    kind = "trunk" if net.getId() in trunk_ids else "signal"
    for layer, rect, cut in wire_boxes(net.getWire()):
        if not cut:
            add(layer, rect, kind, net.getId())


def over(pin, owner):
    reach = int(REACH_UM * dbu)
    kinds = set()
    for layer in LAYERS:
        for x in range((pin.xMin() - reach) // BIN, (pin.xMax() + reach) // BIN + 1):
            for y in range((pin.yMin() - reach) // BIN, (pin.yMax() + reach) // BIN + 1):
                for rect, kind, other in index.get((layer, x, y), ()):
                    if other != owner and rect.xMin() <= pin.xMax() + reach and pin.xMin() - reach <= rect.xMax() \
                            and rect.yMin() <= pin.yMax() + reach and pin.yMin() - reach <= rect.yMax():
                        kinds.add(kind)
    return kinds


def gap(first, second):
    return max(0, first.xMin() - second.xMax(), second.xMin() - first.xMax(),
               first.yMin() - second.yMax(), second.yMin() - first.yMax())


# OFF-RULE SEGMENTS
counts = collections.Counter()
lengths = collections.defaultdict(float)
for root, net in trunks:
    pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    wire = net.getWire()
    if wire is None:
        sys.exit(f"{net.getName()} is not routed")
    for shape in wire_shapes(wire):
        if shape.isVia() or shape.getTechLayer().getName() in ("Metal4", "Metal5"):
            continue
        length = (max(shape.getDX(), shape.getDY()) - min(shape.getDX(), shape.getDY())) / dbu
        distance, pin = min(((gap(shape.getBox(), box), index_) for index_, box in enumerate(pins)))
        if distance == 0 and length <= PIN_ACCESS_UM:
            continue
        kinds = over(pins[pin], net.getId())
        cause = next((f"{kind} shapes over the pin" for kind in ("supply", "trunk", "signal") if kind in kinds),
                     "nothing over the pin")
        counts[cause] += 1
        lengths[cause] += length

print(f"{'class':<28} {'segments':>8} {'um':>8}")
for cause, count in counts.most_common():
    print(f"{cause:<28} {count:>8} {lengths[cause]:>8.1f}")
print(f"{'total':<28} {sum(counts.values()):>8} {sum(lengths.values()):>8.1f}")
