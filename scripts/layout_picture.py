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
    # Blue through green and yellow to red; white marks values above top
    if value > top:
        return (255, 255, 255)
    share = max(0.0, value / top)
    if share < 0.5:
        return (0, int(510 * share), int(255 * (1 - 2 * share)))
    return (int(510 * (share - 0.5)), int(255 * (2 - 2 * share)), 0)


def heat_map(source, target, top, scale=4):
    with open(source) as stream:
        grid = [[float(value) for value in line.split()] for line in stream if line.strip()]
    rows = []
    for line in grid:
        row = []
        for value in line:
            row.extend(colour(value, top) * scale)
        rows.extend([row] * scale)
    write_png(target, rows)


maps_dir = globals()["maps"]
technology = pya.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = globals()["lefs"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.dbu = 0.001
options.lefdef_config.produce_net_names = False
options.lefdef_config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(os.path.join(maps_dir, "placed.def"), options, True)
view.load_layer_props(os.path.join(os.path.dirname(globals()["tech"]), technology.layer_properties_file))
# Cell and macro outlines, the die and the pins; the supply grid is left out
view.max_hier()
shown = {(100, 0), (235, 0), (40, 251), (50, 251)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    properties.dither_pattern = 1
    properties.frame_color = 0x50a050
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(os.path.join(maps_dir, "layout.png"), 1600, 1000)

# Each bin of the module map takes the colour of the top-level instance with
# the most cell area there; macros are white.
palette = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
           (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
           (0, 128, 128), (220, 190, 255), (170, 110, 40), (128, 0, 0), (170, 255, 195),
           (128, 128, 0), (255, 215, 180), (0, 0, 128), (128, 128, 128)]
with open(os.path.join(maps_dir, "modules.txt")) as stream:
    grid = [[int(value) for value in line.split()] for line in stream if line.strip()]
rows = []
for line in grid:
    row = []
    for value in line:
        if value == -1:
            pixel = (255, 255, 255)
        elif value == -2:
            pixel = (0, 0, 0)
        else:
            pixel = palette[value % len(palette)]
        row.extend(pixel * 4)
    rows.extend([row] * 4)
write_png(os.path.join(maps_dir, "modules.png"), rows)
with open(os.path.join(maps_dir, "modules_legend.txt"), "w") as legend:
    with open(os.path.join(maps_dir, "module_names.txt")) as names:
        for index, name in enumerate(names.read().split()):
            legend.write("%s #%02x%02x%02x\n" % ((name,) + palette[index % len(palette)]))

# A bin over 1.0 holds more cell area than its own, so the density map
# tops out there; demand over 1.0 exceeds the track supply.
heat_map(os.path.join(maps_dir, "density.txt"), os.path.join(maps_dir, "density.png"), 1.0)
heat_map(os.path.join(maps_dir, "demand.txt"), os.path.join(maps_dir, "demand.png"), 1.0)
