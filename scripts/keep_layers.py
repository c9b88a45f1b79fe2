import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("layers", nargs="+", help="layer/datatype")
    options = parser.parse_args()

    keep = {tuple(int(number) for number in text.split("/")) for text in options.layers}
    layout = db.Layout()
    layout.read(options.input)
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in keep:
            layout.delete_layer(index)
    kept = list(layout.layer_infos())
    if not kept:
        sys.exit(f"keep_layers: none of {' '.join(options.layers)} in {options.input}")

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(options.output, save)
    print(f"keep_layers: {options.output} with {', '.join(str(info) for info in kept)}")


if __name__ == "__main__":
    main()
