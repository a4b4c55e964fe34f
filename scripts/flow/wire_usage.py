"""Routed wire length per layer, for all signal nets and for the clock trunk nets.

Sums the centre-line length of every wire segment of every net that is neither supply nor ground, by layer,
and separately for the trunk nets of the trunk report (clk and apb_pclk, down to the last buffer ahead of the
leaves). Usage:
    openroad -python -exit wire_usage.py DB
"""
import collections
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from clock_nets import trunk_nets, wire_shapes  # noqa: E402

database = odb.dbDatabase.create()
if odb.read_db(database, sys.argv[1]) is None:
    sys.exit(f"cannot read {sys.argv[1]}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
trunks, _ = trunk_nets(block, ("clk", "apb_pclk"))
trunk_ids = {net.getId() for _, net in trunks}

every = collections.Counter()
trunk = collections.Counter()
vias = collections.Counter()
unrouted = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        if net.getITermCount() + net.getBTermCount() > 1:
            unrouted += 1
        continue
    for shape in wire_shapes(wire):
        if shape.isVia():
            vias["trunk" if net.getId() in trunk_ids else "other"] += 1
            continue
        length = (max(shape.getDX(), shape.getDY()) - min(shape.getDX(), shape.getDY())) / dbu
        layer = shape.getTechLayer().getName()
        every[layer] += length
        if net.getId() in trunk_ids:
            trunk[layer] += length

print(f"{'layer':<10} {'all nets um':>12} {'trunk um':>10}")
for layer in sorted(every, key=lambda name: database.getTech().findLayer(name).getRoutingLevel()):
    print(f"{layer:<10} {every[layer]:>12.0f} {trunk[layer]:>10.0f}")
print(f"{'total':<10} {sum(every.values()):>12.0f} {sum(trunk.values()):>10.0f}")
print(f"vias: {vias['trunk'] + vias['other']} ({vias['trunk']} on trunk nets); multi-pin nets without a wire: {unrouted}")
