import csv
import sys

import klayout.db as db
import klayout.lay as lay

source, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("DENSITY")

# DENSITY SCALE
# Ten steps from white (empty) to dark red (full), one layer a step.
steps = 10
colours = []
for step in range(steps):
    level = step / (steps - 1)
    red = 255
    green = int(255 * (1 - level) ** 0.8)
    blue = int(255 * (1 - level) ** 2)
    if level > 0.8:
        red = int(255 - (level - 0.8) * 400)
    colours.append((red << 16) | (green << 8) | blue)
bin_layers = [layout.layer(100 + step, 0) for step in range(steps)]
die_layer = layout.layer(1, 0)
block_layer = layout.layer(2, 0)
region_layer = layout.layer(3, 0)


def box(row):
    x0, y0, x1, y1 = (float(value) for value in row[2:6])
    return db.DBox(x0, y0, x1, y1)


def frame(row, width):
    outline = box(row)
    points = [outline.p1, db.DPoint(outline.right, outline.bottom), outline.p2,
              db.DPoint(outline.left, outline.top), outline.p1]
    return db.DPath(points, width)


with open(source) as handle:
    for row in csv.reader(handle):
        kind = row[0]
        if kind == "bin":
            step = min(steps - 1, int(float(row[6]) * steps))
            top.shapes(bin_layers[step]).insert(box(row))
        elif kind == "die":
            top.shapes(die_layer).insert(frame(row, 0.6))
        elif kind == "block":
            top.shapes(block_layer).insert(box(row))
        elif kind == "region":
            top.shapes(region_layer).insert(frame(row, 0.4))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)


def show(layer, fill, frame, pattern, width=1):
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


# Layers listed later are drawn on top, so congestion over a partition shows.
show(die_layer, 0x000000, 0x000000, 0)
show(block_layer, 0xd8d8d8, 0x404040, 0, 2)
for step, layer in enumerate(bin_layers):
    show(layer, colours[step], colours[step], 0)
show(region_layer, 0x0000ff, 0x0000ff, 0)
view.max_hier()
view.zoom_fit()
bounds = top.dbbox()
height = int(width * bounds.height() / bounds.width()) + 1
view.save_image(picture, width, height)
