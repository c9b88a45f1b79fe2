"""Fill Metal1 to Metal5 of a GDS on the kit's fill datatype, in tiles of the die."""

import argparse
import multiprocessing
import sys
import time

import klayout.db as db

BOUNDARY = (189, 4)
SRAM_ARRAY = (25, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWN, PIN, FILL, NO_FILL, SLIT = 0, 2, 22, 23, 24

# MFil.c and MxFil.b, MxFil.d, MxFil.a1 and MFil.a2 of the kit's decks, in um
SPACE_TO_METAL = 0.42
SPACE_TO_FILL = 0.42
SPACE_TO_TRANS = 1.0
MIN_WIDTH = 1.0
MAX_WIDTH = 5.0

TILE_UM = 100.0

# spaces wider than the rule's keep each layer near 45%, well clear of the 60% maximum, to limit the added capacitance
FILL_PITCH_UM = 5.0
FILL_SPACE = {"Metal1": 1.5, "Metal2": 1.0, "Metal3": 1.0, "Metal4": 1.5, "Metal5": 1.5}

layout = None
top = None


def um(value):
    return round(value / layout.dbu)


def shapes_near(layer, datatype, box):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec_touching(index, box))


def lattice(tile, space):
    pitch = um(FILL_PITCH_UM)
    cells = db.Region()
    for left in range(tile.left - tile.left % pitch, tile.right, pitch):
        for bottom in range(tile.bottom - tile.bottom % pitch, tile.top, pitch):
            cells.insert(db.Box(left + space // 2, bottom + space // 2, left + pitch - space // 2,
                                bottom + pitch - space // 2))
    return cells


# The free area is cut by a 5 um lattice, so that no piece exceeds MFil.a2, and opened by half the
# minimum width. Opening can leave two pieces closer than the fill space across a narrow neck, so
# pieces that take part in a space or width error are dropped.
def fill_tile(tile_coordinates):
    tile = db.Box(*tile_coordinates)
    halo = tile.enlarged(um(SPACE_TO_TRANS + MAX_WIDTH))
    result = {}

    for name, layer in METALS.items():
        keep_out = shapes_near(layer, DRAWN, halo) + shapes_near(layer, PIN, halo)
        keep_out = keep_out.sized(um(SPACE_TO_METAL))
        keep_out += shapes_near(layer, FILL, halo).sized(um(SPACE_TO_FILL))
        keep_out += shapes_near(*TRANS, halo).sized(um(SPACE_TO_TRANS))
        keep_out += shapes_near(layer, NO_FILL, halo) + shapes_near(layer, SLIT, halo)
        keep_out += shapes_near(*NO_METAL_FILL, halo)
        if name != "Metal5":
            keep_out += shapes_near(*SRAM_ARRAY, halo)

        space = um(FILL_SPACE[name])
        half_width = um(MIN_WIDTH) // 2
        pieces = (db.Region(tile) - keep_out) & lattice(tile, space)
        pieces = pieces.sized(-half_width).sized(half_width) & pieces
        errors = pieces.space_check(um(SPACE_TO_FILL)).polygons() + pieces.width_check(um(MIN_WIDTH)).polygons()
        if not errors.is_empty():
            pieces -= pieces.interacting(errors)
        result[name] = [polygon.to_s() for polygon in pieces.each()]
    return result


def main():
    global layout, top
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--replace", action="store_true", help="remove the metal fill already in the input")
    options = parser.parse_args()

    start = time.time()
    layout = db.Layout()
    layout.read(options.input)
    top = layout.top_cell()
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None or top.shapes(boundary).is_empty():
        sys.exit(f"fill_metal: {options.input} has no boundary on {BOUNDARY[0]}/{BOUNDARY[1]}")
    die = db.Region(top.shapes(boundary)).bbox()

    # the generator's 1 um squares at a 2.5 um pitch leave gaps too narrow for any more fill
    if options.replace:
        for layer in METALS.values():
            index = layout.find_layer(layer, FILL)
            if index is not None:
                layout.clear_layer(index)
        empty = [cell.cell_index() for cell in layout.each_cell()
                 if cell.is_empty() and cell.cell_index() != top.cell_index()]
        layout.delete_cells(empty)
        print(f"fill_metal: removed the metal fill of the input and {len(empty)} fill cells left empty")

    # keep the fill MFil.c inside the die, since the chip's wires may pass along its edge
    area = die.enlarged(-um(SPACE_TO_METAL))
    step = um(TILE_UM)
    tiles = []
    for left in range(area.left - area.left % step, area.right, step):
        for bottom in range(area.bottom - area.bottom % step, area.top, step):
            tile = db.Box(left, bottom, left + step, bottom + step) & area
            tiles.append((tile.left, tile.bottom, tile.right, tile.top))

    # workers fork after the read, so each shares the parent's layout
    with multiprocessing.get_context("fork").Pool(options.threads) as pool:
        results = pool.map(fill_tile, tiles, chunksize=4)

    die_area = die.area() * layout.dbu ** 2
    print(f"fill_metal: {len(tiles)} tiles of {TILE_UM:.0f} um over {die.width() * layout.dbu:.2f} x "
          f"{die.height() * layout.dbu:.2f} um")
    print(f"{'layer':8} {'space':>6} {'shapes':>8} {'added %':>8} {'metal %':>8}")
    for name, layer in METALS.items():
        shapes = top.shapes(layout.layer(layer, FILL))
        count = 0
        added = db.Region()
        for result in results:
            for text in result[name]:
                added.insert(db.Polygon.from_s(text))
                count += 1
        shapes.insert(added)
        metal = db.Region(top.begin_shapes_rec(layout.layer(layer, DRAWN)))
        metal += db.Region(top.begin_shapes_rec(layout.layer(layer, FILL)))
        density = metal.merged().area() * layout.dbu ** 2 / die_area * 100
        share = added.area() * layout.dbu ** 2 / die_area * 100
        print(f"{name:8} {FILL_SPACE[name]:6.2f} {count:8} {share:8.2f} {density:8.2f}")

    layout.write(options.output)
    print(f"fill_metal: wrote {options.output} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
