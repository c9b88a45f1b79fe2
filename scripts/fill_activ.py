import multiprocessing
import sys
import time

import pya

BOUNDARY = (189, 4)
ACTIV_FILL = (1, 22)

# keep-outs of Activ:filler, in um: AFil.c1, AFil.c, AFil.d, AFil.e and AFil.i of the kit's decks
KEEP_OUT = [
    ((1, 0), 0.42),
    ((1, 2), 0.42),
    ((1, 20), 0.42),
    ((5, 0), 1.1),
    ((5, 2), 1.1),
    ((6, 0), 1.1),
    ((31, 0), 1.0),
    ((32, 0), 1.0),
    ((26, 0), 1.0),
    ((46, 21), 1.5),
    ((1, 23), 0.0),
]

# No rule of the decks ties Activ:filler to pSD, nSD:block or SalBlock outside PWell:block. The fill
# keeps the Activ spacing from them all the same, so that no filler is split by an implant.
KEEP_OUT += [((14, 0), 0.42), ((7, 21), 0.42), ((28, 0), 0.42)]

# AFil.a1, AFil.a and AFil.b; the JSON's AFil.b of 1.0 um is used, not the 0.42 um of the extra deck
MIN_WIDTH = 1.0
MAX_WIDTH = 5.0
SPACE = 1.0

# The SRAM macros leave parts of their outline free of device layers, so the fill keeps the Activ
# spacing (AFil.c1) from every outline as well.
OUTLINE_SPACE = 0.42

# half of AFil.b from the die edge, so that the chip's fill can keep the other half
EDGE_SPACE = 0.5

PITCH = 5.5
GRID = 0.005

# a whole number of lattice pitches, so that no piece crosses a tile edge
TILE = 18 * PITCH

layout = None
top = None


def um(value):
    return round(value / layout.dbu)


def shapes_near(layer, box, instances_only=False):
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec_touching(index, box)
    if instances_only:
        shapes.min_depth = 1
    return pya.Region(shapes)


def lattice(tile):
    pitch = um(PITCH)
    half_space = um(SPACE) // 2
    cells = pya.Region()
    for left in range(tile.left - tile.left % pitch, tile.right, pitch):
        for bottom in range(tile.bottom - tile.bottom % pitch, tile.top, pitch):
            cells.insert(pya.Box(left + half_space, bottom + half_space,
                                 left + pitch - half_space, bottom + pitch - half_space))
    return cells


# The keep-out is grown by one grid step before the snap, so that the snapped free area still keeps
# every spacing. Opening by half the minimum width can leave two pieces of one lattice cell closer
# than AFil.b across a neck, so pieces that take part in a space or width error are dropped.
def fill_tile(coordinates):
    tile = pya.Box(*coordinates)
    halo = tile.enlarged(um(max(distance for _, distance in KEEP_OUT) + MAX_WIDTH))
    grid = um(GRID)

    half_width = um(MIN_WIDTH) // 2
    free = pya.Region(tile) - shapes_near(BOUNDARY, halo, instances_only=True).sized(um(OUTLINE_SPACE))
    if free.sized(-half_width).is_empty():
        return []

    # shapes farther from the free area than their keep-out cannot reach it
    keep_out = pya.Region()
    for layer, distance in KEEP_OUT:
        near = shapes_near(layer, halo) & free.sized(um(distance) + grid)
        keep_out += near.sized(um(distance)) if distance else near
    keep_out = keep_out.merged().sized(grid).snapped(grid, grid)

    pieces = (free - keep_out) & lattice(tile)
    pieces = pieces.sized(-half_width).sized(half_width) & pieces
    pieces = pieces.snapped(grid, grid)
    errors = pieces.space_check(um(SPACE)).polygons() + pieces.width_check(um(MIN_WIDTH)).polygons()
    if not errors.is_empty():
        pieces -= pieces.interacting(errors)
    return [polygon.to_s() for polygon in pieces.each()]


def activ_area(region, die):
    return (region & pya.Region(die)).merged().area() * layout.dbu ** 2


# input_gds, output_gds and threads come from klayout's -rd options
def main():
    global layout, top
    start = time.time()

    layout = pya.Layout()
    layout.read(input_gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("fill_activ: %s has %d top cells" % (input_gds, len(tops)))
    top = tops[0]
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None or top.shapes(boundary).is_empty():
        sys.exit("fill_activ: %s has no die boundary on %d/%d" % (input_gds, *BOUNDARY))
    die = pya.Region(top.shapes(boundary)).bbox()
    filler = layout.find_layer(*ACTIV_FILL)
    if filler is not None and not pya.Region(top.begin_shapes_rec(filler)).is_empty():
        sys.exit("fill_activ: %s already holds Activ fill" % input_gds)

    area = die.enlarged(-um(EDGE_SPACE))
    step = um(TILE)
    tiles = []
    for left in range(area.left - area.left % step, area.right, step):
        for bottom in range(area.bottom - area.bottom % step, area.top, step):
            tile = pya.Box(left, bottom, left + step, bottom + step) & area
            tiles.append((tile.left, tile.bottom, tile.right, tile.top))

    # Workers fork after the read, so each shares the parent's layout. A worker that dies leaves the pool
    # waiting for ever, which happened once in a release run, so the flow's GDS stage fills in one process.
    threads = int(globals().get("threads", 4))
    if threads > 1:
        with multiprocessing.get_context("fork").Pool(threads) as pool:
            results = pool.map(fill_tile, tiles, chunksize=2)
    else:
        results = [fill_tile(tile) for tile in tiles]

    added = pya.Region()
    for result in results:
        for text in result:
            added.insert(pya.Polygon.from_s(text))

    # the whole fill once more, since each tile saw only its own pieces
    grid = um(GRID)
    errors = {
        "AFil.b": added.space_check(um(SPACE)).count(),
        "AFil.a1": added.width_check(um(MIN_WIDTH)).count(),
        "AFil.a": added.sized(-um(MAX_WIDTH) // 2).count(),
        "grid": added.grid_check(grid, grid).count(),
    }
    if any(errors.values()):
        sys.exit("fill_activ: the fill breaks its own rules: %s" % errors)
    top.shapes(layout.layer(*ACTIV_FILL)).insert(added)

    die_area = die.area() * layout.dbu ** 2
    drawn = pya.Region()
    for layer in ((1, 0), (1, 20)):
        index = layout.find_layer(*layer)
        if index is not None:
            drawn += pya.Region(top.begin_shapes_rec(index))
    before = activ_area(drawn, die)
    after = activ_area(drawn + added, die)
    print("fill_activ: %d tiles of %.0f um, %d threads" % (len(tiles), TILE, threads))
    print("fill_activ: %d shapes, %.0f um2 added" % (added.count(), added.area() * layout.dbu ** 2))
    print("fill_activ: Activ density %.2f%% before, %.2f%% after, over the die of %.2f x %.2f um"
          % (before / die_area * 100, after / die_area * 100, die.width() * layout.dbu, die.height() * layout.dbu))

    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(output_gds, options)
    print("fill_activ: wrote %s in %.0f s" % (output_gds, time.time() - start))


main()
