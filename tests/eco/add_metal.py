import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Add one rectangle to the top cell of a copy of a GDS.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--layer", default="10/0", help="layer/datatype, Metal2 drawing by default")
    parser.add_argument("--box", nargs=4, type=float, default=[100.0, 100.0, 100.2, 102.0],
                        metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"), help="in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    if len(layout.top_cells()) != 1:
        sys.exit("add_metal: %s has %d top cells" % (args.source, len(layout.top_cells())))
    top = layout.top_cell()
    number, datatype = (int(part) for part in args.layer.split("/"))

    box = db.DBox(*args.box)
    top.shapes(layout.layer(number, datatype)).insert(box)
    layout.write(args.target)
    print("add_metal: %s on %d/%d in %s of %s" % (box, number, datatype, top.name, args.target))


if __name__ == "__main__":
    main()
