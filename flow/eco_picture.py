import os
import sys

import pya

sys.path.insert(0, "scripts")
from layout_difference import difference

# a close view of a metal-only change: the metal that differs from the start layout, by layer, over the cells'
# Metal1 in grey, with the changed cells framed and named
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
left, bottom, right, top = (float(value) for value in open(area_file).read().split())

start = pya.Layout()
start.read(start_gds)
view = pya.LayoutView()
view.load_layout(gds_file, False)
layout = view.cellview(0).layout()
cell = layout.top_cell()

# changed metal on layers of their own, above the kit's numbers
shown = []
colors = {10: 0x2060ff, 30: 0x20b020, 50: 0xff8000, 67: 0xe01010, 19: 0x000000, 29: 0x000000, 49: 0x000000,
          66: 0x000000}
for number, color in colors.items():
    changed = difference(start, layout, number, (0, 2), 8)
    target = layout.layer(1000 + number, 0)
    cell.shapes(target).insert(changed)
    shown.append((1000 + number, color))
marks = layout.layer(1100, 0)
labels = layout.layer(1101, 0)
for line in open(cells_file):
    name, *box = line.split()
    box = pya.DBox(*(float(value) for value in box))
    cell.shapes(marks).insert(box)
    cell.shapes(labels).insert(pya.DText(name, box.left, box.top + 1.0))

view.add_missing_layers()
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key == (8, 0) or key[0] >= 1000
    if key == (8, 0):
        node.fill_color = node.frame_color = 0xc8c8c8
        node.dither_pattern = 1
    for number, color in shown:
        if key == (number, 0):
            node.fill_color = node.frame_color = color
            node.dither_pattern = 0
            node.width = 2
    if key in ((1100, 0), (1101, 0)):
        node.fill_color = node.frame_color = 0x8000c0
        node.dither_pattern = 1
        node.width = 2
    properties.next()
view.set_config("background-color", "#ffffff")
view.set_config("text-font", "1")
view.set_config("default-text-size", "3")
view.max_hier()
view.zoom_box(pya.DBox(left, bottom, right, top))
view.save_image(picture_file, 1600, int(1600 * (top - bottom) / (right - left)) + 1)
print(f"eco picture: wrote {picture_file}")
