# Map of the global router's overflowing gcells over the top's floorplan, as a PNG.
# Run as: openroad -python -exit flow/top/congestion_map.py ODB REPORT PNG
# Slices are light grey, the notch dark grey, horizontal overflow red, vertical overflow blue and
# both in one gcell magenta; the darker the colour, the larger the overflow.

import re
import struct
import sys
import zlib

import odb

GCELL_UM = 0.57
REPORT_ENTRY = re.compile(
    r"violation type: (\w+) congestion.*?overflow:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\)", re.S)


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def blank_map(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    columns = int(die.xMax() / dbu / GCELL_UM) + 1
    rows = int(die.yMax() / dbu / GCELL_UM) + 1
    pixels = [[[255, 255, 255] for _ in range(columns)] for _ in range(rows)]
    return pixels, dbu


def fill_box(pixels, box, dbu, colour):
    left = int(box.xMin() / dbu / GCELL_UM)
    right = int(box.xMax() / dbu / GCELL_UM)
    bottom = int(box.yMin() / dbu / GCELL_UM)
    top = int(box.yMax() / dbu / GCELL_UM)
    for row in range(bottom, min(top, len(pixels))):
        for column in range(left, min(right, len(pixels[0]))):
            pixels[row][column] = list(colour)


def draw_floorplan(pixels, block, dbu):
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill_box(pixels, inst.getBBox(), dbu, (215, 215, 215))
    # The notch carries an obstruction on every routing layer; one layer shows it.
    for obstruction in block.getObstructions():
        if obstruction.getBBox().getTechLayer().getName() == "M7":
            fill_box(pixels, obstruction.getBBox(), dbu, (150, 150, 150))


def draw_overflow(pixels, report):
    marked = {}
    with open(report) as channel:
        text = channel.read()
    for direction, overflow, x, y in REPORT_ENTRY.findall(text):
        key = (int(float(y) / GCELL_UM), int(float(x) / GCELL_UM))
        shade = max(0, 200 - 60 * int(overflow))
        if marked.get(key, direction) != direction:
            colour = [200, 0, 200]
        elif direction == "Horizontal":
            colour = [255, shade, shade]
        else:
            colour = [shade, shade, 255]
        marked[key] = direction
        row, column = key
        if row < len(pixels) and column < len(pixels[0]):
            pixels[row][column] = colour
    return len(marked)


def write_png(pixels, path):
    # PNG rows run from the top, the floorplan's from the south.
    raw = b"".join(b"\0" + bytes(value for pixel in row for value in pixel) for row in reversed(pixels))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", len(pixels[0]), len(pixels), 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: congestion_map.py ODB REPORT PNG")
    odb_path, report, png = sys.argv[1:]
    block = read_block(odb_path)
    pixels, dbu = blank_map(block)
    draw_floorplan(pixels, block, dbu)
    gcells = draw_overflow(pixels, report)
    if gcells == 0:
        sys.exit(f"congestion_map: no overflowing gcell read from {report}")
    write_png(pixels, png)
    print(f"congestion_map: {gcells} overflowing gcells drawn into {png}")


main()
