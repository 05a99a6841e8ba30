#!/usr/bin/env python3
"""Fill of a metal-only change: the start layout's fill where the metal is unchanged, new fill where it changed."""

import argparse
import os
import sys

import klayout.db as db

from layout_difference import difference

# layer name, GDS layer, prefix of the kit's fill rules; the drawn metal is datatypes 0 and 2
LAYERS = [("Metal1", 8, "M1Fil"), ("Metal2", 10, "M2Fil"), ("Metal3", 30, "M3Fil"), ("Metal4", 50, "M4Fil"),
          ("Metal5", 67, "M5Fil"), ("TopMetal1", 126, "TM1Fil")]
METAL_DATATYPES = (0, 2)


def kit_rules():
    """the fill rules' values, the last column of each row of the kit's rule tables, as flow/fill.drc reads them"""
    folder = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/docs")
    rules = {}
    for table in ("main_rules.md", "extra_rules.md"):
        with open(os.path.join(folder, table), encoding="utf-8") as handle:
            for line in handle:
                cells = [cell.strip() for cell in line.split("|") if cell.strip()]
                if len(cells) >= 3 and cells[0].split(".")[0] in {prefix for _, _, prefix in LAYERS}:
                    rules[cells[0]] = float(cells[-1])
    return rules


def rule(rules, name):
    if name not in rules:
        sys.exit(f"fill patch: the kit's rule tables have no {name}")
    return rules[name]


def metal_near(layout, number, area):
    """the layer's metal that overlaps the bounding box of a region"""
    region = db.Region()
    if area.is_empty():
        return region
    box = area.bbox()
    for datatype in METAL_DATATYPES:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += db.Region(layout.top_cell().begin_shapes_rec_overlapping(index, box))
    region.merge()
    return region


def read_fill(path, dbu):
    """rectangles by layer, in file order"""
    shapes = {name: [] for name, _, _ in LAYERS}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in shapes:
                sys.exit(f"fill patch: {path}:{number}: cannot read '{line.rstrip()}'")
            left, bottom, right, top = (round(float(value) / dbu) for value in fields[1:])
            if right <= left or top <= bottom:
                sys.exit(f"fill patch: {path}:{number}: empty rectangle")
            shapes[fields[0]].append(db.Box(left, bottom, right, top))
    return shapes


def region_of(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(box)
    return region


def corners(box):
    return (box.left, box.bottom, box.right, box.top)


def rectangles(boxes):
    """the rectangles one by one, not merged into parts"""
    region = db.Region()
    region.merged_semantics = False
    for box in boxes:
        region.insert(box)
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-layout", required=True, help="GDS of the start layout without fill")
    parser.add_argument("--start-fill", required=True, help="the start layout's fill rectangles")
    parser.add_argument("--layout", required=True, help="GDS of the changed layout without fill")
    parser.add_argument("--fill", required=True, help="fill rectangles drawn on the changed layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    start = db.Layout()
    start.read(args.start_layout)
    final = db.Layout()
    final.read(args.layout)
    if abs(start.dbu - final.dbu) > 1e-12:
        sys.exit("fill patch: the two layouts have different database units")
    dbu = final.dbu
    rules = kit_rules()
    start_fill = read_fill(args.start_fill, dbu)
    drawn_fill = read_fill(args.fill, dbu)

    changed = {}
    for name, number, _ in LAYERS:
        changed[name] = difference(start, final, number, METAL_DATATYPES, args.threads)

    rows = []
    output = []
    for index, (name, number, prefix) in enumerate(LAYERS):
        if prefix == "TM1Fil":
            width_min, width_max = rule(rules, "TM1Fil.a"), rule(rules, "TM1Fil.a1")
        else:
            width_min, width_max = rule(rules, f"{prefix}.a1"), rule(rules, f"{prefix}.a2")
        fill_space, metal_space = rule(rules, f"{prefix}.b"), rule(rules, f"{prefix}.c")

        # cleared: around changed metal of the layer and of the layers beside it, by a fill part's width and the
        # spaces on both sides, since the fill keeps its distance from clock wires on the layers beside it too
        margin = round((width_max + fill_space + metal_space) / dbu)
        near = changed[name].dup()
        for other in (index - 1, index + 1):
            if 0 <= other < len(LAYERS):
                near += changed[LAYERS[other][0]]
        cleared = near.sized(margin)

        start_parts = region_of(start_fill[name]).merged()
        removed = start_parts.interacting(cleared)
        kept = start_parts.not_interacting(cleared)
        candidates = region_of(drawn_fill[name]).merged().interacting(cleared)
        space = round(fill_space / dbu)
        too_close = candidates.interacting(kept.sized(space - 1))
        added = candidates.not_interacting(too_close)

        # the new parts and the kept ones around them must keep the fill rules: width, fill-to-fill space and space
        # to the changed layout's metal. Away from the cleared area the fill and the metal are 2.1's, which the kit's
        # decks passed, and the decks judge the whole 2.2 GDS again
        result = (kept + added).merged()
        neighbourhood = cleared.sized(margin)
        local = result.interacting(neighbourhood)
        narrow = added.width_check(round(width_min / dbu))
        close = local.space_check(space)
        shorted = local & metal_near(final, number, neighbourhood).sized(round(metal_space / dbu) - 1)
        if not (narrow.is_empty() and close.is_empty() and shorted.is_empty()):
            sys.exit(f"fill patch: {name}: {narrow.count()} narrow and {close.count()} close places, "
                     f"{shorted.count()} places near metal")

        for boxes, parts in ((start_fill[name], kept), (drawn_fill[name], added)):
            taken = {corners(polygon.bbox()) for polygon in rectangles(boxes).interacting(parts).each()}
            output.extend((name, box) for box in boxes if corners(box) in taken)

        differs = (start_parts ^ result).area() * dbu * dbu
        rows.append((name, changed[name].area() * dbu * dbu, start_parts.count(), removed.count(),
                     removed.area() * dbu * dbu, added.count(), added.area() * dbu * dbu, too_close.count(), differs))

    with open(args.out, "w") as handle:
        for name, box in output:
            handle.write(f"{name} {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}\n")

    header = ("layer", "metal changed (um2)", "start parts", "parts cleared", "area cleared (um2)", "parts added",
              "area added (um2)", "dropped near kept fill", "fill differing (um2)")
    lines = ["\t".join(header)]
    for row in rows:
        name, metal_area, parts, removed_count, removed_area, added_count, added_area, dropped, differs = row
        lines.append(f"{name}\t{metal_area:.2f}\t{parts}\t{removed_count}\t{removed_area:.2f}\t{added_count}\t"
                     f"{added_area:.2f}\t{dropped}\t{differs:.2f}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"fill patch: wrote {len(output)} rectangles to {args.out}")


if __name__ == "__main__":
    main()
