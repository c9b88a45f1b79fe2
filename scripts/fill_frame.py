import argparse
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

BOUNDARY = (189, 4)
BLOCK_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
                "Metal5": 67, "TopMetal1": 126}
CHIP_LAYER = ("TopMetal2", 134)
FILL = 22

# Filler to filler spaces (AFil.b, GFil.c, MxFil.b, TM1Fil.b) sit in the kit's extra rules, which the frame
# does not run, and the generator keeps no space to Activ or TopMetal1 filler, so the block's own filler
# near the outline is checked against the chip's here.
FILL_SPACE = {"Activ": 0.42, "GatPoly": 0.8, "Metal1": 0.42, "Metal2": 0.42, "Metal3": 0.42, "Metal4": 0.42,
              "Metal5": 0.42, "TopMetal1": 3.0}
EDGE_BAND_UM = 5.0
TOP_METAL2_MINIMUM = 25.0
SRAM_PREFIX = "RM_IHPSG13_"


def fail(message):
    print(f"fill_frame: {message}")
    sys.exit(1)


def read_single_top(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    return layout, layout.top_cell()


def outline_of(layout, cell):
    index = layout.find_layer(*BOUNDARY)
    if index is None or cell.shapes(index).is_empty():
        fail(f"{cell.name} has no outline on {BOUNDARY[0]}/{BOUNDARY[1]}")
    return db.Region(cell.shapes(index)).bbox()


def build(args):
    layout, block = read_single_top(args.block)
    outline = outline_of(layout, block)
    margin = round(args.margin / layout.dbu)
    frame = layout.create_cell(f"{block.name}_frame")
    frame.insert(db.CellInstArray(block.cell_index(), db.Trans(margin - outline.left, margin - outline.bottom)))
    frame_box = db.Box(0, 0, outline.width() + 2 * margin, outline.height() + 2 * margin)
    frame.shapes(layout.layer(*BOUNDARY)).insert(frame_box)
    layout.write(args.output)
    print(f"fill_frame: {frame.name} of {frame_box.width() * layout.dbu:.2f} x {frame_box.height() * layout.dbu:.2f} um "
          f"holds {block.name} with {args.margin:.2f} um round it")


def block_instance(layout, frame):
    name = frame.name.removesuffix("_frame")
    instances = [instance for instance in frame.each_inst() if instance.cell.name == name]
    if len(instances) != 1:
        fail(f"{frame.name} holds {len(instances)} instances of {name}")
    return instances[0]


def layer_region(layout, cell, layer):
    region = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == layer:
            region += db.Region(cell.begin_shapes_rec(index))
    return region


def hierarchy_counts(layout, cell):
    counts = {}
    for index in cell.called_cells() + [cell.cell_index()]:
        child = layout.cell(index)
        counts[child.name] = (sum(child.shapes(layer).size() for layer in layout.layer_indexes()), child.child_instances())
    return counts


def fill_check(args):
    layout, frame = read_single_top(args.frame)
    instance = block_instance(layout, frame)
    if args.before:
        before_layout, before_frame = read_single_top(args.before)
        if hierarchy_counts(before_layout, block_instance(before_layout, before_frame).cell) != \
                hierarchy_counts(layout, instance.cell):
            fail(f"the cells of {instance.cell.name} differ between {args.before} and {args.frame}")
    outline = db.Region(outline_of(layout, instance.cell).transformed(instance.trans))
    outline_area = outline.area()

    band = outline - outline.sized(-round(EDGE_BAND_UM / layout.dbu))
    own_fill = {}
    for name, layer in BLOCK_LAYERS.items():
        index = layout.find_layer(layer, FILL)
        region = db.Region() if index is None else db.Region(instance.cell.begin_shapes_rec(index))
        own_fill[name] = region.transformed(instance.trans) & band

    # whatever is left once the block is taken out was added round it
    frame.erase(instance)
    layers = {**BLOCK_LAYERS, CHIP_LAYER[0]: CHIP_LAYER[1]}
    failures = []
    print(f"{'layer':10} {'round the block':>16} {'inside':>8} {'inside um2':>12}")
    for name, layer in layers.items():
        added = layer_region(layout, frame, layer)
        inside = added & outline
        outside = added - outline
        print(f"{name:10} {outside.count():16} {inside.count():8} {inside.area() * layout.dbu ** 2:12.1f}")
        if outside.is_empty():
            failures.append(f"the generator placed no {name} fill round the block")
        if name != CHIP_LAYER[0] and not inside.is_empty():
            failures.append(f"{inside.count()} {name} fill shapes inside the block's outline")
        if name in own_fill and not own_fill[name].is_empty():
            close = own_fill[name].separation_check(outside, round(FILL_SPACE[name] / layout.dbu)).count()
            print(f"fill_frame: {own_fill[name].count()} {name} filler shapes of the block near its outline, "
                  f"{close} closer than {FILL_SPACE[name]} um to the chip's")
            if close:
                failures.append(f"{close} {name} filler shapes of the block too close to the chip's")
        if name == CHIP_LAYER[0]:
            density = 100.0 * inside.merged().area() / outline_area
            print(f"fill_frame: TopMetal2 fill covers {density:.2f}% of the block's outline")
            if density < TOP_METAL2_MINIMUM:
                failures.append(f"TopMetal2 fill over the block is {density:.2f}%, under {TOP_METAL2_MINIMUM:.0f}%")

    for failure in failures:
        print(f"fill_frame: {failure}")
    if failures:
        sys.exit(1)
    print("fill_frame: the chip's fill keeps off the block's layers and fills TopMetal2 over it")


NUMBER = r"-?[0-9.]+(?:e-?[0-9]+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")
VALUE = re.compile(r"^(polygon|box|edge|edge-pair|path): *\((.*)\)$")
NOTE = re.compile(r"^(text|float): ")


def marker_box(text, source):
    match = VALUE.match(text.strip())
    if NOTE.match(text.strip()):
        return None
    if not match:
        fail(f"unparsed marker value in {source}: '{text.strip()}'")
    points = [(float(x), float(y)) for x, y in POINT.findall(match.group(2))]
    if not points:
        fail(f"unparsed marker value in {source}: '{text.strip()}'")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return db.DBox(min(xs), min(ys), max(xs), max(ys))


def read_items(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    items = root.find("items")
    if root.find("categories") is None or items is None:
        fail(f"{path} has no categories or items")
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip().strip("'")
        cell = item.findtext("cell", "").strip()
        boxes = [marker_box(value.text or "", path) for value in item.iter("value")]
        boxes = [box for box in boxes if box is not None]
        if not rule or not cell or not boxes:
            fail(f"unparsed item in {path}: rule '{rule}', cell '{cell}', {len(boxes)} shapes")
        yield rule, cell.split(":")[0], boxes


def drc_check(args):
    run_dir = pathlib.Path(args.run_dir)
    log = pathlib.Path(args.log)
    if not log.is_file():
        fail(f"no DRC log {log}")
    text = log.read_text(errors="replace")
    for pattern in ("generated an exception", "Traceback", "did not generate"):
        if pattern in text:
            fail(f"the DRC run reports '{pattern}' in {log}")
    if "Total DRC Run time" not in text or not re.search(r"DRC Check (Passed|Failed)", text):
        fail(f"the DRC run did not finish in {log}")

    # the kit's script merges the tables' reports into one and deletes them when more than one table ran
    reports = sorted(run_dir.glob("*_full.lyrdb")) or sorted(run_dir.glob("*.lyrdb"))
    if len(reports) != 1:
        fail(f"expected one DRC report in {run_dir}, found {len(reports)}")
    prefix = reports[0].name.removesuffix("full.lyrdb") if reports[0].name.endswith("_full.lyrdb") \
        else reports[0].name.rsplit("_", 1)[0] + "_"
    tables = []
    for table_log in sorted(run_dir.glob(f"{prefix}*.log")):
        table = table_log.name.removeprefix(prefix).removesuffix(".log")
        if not re.search(r"KLayout DRC run for .* completed in", table_log.read_text(errors="replace")):
            fail(f"table {table} did not finish in {table_log}")
        tables.append(table)
    if not tables:
        fail(f"no table log in {run_dir}")
    paths = reports

    placements, srams = {}, []
    if args.frame:
        layout, frame = read_single_top(args.frame)
        block = block_instance(layout, frame)
        placements = {frame.name: db.DCplxTrans(), block.cell.name: block.dcplx_trans}
        srams = [instance.dbbox().transformed(block.dcplx_trans) for instance in block.cell.each_inst()
                 if instance.cell.name.startswith(SRAM_PREFIX)]
        if not srams:
            fail(f"no {SRAM_PREFIX} macro found in {args.frame}")

    # The kit's SRAM layouts carry markers of their own under this deck, and the sign-off treats the macros
    # as black boxes, so markers inside their outlines in the frame are counted and left out.
    kept, left_out = {}, {}
    for path in paths:
        for rule, cell, boxes in read_items(path):
            inside = bool(srams) and cell.startswith(SRAM_PREFIX)
            if srams and cell in placements:
                boxes = [box.transformed(placements[cell]) for box in boxes]
                inside = all(any(sram.contains(box.p1) and sram.contains(box.p2) for sram in srams) for box in boxes)
            counts = left_out if inside else kept
            counts[(rule, cell)] = counts.get((rule, cell), 0) + 1

    print(f"fill_frame: {len(tables)} tables ran: {' '.join(tables)}")
    if srams:
        print(f"fill_frame: markers inside the outlines of the {len(srams)} SRAM macros are left out, "
              "as the sign-off treats the macros as black boxes")
    for (rule, cell), count in sorted(left_out.items()):
        print(f"fill_frame: left out {count} {rule} markers of {cell} inside the SRAM macros' outlines")
    for (rule, cell), count in sorted(kept.items()):
        print(f"fill_frame: DRC marker {rule} in {cell}: {count}")
    if kept:
        fail(f"{sum(kept.values())} DRC markers" + (" outside the SRAM macros" if srams else ""))
    print("fill_frame: no DRC marker" + (" outside the SRAM macros" if srams else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    frame = commands.add_parser("build")
    frame.add_argument("block")
    frame.add_argument("output")
    frame.add_argument("--margin", type=float, default=50.0)
    fill = commands.add_parser("fill")
    fill.add_argument("frame")
    fill.add_argument("--before", help="the frame before the fill, whose block must come out unchanged")
    drc = commands.add_parser("drc")
    drc.add_argument("run_dir")
    drc.add_argument("--log", required=True)
    drc.add_argument("--frame")
    args = parser.parse_args()
    {"build": build, "fill": fill_check, "drc": drc_check}[args.command](args)


if __name__ == "__main__":
    main()
