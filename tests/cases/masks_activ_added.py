import sys

import klayout.db as db

# a copy of a GDS with one more Activ rectangle in the top cell, a base-layer change that the mask comparison must
# find
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
box = top.dbbox()
activ = layout.layer(1, 0)
top.shapes(activ).insert(db.DBox(box.center().x, box.center().y, box.center().x + 2.0, box.center().y + 2.0))
layout.write(target)
print(f"masks case: wrote {target} with one Activ rectangle added")
