#!/usr/bin/env python3
"""Density of every 800 x 800 um window of the block at 64 offsets of the chip's window grid."""

import argparse
import sys

import klayout.db as db

TILE_UM = 50.0
WINDOW_TILES = 16
STEP_TILES = 8
# layer: (GDS layer, datatypes counted, lowest and highest window density in %), as the kit's density rules take them
LAYERS = {
    "Activ": (1, (0, 20, 22), 25.0, 65.0),
    "Metal1": (8, (0, 22), 25.0, 75.0),
    "Metal2": (10, (0, 22), 25.0, 75.0),
    "Metal3": (30, (0, 22), 25.0, 75.0),
    "Metal4": (50, (0, 22), 25.0, 75.0),
    "Metal5": (67, (0, 22), 25.0, 75.0),
}


class TileAreas(db.TileOutputReceiver):
    def __init__(self, table, origin):
        self.table = table
        self.origin = origin

    def put(self, ix, iy, tile, value, dbu, clip):
        left = tile.left * dbu - self.origin[0]
        bottom = tile.bottom * dbu - self.origin[1]
        self.table[(int(round(left / TILE_UM)), int(round(bottom / TILE_UM)))] = value * dbu * dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--layers", nargs="+", default=list(LAYERS), help="layers to sweep")
    parser.add_argument("--must-pass", nargs="*", default=[], help="layers whose every window must meet the rules")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    box = top.dbbox()
    # windows are taken only where they lie wholly inside the die
    columns = int(box.width() // TILE_UM)
    rows = int(box.height() // TILE_UM)

    processor = db.TilingProcessor()
    processor.tile_size(TILE_UM, TILE_UM)
    processor.tile_origin(box.left, box.bottom)
    processor.threads = args.threads
    tables = {}
    for name in args.layers:
        number, datatypes, _, _ = LAYERS[name]
        inputs = []
        for datatype in datatypes:
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            variable = f"{name}_{datatype}"
            processor.input(variable, layout, top.cell_index(), index)
            inputs.append(variable)
        if not inputs:
            sys.exit(f"sweep: {args.gds} has no shape on {name}")
        tables[name] = {}
        processor.output(f"{name}_area", TileAreas(tables[name], (box.left, box.bottom)))
        union = " + ".join(inputs)
        processor.queue(f"_output({name}_area, (({union}) & _tile).merged.area)")
    processor.execute("density sweep")

    failures = 0
    print(f"sweep: {args.gds}, {columns} x {rows} tiles of {TILE_UM:.0f} um, windows of {WINDOW_TILES * TILE_UM:.0f} um "
          f"stepped by {STEP_TILES * TILE_UM:.0f} um from each of {STEP_TILES * STEP_TILES} offsets")
    for name in args.layers:
        _, _, lowest_allowed, highest_allowed = LAYERS[name]
        table = tables[name]
        missing = [(i, j) for i in range(columns) for j in range(rows) if (i, j) not in table]
        if missing:
            sys.exit(f"sweep: {name} has no area for {len(missing)} of its {columns * rows} tiles")
        window_area = (WINDOW_TILES * TILE_UM) ** 2
        lowest, highest, windows = None, None, 0
        for offset_x in range(STEP_TILES):
            for offset_y in range(STEP_TILES):
                for x in range(offset_x, columns - WINDOW_TILES + 1, STEP_TILES):
                    for y in range(offset_y, rows - WINDOW_TILES + 1, STEP_TILES):
                        area = sum(table[(i, j)] for i in range(x, x + WINDOW_TILES) for j in range(y, y + WINDOW_TILES))
                        density = 100.0 * area / window_area
                        place = (box.left + x * TILE_UM, box.bottom + y * TILE_UM)
                        windows += 1
                        if lowest is None or density < lowest[0]:
                            lowest = (density, place)
                        if highest is None or density > highest[0]:
                            highest = (density, place)
        ok = lowest[0] >= lowest_allowed and highest[0] <= highest_allowed
        judged = name in args.must_pass
        if judged and not ok:
            failures += 1
        verdict = ("PASS" if ok else "FAIL") if judged else ("reported, meets the rule" if ok else "reported, below the rule")
        print(f"{verdict} {name}: {windows} windows, lowest {lowest[0]:.2f}% at ({lowest[1][0]:.0f}, {lowest[1][1]:.0f}), "
              f"highest {highest[0]:.2f}% at ({highest[1][0]:.0f}, {highest[1][1]:.0f}); rule {lowest_allowed:.0f} to "
              f"{highest_allowed:.0f}%")
    print(f"\nSWEEP {'PASS' if failures == 0 else 'FAIL'}: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
