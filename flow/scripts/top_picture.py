# Routed top picture
import os
import re
import struct
import sys
import zlib

import numpy
import pya

# Script settings
settings = dict(arg.split("=", 1) for arg in sys.argv[1:] if re.match(r"^\w+=", arg))
for name in ("gds", "png", "spine_png", "width", "spine_width"):
    if name in globals():
        settings[name] = globals()[name]
image_width = int(settings.get("width", 1600))
spine_width = int(settings.get("spine_width", 1600))

layout = pya.Layout()
layout.read(settings["gds"])
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# GDS layer numbers from the kit's map
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as technology:
    layer_map = dict((name, (int(number), int(datatype))) for name, number, datatype
                     in re.findall(r"'(\w+) : (\d+)/(\d+)'", technology.read()))

# Hardened blocks and the core
die = top.bbox()
core = top.bbox_per_layer(layout.layer(*layer_map["BOUNDARY"]))
blocks = []
for index in top.each_child_cell():
    box = layout.cell(index).bbox()
    if box.width() > um(10) and box.height() > um(10):
        blocks += [parent.child_inst() for parent in layout.cell(index).each_parent_inst()]
block_names = sorted(set(instance.cell.name for instance in blocks))
block_boxes = [instance.bbox() for instance in blocks]

# SRAM outlines. The kit has no layout for them, so their size comes from
# the kit's LEF and their place from the block's instance.
macro_boxes = []
for instance in blocks:
    for index in instance.cell.each_child_cell():
        macro = layout.cell(index)
        if not macro.is_empty():
            continue
        with open(os.path.join(platform, "lef", macro.name + ".lef")) as lef:
            width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read()).groups()
        size = pya.Box(0, 0, um(float(width)), um(float(height)))
        for parent in macro.each_parent_inst():
            macro_boxes.append(size.transformed(instance.cplx_trans * parent.child_inst().cplx_trans))


# Shapes of one layer
def shapes(name, part, skip=()):
    index = layout.layer(*layer_map[name])
    region = pya.Region()
    if part == "top":
        iterators = [(top.begin_shapes_rec(index), None)]
        skip = tuple(skip) + tuple(block_names)
    else:
        iterators = [(instance.cell.begin_shapes_rec(index), instance.cplx_trans) for instance in blocks]
    for iterator, transformation in iterators:
        for pattern in skip:
            iterator.unselect_cells(pattern)
        if transformation is None:
            region += pya.Region(iterator)
        else:
            region += pya.Region(iterator).transformed(transformation)
    return region


# M6 supply lines end on the core edge or within a halo of a slice's edge
line_ends = [core.left, core.right]
for box in block_boxes:
    for offset in (-um(1.08), 0, um(1.08)):
        line_ends += [box.left + offset, box.right + offset]


def supply_line(polygon):
    box = polygon.bbox()
    ends = [min(abs(x - end) for end in line_ends) for x in (box.left, box.right)]
    return box.height() <= um(0.1) and box.width() > um(5) and max(ends) <= um(0.01)


# Layers of each part
# Fill and tap cells and M1 to M3 are left out. M5 wider than 0.1 um is
# supply, and so are the M4 pads of the via stacks under it. M7 supply lines
# span the core.
layers = {}
for part in ("top", "slices"):
    layers[part, "cells"] = shapes("BOUNDARY", part, ("FILLER*", "TAPCELL*"))

    m5 = shapes("M5", part)
    m5_supply = m5.sized(-um(0.05)).sized(um(0.05))
    layers[part, "M5"] = m5 - m5_supply
    layers[part, "M5 supply"] = m5_supply
    layers[part, "M4"] = shapes("M4", part) - m5_supply

    m6 = shapes("M6", part)
    m6.merge()
    m6_supply = pya.Region([polygon for polygon in m6.each() if supply_line(polygon)])
    layers[part, "M6"] = m6 - m6_supply
    layers[part, "M6 supply"] = m6_supply

# Top landing pads
layers["top", "M6"] -= layers["slices", "M6 supply"]

m7 = shapes("M7", "top")
layers["top", "M7 supply"] = m7.with_bbox_height(int(core.height() * 0.95), None, False)
layers["top", "M7"] = m7 - layers["top", "M7 supply"]
layers["top", "M9"] = shapes("M9", "top")

# Drawing order
# Each entry gives part and layer, colour, and the gain and greatest opacity
# for the whole picture and for the spine's.
grey = (0.55, 0.55, 0.55)
paint = [
    (("top", "M9"), (0.50, 0.50, 0.50), (1.0, 0.05), (1.0, 0.04)),
    (("top", "M7 supply"), (0.50, 0.50, 0.65), (0.5, 0.06), (0.5, 0.06)),
    (("top", "M6 supply"), (0.65, 0.45, 0.45), (1.0, 0.10), (1.0, 0.10)),
    (("slices", "M6 supply"), (0.65, 0.45, 0.45), (1.0, 0.10), (1.0, 0.10)),
    (("top", "M5 supply"), grey, (0.5, 0.10), (0.5, 0.10)),
    (("slices", "M5 supply"), grey, (0.5, 0.10), (0.5, 0.10)),
    (("slices", "cells"), grey, (1.0, 0.55), (1.0, 0.55)),
    (("slices", "M4"), (0.20, 0.60, 0.20), (1.0, 0.22), (0.5, 0.15)),
    (("slices", "M5"), (0.00, 0.60, 0.65), (1.0, 0.22), (0.5, 0.15)),
    (("slices", "M6"), (0.85, 0.15, 0.15), (1.5, 0.30), (0.8, 0.25)),
    (("top", "M4"), (0.15, 0.55, 0.15), (2.0, 0.40), (0.6, 0.25)),
    (("top", "M5"), (0.00, 0.55, 0.65), (2.0, 0.30), (0.6, 0.25)),
    (("top", "cells"), (0.92, 0.70, 0.25), (1.0, 0.85), (1.0, 0.80)),
    (("top", "M6"), (0.75, 0.00, 0.00), (2.0, 0.55), (1.0, 0.60)),
    (("top", "M7"), (0.35, 0.05, 0.85), (4.0, 0.85), (1.5, 0.90)),
]


def frame(boxes, width):
    region = pya.Region()
    for box in boxes:
        region.insert(box)
    return region - region.sized(-width)


# Colours are rounded to 32 levels a channel, which halves the file and
# cannot be seen in the wire texture.
def write_png(path, image):
    height, width, _ = image.shape
    levels = numpy.round(numpy.clip(image, 0, 1) * 31) * 255 / 31
    rows = numpy.zeros((height, width * 3 + 1), dtype=numpy.uint8)
    rows[:, 1:] = numpy.round(levels).astype(numpy.uint8).reshape(height, width * 3)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                  + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


# Layer rendering
def render(window, columns, path, zoom):
    pixel = -(-window.width() // columns)
    rows = -(-window.height() // pixel)
    origin = pya.Point(window.left, window.bottom)
    step = pya.Vector(pixel, pixel)

    def coverage(region):
        area = numpy.array(region.rasterize(origin, step, columns, rows), dtype=float)
        return area[::-1] / float(pixel * pixel)

    image = numpy.ones((rows, columns, 3))
    for key, colour, whole, spine in paint:
        gain, limit = spine if zoom else whole
        alpha = numpy.clip(coverage(layers[key]) * gain, 0, limit)[..., None]
        image = image * (1 - alpha) + numpy.array(colour) * alpha

    # Die and slice outlines
    for boxes, colour in ((macro_boxes, (0.25, 0.35, 0.55)), (block_boxes, (0.30, 0.30, 0.30)),
                          ([die], (0.0, 0.0, 0.0))):
        alpha = numpy.clip(coverage(frame(boxes, pixel)), 0, 1)[..., None]
        image = image * (1 - alpha) + numpy.array(colour) * alpha
    write_png(path, image)
    print(f"wrote {path}, {columns} x {rows} pixels of {pixel * dbu:.4f} um")


render(die, image_width, settings["png"], False)

# Spine picture
if "spine_png" in settings:
    north = min(box.bottom for box in block_boxes if box.center().y > die.center().y)
    south = max(box.top for box in block_boxes if box.center().y < die.center().y)
    centre = die.center().x
    window = pya.Box(centre - um(50), south - um(5), centre + um(50), north + um(5))
    render(window, spine_width, settings["spine_png"], True)
