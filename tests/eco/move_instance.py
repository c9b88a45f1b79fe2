import argparse
import sys

import klayout.db as db

# the stream writes each instance's name as GDS property 1
NAME_PROPERTY = 1


def main():
    parser = argparse.ArgumentParser(description="Move one instance of the top cell in a copy of a GDS.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("instance")
    parser.add_argument("--shift", type=float, default=0.96, help="along x, in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    if len(layout.top_cells()) != 1:
        sys.exit("move_instance: %s has %d top cells" % (args.source, len(layout.top_cells())))
    top = layout.top_cell()

    found = [instance for instance in top.each_inst()
             if instance.prop_id and dict(layout.properties(instance.prop_id)).get(NAME_PROPERTY) == args.instance]
    if len(found) != 1:
        sys.exit("move_instance: %d instances named %s in %s, expected one" % (len(found), args.instance, args.source))
    instance = found[0]
    old = instance.dcplx_trans

    instance.transform(db.DTrans(args.shift, 0.0))
    layout.write(args.target)
    print("move_instance: %s (%s) moved from %s to %s in %s" % (args.instance, instance.cell.name, old.disp,
                                                                instance.dcplx_trans.disp, args.target))


if __name__ == "__main__":
    main()
