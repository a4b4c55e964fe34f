"""Close-up pictures of trunk pin access, drawn from a routed database.

Each window is drawn as a panel, side by side, at --scale pixels per um. Colours: Metal1 grey, Metal2 green,
Metal3 orange, Metal4 blue, Metal5 magenta. The trunk net of the window is drawn strong, every other net's
wires and vias light, the supply grid dark grey, and vias as dark squares. The pin of the trunk net is
outlined in black. Usage:
    openroad -python -exit trunk_closeup.py --odb DB --png OUT NET:X1,Y1,X2,Y2 [NET:...]
"""
import argparse
import struct
import sys
import zlib
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from clock_nets import special_boxes, wire_boxes  # noqa: E402

COLOURS = {"Metal1": (150, 150, 170), "Metal2": (40, 170, 60), "Metal3": (240, 140, 20),
           "Metal4": (30, 90, 230), "Metal5": (200, 40, 190)}
ORDER = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY = (70, 70, 70)

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--scale", type=int, default=40)
parser.add_argument("windows", nargs="+")
options = parser.parse_args()

database = odb.dbDatabase.create()
if odb.read_db(database, options.odb) is None:
    sys.exit(f"cannot read {options.odb}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def overlaps(rect, window):
    return rect[0] < window[2] and window[0] < rect[2] and rect[1] < window[3] and window[1] < rect[3]


def in_window(boxes, window):
    return [(layer, (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), cut) for layer, rect, cut in boxes
            if overlaps((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), window)]


def net_shapes(net, window):
    """(layer, rect, is a cut) of a net's routed wires and vias in the window."""
    return in_window(wire_boxes(net.getWire()), window) if net.getWire() is not None else []


def supply_shapes(window):
    shapes = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            shapes += in_window(special_boxes(net), window)
    return shapes


def panel(name, window):
    width = (window[2] - window[0]) * options.scale // dbu
    height = (window[3] - window[1]) * options.scale // dbu
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(rect, colour, weight, outline=False):
        x1 = max(0, (rect[0] - window[0]) * options.scale // dbu)
        x2 = min(width, (rect[2] - window[0]) * options.scale // dbu)
        y1 = max(0, (window[3] - rect[3]) * options.scale // dbu)
        y2 = min(height, (window[3] - rect[1]) * options.scale // dbu)
        for y in range(y1, y2):
            row = pixels[y]
            for x in range(x1, x2):
                if outline and y1 < y < y2 - 1 and x1 < x < x2 - 1:
                    continue
                row[x] = tuple(int(old * (1 - weight) + new * weight) for old, new in zip(row[x], colour))

    net = block.findNet(name)
    if net is None:
        sys.exit(f"no net {name}")
    others = []
    for other in block.getNets():
        if other.getId() != net.getId() and other.getSigType() not in ("POWER", "GROUND"):
            others += net_shapes(other, window)
    supply = supply_shapes(window)
    own = net_shapes(net, window)
    for layer in ORDER:
        for shape_layer, rect, cut in supply:
            if shape_layer == layer:
                fill(rect, SUPPLY, 0.35)
        for shape_layer, rect, cut in others:
            if shape_layer == layer:
                fill(rect, COLOURS[layer], 0.3)
    for layer in ORDER:
        for shape_layer, rect, cut in own:
            if shape_layer == layer:
                fill(rect, COLOURS[layer], 0.85)
    for shape_layer, rect, cut in supply + others + own:
        if cut:
            fill(rect, (20, 20, 20), 0.8)
    for iterm in net.getITerms():
        box = iterm.getBBox()
        rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if overlaps(rect, window):
            fill(rect, (0, 0, 0), 1.0, outline=True)
    return pixels


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0])
    data = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, payload):
        return struct.pack(">I", len(payload)) + kind + payload + struct.pack(">I", zlib.crc32(kind + payload) & 0xFFFFFFFF)

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) +
                     chunk(b"IDAT", zlib.compress(data, 9)) + chunk(b"IEND", b""))


panels = []
for item in options.windows:
    name, coordinates = item.rsplit(":", 1)
    window = tuple(int(round(float(value) * dbu)) for value in coordinates.split(","))
    panels.append(panel(name, window))
    print(f"{name}: window {coordinates}")
height = max(len(rows) for rows in panels)
gap = [(255, 255, 255)] * 12
rows = []
for y in range(height):
    row = []
    for index, rows_of in enumerate(panels):
        line = rows_of[y] if y < len(rows_of) else [(255, 255, 255)] * len(rows_of[0])
        row += (gap if index else []) + line
    rows.append(row)
write_png(options.png, rows)
print(f"wrote {options.png}")
