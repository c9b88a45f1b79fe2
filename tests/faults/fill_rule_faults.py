#!/usr/bin/env python3
# deliberate test bug: a small GDS in which each filler rule of the kit fails once
import sys

import klayout.db as db

# rule, then rectangles as (layer, datatype, left, bottom, right, top) in um
FAULTS = [
    ("M1Fil.a2", [(8, 22, 30.0, 10.0, 36.0, 11.0)]),
    ("M2Fil.b", [(10, 22, 20.0, 10.0, 22.0, 12.0), (10, 22, 22.3, 10.0, 24.3, 12.0)]),
    ("M3Fil.a1", [(30, 22, 10.0, 10.0, 10.5, 12.0)]),
    ("M4Fil.c", [(50, 0, 40.0, 10.0, 40.2, 20.0), (50, 22, 40.5, 10.0, 42.5, 12.0)]),
    ("M5Fil.d", [(67, 22, 50.0, 10.0, 52.0, 12.0), (26, 0, 52.5, 10.0, 55.0, 12.0)]),
    ("TM1Fil.a", [(126, 22, 60.0, 10.0, 64.0, 14.0)]),
    ("TM1Fil.b", [(126, 22, 70.0, 10.0, 78.0, 18.0), (126, 22, 80.0, 10.0, 88.0, 18.0)]),
    ("TM1Fil.c", [(126, 0, 100.0, 10.0, 101.64, 30.0), (126, 22, 102.64, 10.0, 110.64, 18.0)]),
]


def main():
    path, top_name = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(top_name)
    top.shapes(layout.layer(189, 4)).insert(db.DBox(0.0, 0.0, 200.0, 200.0))
    for rule, rectangles in FAULTS:
        for number, datatype, *box in rectangles:
            top.shapes(layout.layer(number, datatype)).insert(db.DBox(*box))
    layout.write(path)
    print(f"fill_rule_faults: {path} fails {', '.join(rule for rule, _ in FAULTS)}")


if __name__ == "__main__":
    main()
