import argparse
import collections
import math
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_nets import special_boxes, trunk_nets, wire_boxes, wire_patches, wire_shapes  # noqa: E402
from verdict import CannotRun, main  # noqa: E402

RESULTS = "build/flow/results/ihp-sg13g2/gienah_fpr/base"
ROOTS = ("clk", "apb_pclk")
TRUNK_LAYERS = ("Metal4", "Metal5")
PIN_ACCESS_UM = 2.0                    # longest wire below Metal4 that may land on a pin
BIN = 20000                            # spatial index cell, in database units

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default=f"{RESULTS}/6_final.odb")
parser.add_argument("--report", default="build/checks/trunk_report.txt")
options = parser.parse_args()


def touches(box, boxes):
    return any(box.xMin() <= other.xMax() and other.xMin() <= box.xMax() and
               box.yMin() <= other.yMax() and other.yMin() <= box.yMax() for other in boxes)


def gap(first, second):
    dx = max(0, first.xMin() - second.xMax(), second.xMin() - first.xMax())
    dy = max(0, first.yMin() - second.yMax(), second.yMin() - first.yMax())
    return math.hypot(dx, dy)


# SHAPES OF OTHER NETS
# Every shape on Metal4 and Metal5: routed wires and the via pads on those layers, the supply nets' special
# wires and vias, macro pins and obstructions, and routing blockages. The owner is a net id, or None where a
# shape belongs to no net (an obstruction), which counts as another net for every trunk net.
class ShapeIndex:
    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, layer, rect, owner):
        for x in range(rect.xMin() // BIN, rect.xMax() // BIN + 1):
            for y in range(rect.yMin() // BIN, rect.yMax() // BIN + 1):
                self.bins[layer, x, y].append((rect, owner))

    def nearest_other(self, layer, rect, owner, reach):
        best = None
        for x in range((rect.xMin() - reach) // BIN, (rect.xMax() + reach) // BIN + 1):
            for y in range((rect.yMin() - reach) // BIN, (rect.yMax() + reach) // BIN + 1):
                for other, other_owner in self.bins.get((layer, x, y), ()):
                    if other_owner is not None and other_owner == owner:
                        continue
                    distance = gap(rect, other)
                    if distance < reach and (best is None or distance < best[0]):
                        best = (distance, other_owner)
        return best


ORIENTS = {"R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
           "R270": lambda x, y: (y, -x), "MX": lambda x, y: (x, -y), "MY": lambda x, y: (-x, y),
           "MXR90": lambda x, y: (y, x), "MYR90": lambda x, y: (-y, -x)}


def placed(inst, box):
    turn = ORIENTS.get(inst.getOrient())
    if turn is None:
        raise CannotRun(f"{inst.getName()}: orientation {inst.getOrient()} not handled")
    origin_x, origin_y = inst.getOrigin()
    x1, y1 = turn(box.xMin(), box.yMin())
    x2, y2 = turn(box.xMax(), box.yMax())
    return odb.Rect(min(x1, x2) + origin_x, min(y1, y2) + origin_y, max(x1, x2) + origin_x, max(y1, y2) + origin_y)


def index_shapes(block):
    index = ShapeIndex()
    layers = set(TRUNK_LAYERS)
    for net in block.getNets():
        boxes = list(special_boxes(net))
        if net.getWire() is not None:
            boxes += wire_boxes(net.getWire())
        for layer, rect, _ in boxes:
            if layer in layers:
                index.add(layer, rect, net.getId())
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        for iterm in inst.getITerms():
            owner = iterm.getNet().getId() if iterm.getNet() is not None else None
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() in layers:
                        index.add(box.getTechLayer().getName(), placed(inst, box), owner)
        for box in master.getObstructions():
            if box.getTechLayer() is not None and box.getTechLayer().getName() in layers:
                index.add(box.getTechLayer().getName(), placed(inst, box), None)
    for blockage in block.getObstructions():
        box = blockage.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() in layers:
            index.add(box.getTechLayer().getName(), odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()), None)
    return index


def check():
    database = odb.dbDatabase.create()
    if not Path(options.odb).exists() or odb.read_db(database, options.odb) is None:
        raise CannotRun(f"cannot read {options.odb}")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # CLOCK NETWORK
    try:
        trunks, leaves = trunk_nets(block, ROOTS)
    except ValueError as error:
        raise CannotRun(str(error))
    if not trunks:
        raise CannotRun("the clock network has no trunk net; the tree is not built")

    # SEGMENTS
    try:
        index = index_shapes(block)
    except ValueError as error:
        raise CannotRun(str(error))
    names = {net.getId(): net.getName() for net in block.getNets()}
    lines = []
    failures = []
    counts = {"segments": 0, "pin access": 0, "vias": 0, "patches": 0, "spacing": 0}
    for root, net in trunks:
        pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        rule = net.getNonDefaultRule()
        driver = next((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()
                       if iterm.isOutputSignal()), f"port {root}")
        lines.append(f"net {net.getName()} ({root}) from {driver}, {len(pins) - 1} sinks, "
                     f"rule {rule.getName() if rule else 'default'}")
        wire = net.getWire()
        if wire is None:
            failures.append(f"{net.getName()}: not routed")
            lines.append("  not routed")
            continue
        for shape in wire_shapes(wire):
            if shape.isVia():
                counts["vias"] += 1
                continue
            layer = shape.getTechLayer().getName()
            width = min(shape.getDX(), shape.getDY())
            length = max(shape.getDX(), shape.getDY()) - width
            default = shape.getTechLayer().getWidth()
            counts["segments"] += 1
            if layer in TRUNK_LAYERS and width >= 2 * default:
                status = "ok"
            elif layer not in TRUNK_LAYERS and length <= PIN_ACCESS_UM * dbu and touches(shape.getBox(), pins):
                status = "pin access"
                counts["pin access"] += 1
            elif layer in TRUNK_LAYERS:
                status = f"OFF RULE: {width / dbu:.2f} um wide, needs {2 * default / dbu:.2f}"
            else:
                status = f"OFF RULE: on {layer}"
            if layer in TRUNK_LAYERS:
                spacing = 2 * shape.getTechLayer().getSpacing()
                nearest = index.nearest_other(layer, shape.getBox(), net.getId(), spacing)
                if nearest is not None:
                    other = names.get(nearest[1], "an obstruction") if nearest[1] is not None else "an obstruction"
                    counts["spacing"] += 1
                    clearance = f"{nearest[0] / dbu:.3f} um from {other}, needs {spacing / dbu:.2f}"
                    status = f"{status}; {clearance}" if status.startswith("OFF") else f"OFF RULE: {clearance}"
            lines.append(f"  {layer:<7} width {width / dbu:5.2f} um  length {length / dbu:8.2f} um  "
                         f"({shape.xMin() / dbu:.2f}, {shape.yMin() / dbu:.2f}) to "
                         f"({shape.xMax() / dbu:.2f}, {shape.yMax() / dbu:.2f})  {status}")
            if status.startswith("OFF"):
                failures.append(f"{net.getName()}: {layer} segment at ({shape.xMin() / dbu:.2f}, "
                                f"{shape.yMin() / dbu:.2f}) {status[10:]}")
        # PATCHES
        # The router's minimum-area patches extend a via's pad on its layer and count with their via; on
        # Metal4 and Metal5 they keep the double spacing like the wires.
        try:
            patches = wire_patches(wire)
        except ValueError as error:
            raise CannotRun(str(error))
        for layer_object, rect in patches:
            layer = layer_object.getName()
            counts["patches"] += 1
            status = "patch"
            if layer in TRUNK_LAYERS:
                spacing = 2 * layer_object.getSpacing()
                nearest = index.nearest_other(layer, rect, net.getId(), spacing)
                if nearest is not None:
                    other = names.get(nearest[1], "an obstruction") if nearest[1] is not None else "an obstruction"
                    counts["spacing"] += 1
                    status = f"OFF RULE: {nearest[0] / dbu:.3f} um from {other}, needs {spacing / dbu:.2f}"
                    failures.append(f"{net.getName()}: {layer} patch at ({rect.xMin() / dbu:.2f}, "
                                    f"{rect.yMin() / dbu:.2f}) {status[10:]}")
            lines.append(f"  {layer:<7} patch {rect.dx() / dbu:.2f} x {rect.dy() / dbu:.2f} um  "
                         f"({rect.xMin() / dbu:.2f}, {rect.yMin() / dbu:.2f}) to "
                         f"({rect.xMax() / dbu:.2f}, {rect.yMax() / dbu:.2f})  {status}")

    # REPORT
    summary = (f"{len(trunks)} trunk nets ({sum(1 for root, _ in trunks if root == 'clk')} on clk), {leaves} leaf nets, "
               f"{counts['segments']} wire segments, {counts['pin access']} of them pin access, {counts['vias']} vias, "
               f"{counts['patches']} patches, "
               f"{len(failures)} off rule, {counts['spacing']} of them closer to another net than twice the "
               f"layer's minimum spacing")
    report = Path(options.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join([
        "Clock trunk report of gienah_fpr",
        f"layout {options.odb}",
        f"rule: trunk wires on {' or '.join(TRUNK_LAYERS)} at twice the layer's default width and at least twice "
        f"the layer's minimum spacing from any shape of another net; vias, and wires below Metal4 of up to "
        f"{PIN_ACCESS_UM} um that land on a pin of the net, are pin access; the router's minimum-area patches count "
        f"with their via and keep the double spacing on Metal4 and Metal5",
        summary, "", *lines, ""]))
    print(summary)
    print(f"report: {report}")
    return failures


main("trunk rule", check)
