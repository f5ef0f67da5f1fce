import os
import struct
import zlib

import pya


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def colour(value, top):
    share = min(1.0, max(0.0, value / top))
    if share < 0.5:
        return (0, int(510 * share), int(255 * (1 - 2 * share)))
    return (int(510 * (share - 0.5)), int(255 * (2 - 2 * share)), 0)


# ROUTED LAYOUT
technology = pya.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = globals()["lefs"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.dbu = 0.001
options.lefdef_config.produce_special_routing = False
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
die = top.dbbox()

# SIGNAL METAL DENSITY
# Wires of M3 to M7 are summed into 2 um bins, as a share of each bin's area
# over all five layers. Supply straps are left out.
bin_size = 2.0
scale = 4
columns = int(die.width() / bin_size) + 1
rows = int(die.height() / bin_size) + 1
density = [[0.0] * columns for _ in range(rows)]
for number in (30, 40, 50, 60, 70):
    index = layout.find_layer(number, 0)
    if index is None:
        raise SystemExit("no layer %d/0 in the routed layout" % number)
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        box = shapes.shape().dbbox().transformed(shapes.dtrans())
        first_column = max(0, int((box.left - die.left) / bin_size))
        last_column = min(columns - 1, int((box.right - die.left) / bin_size))
        first_row = max(0, int((box.bottom - die.bottom) / bin_size))
        last_row = min(rows - 1, int((box.top - die.bottom) / bin_size))
        for row in range(first_row, last_row + 1):
            overlap_y = min(box.top, die.bottom + (row + 1) * bin_size) - max(box.bottom, die.bottom + row * bin_size)
            for column in range(first_column, last_column + 1):
                overlap_x = min(box.right, die.left + (column + 1) * bin_size) - max(box.left, die.left + column * bin_size)
                if overlap_x > 0 and overlap_y > 0:
                    density[row][column] += overlap_x * overlap_y / (5 * bin_size * bin_size)
        shapes.next()

top_value = float(globals().get("top_share", "0.5"))
pixels = []
for row in reversed(range(rows)):
    line = []
    for column in range(columns):
        value = colour(density[row][column], top_value)
        line.extend(value * scale)
    pixels.extend([line] * scale)
write_png(globals()["out"], pixels)
shares = sorted(value for row in density for value in row)
print("routed picture: %d x %d bins, signal metal share median %.3f, 99th percentile %.3f" %
      (columns, rows, shares[len(shares) // 2], shares[int(len(shares) * 0.99)]))
