"""Where two layouts differ on a layer, flat, in tiles taken side by side."""

import klayout.db as db

TILE_UM = 200.0


def difference(first, second, number, datatypes, threads):
    """the region where the two layouts' shapes of GDS layer `number` (any of `datatypes`) differ, in the first's
    database units"""
    processor = db.TilingProcessor()
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    sides = []
    for name, layout in (("first", first), ("second", second)):
        terms = []
        for datatype in datatypes:
            # a layer that one layout lacks is read as empty
            index = layout.find_layer(number, datatype)
            if index is None:
                index = layout.layer(number, datatype)
            term = f"{name}{datatype}"
            processor.input(term, layout.top_cell().begin_shapes_rec(index))
            terms.append(term)
        sides.append(" + ".join(terms))
    result = db.Region()
    processor.output("result", result)
    processor.queue(f"_output(result, (({sides[0]}) ^ ({sides[1]})) & _tile, false)")
    processor.execute("layout difference")
    result.merge()
    return result
