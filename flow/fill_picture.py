import os

import pya

# a close view of the filled layout on Metal3, drawn and fill, over a window of the lanes
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
shown = {(30, 0), (30, 22)}
left, bottom = (float(value) for value in window.split(","))

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(f"{platform}/sg13g2.lyp")
view.max_hier()
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    properties.next()
view.zoom_box(pya.DBox(left, bottom, left + 60.0, bottom + 40.0))
view.save_image(picture_file, 1500, 1000)
print(f"fill picture: wrote {picture_file}")
