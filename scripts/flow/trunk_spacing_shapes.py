"""What each trunk segment that the trunk report finds too close to another net is close to.

Reads the trunk report's text (build/checks/trunk_report.txt or the views' gienah_fpr_trunk.rpt) and, for each
segment counted off rule for its spacing, finds the nearest shape of the named net on the segment's layer: a
wire, or the pad of one of its vias on that layer. It prints the shape, its width, the gaps in x and y, the
Euclidean gap and the parallel run length (negative where the shapes only face corner to corner), in database
units. Usage:
    openroad -python -exit trunk_spacing_shapes.py DB TRUNK_REPORT
"""
import math
import re
import sys

import odb

database = odb.dbDatabase.create()
if odb.read_db(database, sys.argv[1]) is None:
    sys.exit(f"cannot read {sys.argv[1]}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

NET = re.compile(r"net (\S+) ")
SEGMENT = re.compile(r"(Metal\d)\s+width.*\((\S+), (\S+)\) to \((\S+), (\S+)\)\s+OFF RULE: \S+ um from (\S+), needs")
cases = []
trunk = None
with open(sys.argv[2]) as report:
    for line in report:
        match = NET.match(line)
        if match:
            trunk = match.group(1)
        match = SEGMENT.search(line)
        if match:
            box = tuple(int(round(float(match.group(i)) * dbu)) for i in range(2, 6))
            cases.append((trunk, match.group(1), box, match.group(6)))


def shapes(net):
    """Wire rectangles and via pads of a net, each as (layer, x1, y1, x2, y2, kind)."""
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = piece.point.x(), piece.point.y()
                for box in via.getBoxes():
                    if box.getTechLayer():
                        found.append((box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y,
                                      box.xMax() + x, box.yMax() + y, "via " + via.getName()))
            else:
                found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(),
                              shape.yMax(), "wire"))
    return found


print(f"{len(cases)} segments off the spacing in {sys.argv[2]}")
if not cases:
    sys.exit(0)
for trunk, layer, segment, other_name in cases:
    other = block.findNet(other_name) or block.findNet(other_name.replace("\\", ""))
    if other is None:
        sys.exit(f"no net {other_name}")
    best = None
    for name, x1, y1, x2, y2, kind in shapes(other):
        if name != layer:
            continue
        dx = max(0, x1 - segment[2], segment[0] - x2)
        dy = max(0, y1 - segment[3], segment[1] - y2)
        distance = math.hypot(dx, dy)
        if best is None or distance < best[0]:
            best = (distance, kind, (x1, y1, x2, y2), dx, dy)
    if best is None:
        sys.exit(f"{other_name} has no shape on {layer}")
    distance, kind, rect, dx, dy = best
    if dy > 0:
        run = min(segment[2], rect[2]) - max(segment[0], rect[0])
    else:
        run = min(segment[3], rect[3]) - max(segment[1], rect[1])
    width = min(rect[2] - rect[0], rect[3] - rect[1])
    print(f"{trunk} {layer} {segment} | {other_name} {kind} {rect} width {width} dx {dx} dy {dy} "
          f"gap {distance:.0f} run {run}")
