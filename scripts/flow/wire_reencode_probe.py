"""Probe for the via-stack markers (runs trunk_first): one net's wire is encoded again from the shapes that
odb's path iterator gives, optionally without the vias of one layer at one point, and the router's check
(drt::check_drc) runs in the window 141-146 x 684-688 um. Usage:
    openroad -python -exit wire_reencode_probe.py DB NET DROP X Y REPORT
DROP is a comma-separated list of via names to leave out at (X, Y), or none."""
import sys, odb
from openroad import Design, Tech
tech = Tech(); design = Design(tech)
design.readDb(sys.argv[1])
b = design.getBlock()
n = b.findNet(sys.argv[2]); w = n.getWire()
drop = sys.argv[3]  # "via" layer names to drop at the point, or "none"
px, py = int(sys.argv[4]), int(sys.argv[5])
items = []
it = odb.dbWirePathItr(); it.begin(w); p = odb.dbWirePath(); s = odb.dbWirePathShape()
while it.getNextPath(p):
    while it.getNextShape(s):
        sh = s.shape
        if sh.isVia():
            v = sh.getTechVia()
            if v and v.getName() in drop.split(",") and s.point.x() == px and s.point.y() == py:
                print("dropped", v.getName()); continue
            items.append(("via", v, s.point.x(), s.point.y()))
        else:
            items.append(("wire", sh.getTechLayer(), sh.xMin(), sh.yMin(), sh.xMax(), sh.yMax()))
odb.dbWire_destroy(w)
w = odb.dbWire_create(n)
enc = odb.dbWireEncoder(); enc.begin(w)
for i in items:
    if i[0] == "via":
        lay = i[1].getBottomLayer()
        enc.newPath(lay, "ROUTED"); enc.addPoint(i[2], i[3]); enc.addTechVia(i[1])
    else:
        lay, x1, y1, x2, y2 = i[1:]
        wd = min(x2 - x1, y2 - y1)
        if x2 - x1 > y2 - y1:
            yc = (y1 + y2) // 2; enc.newPath(lay, "ROUTED"); enc.addPoint(x1 + wd // 2, yc); enc.addPoint(x2 - wd // 2, yc)
        else:
            xc = (x1 + x2) // 2; enc.newPath(lay, "ROUTED"); enc.addPoint(xc, y1 + wd // 2); enc.addPoint(xc, y2 - wd // 2)
enc.end()
design.evalTclString("drt::check_drc -box {141000 684000 146000 688000} -output_file " + sys.argv[6])
print(open(sys.argv[6]).read())
