#!/usr/bin/env python3
"""Each layer of a GDS against the same layer of its start, as the area where the two differ."""

import argparse
import sys

import klayout.db as db

from layout_difference import difference

# layers that a metal-only change may touch: Metal1 to Metal5, TopMetal1 and TopMetal2, the vias between them,
# in every datatype (drawing, pin, fill, text)
METAL_LAYERS = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
                66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}


def has_polygons(layout, layer):
    index = layout.find_layer(layer[0], layer[1])
    if index is None:
        return False
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.SAll - db.Shapes.STexts
    return not shapes.at_end()


def texts(layout, layer):
    """labels as their strings and places"""
    index = layout.find_layer(layer[0], layer[1])
    if index is None:
        return set()
    found = set()
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--metal-only", action="store_true", help="fail if a layer other than metal or via differs")
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    layouts = []
    for path in (args.start, args.final):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    if layouts[0].top_cell().name != layouts[1].top_cell().name:
        sys.exit("masks: the two layouts have different top cells")
    dbu = layouts[1].dbu
    if abs(layouts[0].dbu - dbu) > 1e-12:
        sys.exit("masks: the two layouts have different database units")
    layers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    if not layers:
        sys.exit("masks: no layer in either layout")

    failed = []
    print("layer\tdatatype\tname\tdiffering (um2)\tdiffering shapes")
    for layer in layers:
        name = METAL_LAYERS.get(layer[0], "base")
        if any(has_polygons(layout, layer) for layout in layouts):
            differing = difference(layouts[0], layouts[1], layer[0], (layer[1],), args.threads)
            count = differing.count()
            print(f"{layer[0]}\t{layer[1]}\t{name}\t{differing.area() * dbu * dbu:.3f}\t{count}")
        else:
            count = len(texts(layouts[0], layer) ^ texts(layouts[1], layer))
            print(f"{layer[0]}\t{layer[1]}\t{name} labels\t-\t{count}")
        if count and name == "base":
            failed.append(f"{layer[0]}/{layer[1]}")
    if args.metal_only and failed:
        print(f"MASKS FAIL: base layers differ: {' '.join(failed)}")
        sys.exit(1)
    print("MASKS PASS" if args.metal_only else "masks: compared")


if __name__ == "__main__":
    main()
