import argparse
import struct
import sys
import zlib

import odb

# COLOURS
# Usage over capacity of each global-routing cell, summed over the signal layers: white is empty, yellow is
# 80%, red is full and dark red is over. Cells over a macro are grey, since the router counts its blocked
# layers as used.
STOPS = ((0.0, (255, 255, 255)), (0.5, (120, 200, 255)), (0.8, (255, 230, 0)), (1.0, (230, 0, 0)), (1.3, (90, 0, 0)))


def colour(ratio):
    for (low, first), (high, second) in zip(STOPS, STOPS[1:]):
        if ratio <= high:
            weight = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * max(0.0, weight)) for a, b in zip(first, second))
    return STOPS[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y * width:(y + 1) * width] for value in pixel)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        target.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--layers", nargs="+", default=["Metal2", "Metal3", "Metal4", "Metal5"])
    parser.add_argument("--scale", type=int, default=2, help="pixels for each routing cell")
    options = parser.parse_args()

    database = odb.dbDatabase.create()
    if odb.read_db(database, options.odb) is None:
        sys.exit(f"congestion_map: cannot read {options.odb}")
    block = database.getChip().getBlock()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("congestion_map: the database holds no global-routing grid")

    # USAGE
    columns = len(grid.getGridX())
    rows = len(grid.getGridY())
    capacity = [[0.0] * columns for _ in range(rows)]
    usage = [[0.0] * columns for _ in range(rows)]
    for name in options.layers:
        layer = database.getTech().findLayer(name)
        for x in range(columns):
            for y in range(rows):
                capacity[y][x] += grid.getCapacity(layer, x, y)
                usage[y][x] += grid.getUsage(layer, x, y)
    if not any(any(row) for row in capacity):
        sys.exit("congestion_map: the grid holds no capacity; it was not written by the global router")

    # PICTURE
    grid_x = list(grid.getGridX())
    grid_y = list(grid.getGridY())
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

    def over_macro(x, y):
        centre_x = (grid_x[x] + (grid_x[x + 1] if x + 1 < columns else block.getDieArea().xMax())) // 2
        centre_y = (grid_y[y] + (grid_y[y + 1] if y + 1 < rows else block.getDieArea().yMax())) // 2
        return any(box.xMin() <= centre_x <= box.xMax() and box.yMin() <= centre_y <= box.yMax() for box in macros)

    full = over = 0
    width = columns * options.scale
    height = rows * options.scale
    pixels = [None] * (width * height)
    for y in range(rows):
        for x in range(columns):
            if over_macro(x, y):
                shade = (170, 170, 170)
            else:
                ratio = usage[y][x] / capacity[y][x]
                full += ratio >= 1.0
                over += ratio > 1.0
                shade = colour(ratio)
            for dy in range(options.scale):
                row = (rows - 1 - y) * options.scale + dy
                for dx in range(options.scale):
                    pixels[row * width + x * options.scale + dx] = shade
    write_png(options.png, width, height, pixels)
    print(f"congestion_map: {columns} x {rows} cells, {full} full, {over} over capacity on {' '.join(options.layers)},"
          f" macros left out")


if __name__ == "__main__":
    main()
