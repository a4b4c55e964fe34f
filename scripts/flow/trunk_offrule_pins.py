import collections
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from clock_nets import trunk_nets, wire_shapes  # noqa: E402

ROOTS = ("clk", "apb_pclk")
PIN_ACCESS_UM = 2.0
NEAR_UM = 3.0

database = odb.dbDatabase.create()
if odb.read_db(database, sys.argv[1]) is None:
    sys.exit(f"cannot read {sys.argv[1]}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def gap(first, second):
    return max(0, first.xMin() - second.xMax(), second.xMin() - first.xMax(),
               first.yMin() - second.yMax(), second.yMin() - first.yMax())


# OFF-RULE SEGMENTS BY NEAREST PIN
counts = collections.Counter()
lengths = collections.defaultdict(float)
trunks, _ = trunk_nets(block, ROOTS)
for root, net in trunks:
    pins = [(iterm.getBBox(), f"{iterm.getInst().getMaster().getName()}/{iterm.getMTerm().getName()}")
            for iterm in net.getITerms()]
    pins += [(bterm.getBBox(), "port") for bterm in net.getBTerms()]
    wire = net.getWire()
    if wire is None:
        sys.exit(f"{net.getName()} is not routed")
    for shape in wire_shapes(wire):
        if shape.isVia() or shape.getTechLayer().getName() in ("Metal4", "Metal5"):
            continue
        length = (max(shape.getDX(), shape.getDY()) - min(shape.getDX(), shape.getDY())) / dbu
        distance, pin = min((gap(shape.getBox(), box), name) for box, name in pins)
        if distance == 0 and length <= PIN_ACCESS_UM:
            continue
        place = "on pin" if distance == 0 else f"within {NEAR_UM} um" if distance < NEAR_UM * dbu else "further"
        counts[pin, place] += 1
        lengths[pin, place] += length

print(f"{'nearest pin':<26} {'where':<14} {'segments':>8} {'um':>8}")
for (pin, place), count in counts.most_common():
    print(f"{pin:<26} {place:<14} {count:>8} {lengths[pin, place]:>8.1f}")
print(f"{'total':<26} {'':<14} {sum(counts.values()):>8} {sum(lengths.values()):>8.1f}")
