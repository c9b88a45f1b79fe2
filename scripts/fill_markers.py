import argparse
import math
import sys

import klayout.db as db

BOUNDARY = (189, 4)
NO_FILL = 23

# every layer that the block fills itself or must keep unfilled, TopMetal2 (134) being left to the chip
MARKED_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
                 "Metal5": 67, "TopMetal1": 126}
CHIP_LAYERS = {"TopMetal2": 134}

# GFil.i fails a merged GatPoly:nofill shape whose bounding box exceeds 400 um, so the outline is cut into
# tiles. The gap keeps the tiles from merging and is far narrower than the generator's smallest fill
# cell (the 1 um metal square), so that nothing can be placed in it.
TILE_MAX_UM = 400.0
GAP_UM = 0.5
GRID_UM = 0.005


def marker_layers(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == NO_FILL:
            found[info.layer] = index
    return found


def marker_count(layout, index):
    return sum(cell.shapes(index).size() for cell in layout.each_cell())


def cuts(low, high, gap, grid, tile_max):
    count = math.ceil((high - low + gap) / (tile_max + gap))
    width = (high - low - (count - 1) * gap) / count
    edges = []
    for step in range(count):
        start = low + step * (width + gap)
        end = high if step == count - 1 else start + width
        edges.append((low if step == 0 else round(start / grid) * grid, round(end / grid) * grid))
    return edges


def outline_of(layout, top):
    index = layout.find_layer(*BOUNDARY)
    if index is None or top.shapes(index).is_empty():
        sys.exit(f"fill_markers: {top.name} has no outline on {BOUNDARY[0]}/{BOUNDARY[1]}")
    outline = db.Region(top.shapes(index))
    if not outline.is_box():
        sys.exit(f"fill_markers: the outline of {top.name} is not a rectangle")
    return outline.bbox()


def add(layout, top, args):
    found = marker_layers(layout)
    for name, layer in CHIP_LAYERS.items():
        if layer in found and marker_count(layout, found[layer]):
            sys.exit(f"fill_markers: {top.name} has {name} no-fill shapes on {layer}/{NO_FILL}")
    marked = [name for name, layer in MARKED_LAYERS.items() if layer in found and marker_count(layout, found[layer])]
    if args.if_missing and len(marked) == len(MARKED_LAYERS):
        print(f"fill_markers: {top.name} keeps its own no-fill shapes")
        return
    if marked:
        sys.exit(f"fill_markers: {top.name} already has no-fill shapes on {', '.join(marked)}")

    outline = outline_of(layout, top)
    gap = round(GAP_UM / layout.dbu)
    grid = round(GRID_UM / layout.dbu)
    tile_max = round(args.tile_max / layout.dbu)
    columns = cuts(outline.left, outline.right, gap, grid, tile_max)
    rows = cuts(outline.bottom, outline.top, gap, grid, tile_max)
    tiles = [db.Box(left, bottom, right, top_edge) for left, right in columns for bottom, top_edge in rows]

    largest = max(max(tile.width(), tile.height()) for tile in tiles) * layout.dbu
    gaps = [second[0] - first[1] for edges in (columns, rows) for first, second in zip(edges, edges[1:])]
    narrowest = min(gaps, default=gap) * layout.dbu
    if largest > args.tile_max or narrowest < GAP_UM - GRID_UM:
        sys.exit(f"fill_markers: tiles of {largest:.3f} um with gaps of {narrowest:.3f} um break the rules")

    for layer in MARKED_LAYERS.values():
        shapes = top.shapes(layout.layer(layer, NO_FILL))
        for tile in tiles:
            shapes.insert(tile)
    print(f"fill_markers: {len(columns)} x {len(rows)} tiles of at most {largest:.3f} um, gaps of "
          f"{narrowest:.3f} um, on {len(MARKED_LAYERS)} layers of {top.name}")


def remove(layout, top, args):
    removed = 0
    for layer, index in marker_layers(layout).items():
        if layer in MARKED_LAYERS.values() or layer in CHIP_LAYERS.values():
            removed += top.shapes(index).size()
            top.shapes(index).clear()
            left = marker_count(layout, index)
            if left:
                sys.exit(f"fill_markers: {left} no-fill shapes on {layer}/{NO_FILL} remain below {top.name}")
    print(f"fill_markers: removed {removed} no-fill shapes from {top.name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["add", "remove"])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--if-missing", action="store_true", help="keep the shapes of a block that has them on every layer")
    parser.add_argument("--alone", action="store_true", help="write the outline and the markers only")
    parser.add_argument("--tile-max", type=float, default=TILE_MAX_UM)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    if len(layout.top_cells()) != 1:
        sys.exit(f"fill_markers: {args.input} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()

    if args.alone:
        outline = outline_of(layout, top)
        source, source_top = layout, top
        layout = db.Layout()
        layout.dbu = source.dbu
        top = layout.create_cell(source_top.name)
        top.shapes(layout.layer(*BOUNDARY)).insert(outline)
        for layer, index in marker_layers(source).items():
            top.shapes(layout.layer(layer, NO_FILL)).insert(db.Region(source_top.begin_shapes_rec(index)))

    {"add": add, "remove": remove}[args.action](layout, top, args)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)


if __name__ == "__main__":
    main()
