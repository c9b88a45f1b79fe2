"""Add or remove the EdgeSeal ring that bounds the kit's fill generator.

The generator fills only inside a seal ring, which the block has none of, so a ring just
outside the die is added to a copy before the fill and removed after it.
"""

import argparse
import sys

import klayout.db as db

EDGE_SEAL = (39, 0)
BOUNDARY = (189, 4)
RING_WIDTH_UM = 5.0


def edge_seal_shapes(layout, layer):
    return sum(cell.shapes(layer).size() for cell in layout.each_cell())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["add", "remove"])
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    layer = layout.layer(*EDGE_SEAL)

    if args.action == "add":
        if edge_seal_shapes(layout, layer):
            sys.exit(f"fill_ring: {args.input} already has EdgeSeal shapes")
        boundary = layout.find_layer(*BOUNDARY)
        if boundary is None or top.shapes(boundary).is_empty():
            sys.exit(f"fill_ring: {args.input} has no boundary on {BOUNDARY[0]}/{BOUNDARY[1]}")
        die = db.Region(top.shapes(boundary)).bbox()
        ring = db.Region(die.enlarged(round(RING_WIDTH_UM / layout.dbu))) - db.Region(die)
        top.shapes(layer).insert(ring)
        print(f"fill_ring: ring around {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um")
    else:
        removed = top.shapes(layer).size()
        if removed == 0:
            sys.exit(f"fill_ring: {args.input} has no EdgeSeal ring in {top.name}")
        top.shapes(layer).clear()
        left = edge_seal_shapes(layout, layer)
        if left:
            sys.exit(f"fill_ring: {left} EdgeSeal shapes remain below {top.name}")
        print(f"fill_ring: removed {removed} EdgeSeal shapes")

    layout.write(args.output)


if __name__ == "__main__":
    main()
