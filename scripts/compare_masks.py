import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# layers that a metal-only ECO may change, in every datatype
METAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIA_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# arrays, boxes and paths are compared as the instances and polygons they stand for, and duplicates
# and properties are left out, since none of them changes a mask
DIFF_FLAGS = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
              | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.FlattenArrayInsts
              | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.IgnoreDuplicates)

SHOWN_INSTANCES = 10

lines = []


def say(text):
    print(text)
    lines.append(text)


def finish(out, status):
    if out:
        with open(out, "w") as channel:
            channel.write("\n".join(lines) + "\n")
    return status


def read_layer_table(path):
    """Kit's name of each layer/datatype, and the kind of each layer number."""
    names = {}
    kinds = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        match = re.search(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if not name or not match:
            continue
        number, datatype = int(match.group(1)), int(match.group(2))
        names[(number, datatype)] = name
        base = name.split(".")[0]
        kinds[number] = "metal" if base in METAL_LAYERS else "via" if base in VIA_LAYERS else "base"
    found = {name.split(".")[0] for name in names.values()}
    missing = [name for name in METAL_LAYERS + VIA_LAYERS if name not in found]
    if missing:
        raise ValueError("no %s in the layer table" % ", ".join(missing))
    return names, kinds


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError("%d top cells (%s)" % (len(tops), ", ".join(cell.name for cell in tops[:5])))
    return layout


class Side:
    """One layout, with the flat placements of its cells and the flat contents of the cells it places."""

    def __init__(self, layout):
        self.layout = layout
        self.top = layout.top_cell().cell_index()
        self.placed = {self.top: 1}
        self.held = {}

    def placements(self, index):
        if index not in self.placed:
            self.placed[index] = sum(self.placements(parent.parent_cell_index()) * parent.inst().size()
                                     for parent in self.layout.cell(index).each_parent_inst())
        return self.placed[index]

    def contents(self, index):
        if index not in self.held:
            cell = self.layout.cell(index)
            held = collections.defaultdict(lambda: [0, 0])
            for layer in self.layout.layer_indexes():
                shapes = cell.shapes(layer)
                if shapes.is_empty():
                    continue
                region = db.Region(shapes)
                region.merged_semantics = False
                held[layer][0] += shapes.size()
                held[layer][1] += region.area()
            children = collections.Counter()
            for instance in cell.each_inst():
                children[instance.cell_index] += instance.cell_inst.size()
            for child, placed in children.items():
                for layer, (count, area) in self.contents(child).items():
                    held[layer][0] += count * placed
                    held[layer][1] += area * placed
            self.held[index] = dict(held)
        return self.held[index]


def compare(first, second):
    """Flat shape counts and areas only in each layout, by layer/datatype, and the differing instances."""
    sides = (Side(first), Side(second))
    counts = collections.defaultdict(lambda: [0, 0, 0])
    instances = []
    errors = []
    where = {}

    def begin_cell(cell_first, cell_second):
        where["cells"] = (cell_first.cell_index(), cell_second.cell_index())
        where["name"] = cell_first.name

    def begin_layer(info, index_first, index_second):
        where["layer"] = (info.layer, info.datatype)

    # the comparison turns an exception in a handler into a warning, so every handler records its own
    def shape(side):
        def handler(item, property_id):
            try:
                placed = sides[side].placements(where["cells"][side])
                entry = counts[where["layer"]]
                entry[side] += placed
                if isinstance(item, (db.Polygon, db.SimplePolygon, db.Box)):
                    entry[2] += item.area() * placed
                elif isinstance(item, db.Path):
                    entry[2] += item.polygon().area() * placed
            except Exception as error:
                errors.append(repr(error))
        return handler

    def instance(side):
        def handler(array, property_id):
            try:
                placed = sides[side].placements(where["cells"][side]) * array.size()
                if not placed:
                    return
                layout = sides[side].layout
                for layer, (count, area) in sides[side].contents(array.cell_index).items():
                    info = layout.get_info(layer)
                    entry = counts[(info.layer, info.datatype)]
                    entry[side] += count * placed
                    entry[2] += area * placed
                instances.append((side, layout.cell(array.cell_index).name, where["name"],
                                  array.cplx_trans.disp.to_dtype(layout.dbu)))
            except Exception as error:
                errors.append(repr(error))
        return handler

    diff = db.LayoutDiff()
    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in ["polygon", "box", "path", "text", "edge", "edge_pair"]:
        setattr(diff, "on_%s_in_a_only" % kind, shape(0))
        setattr(diff, "on_%s_in_b_only" % kind, shape(1))
    diff.on_instance_in_a_only = instance(0)
    diff.on_instance_in_b_only = instance(1)
    same = diff.compare(first, second, DIFF_FLAGS)

    if errors:
        raise RuntimeError("comparison stopped, %s" % errors[0])
    if not same and not counts and not instances:
        raise RuntimeError("the layouts differ in a way that no layer shows")
    return counts, instances


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers whose flattened geometry differs "
                                     "between two layouts, which may be metal and via layers only.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--layers", help="the kit's KLayout layer table (sg13g2.lyp); found under PDK_ROOT if left out")
    parser.add_argument("--out", help="text file for the same list")
    args = parser.parse_args()
    start = time.time()

    say("compare_masks: first  %s" % args.first)
    say("compare_masks: second %s" % args.second)

    table = args.layers
    if not table:
        if "PDK_ROOT" not in os.environ:
            say("compare_masks: FAIL, no layer table, give --layers or set PDK_ROOT")
            return finish(args.out, 1)
        table = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    try:
        names, kinds = read_layer_table(table)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        say("compare_masks: FAIL, cannot read the layer table %s: %s" % (table, error))
        return finish(args.out, 1)

    layouts = []
    for path in (args.first, args.second):
        try:
            layouts.append(read_layout(path))
        except Exception as error:
            reason = (str(error).strip().splitlines() or [type(error).__name__])[0]
            say("compare_masks: FAIL, cannot read %s: %s" % (path, reason))
            return finish(args.out, 1)
    first, second = layouts
    read = time.time()

    top_names = [layout.top_cell().name for layout in layouts]
    if top_names[0] != top_names[1]:
        say("compare_masks: FAIL, the top cells differ: %s in the first, %s in the second" % tuple(top_names))
        return finish(args.out, 1)
    if abs(first.dbu - second.dbu) > 1e-12:
        say("compare_masks: FAIL, the database units differ: %g and %g um" % (first.dbu, second.dbu))
        return finish(args.out, 1)
    say("compare_masks: top cell %s, %d and %d cells, read in %.1f s" % (top_names[0], first.cells(),
                                                                          second.cells(), read - start))

    try:
        counts, instances = compare(first, second)
    except RuntimeError as error:
        say("compare_masks: FAIL, %s" % error)
        return finish(args.out, 1)
    compared = time.time()

    differing = sorted(key for key, entry in counts.items() if entry[0] or entry[1])
    changed = {"metal": [], "base": []}
    rows = []
    for key in differing:
        name = names.get(key, "-")
        kind = kinds.get(key[0], "base")
        label = "%d/%d" % key
        changed["base" if kind == "base" else "metal"].append("%s (%s)" % (name, label) if key in names else label)
        area = counts[key][2] * first.dbu * first.dbu
        rows.append((label, name, kind, counts[key][0], counts[key][1], area))
    if rows:
        width = max(len(row[1]) for row in rows + [("", "name")])
        say("%-8s %-*s %-5s %11s %11s %12s" % ("layer", width, "name", "kind", "first only", "second only", "area um2"))
        for row in rows:
            say("%-8s %-*s %-5s %11d %11d %12.3f" % (row[0], width, row[1], *row[2:]))

    for side, cell, parent, place in instances[:SHOWN_INSTANCES]:
        say("compare_masks: an instance of %s in %s at %.3f,%.3f is only in the %s" % (
            cell, parent, place.x, place.y, "first" if side == 0 else "second"))
    if len(instances) > SHOWN_INSTANCES:
        say("compare_masks: %d more instances differ" % (len(instances) - SHOWN_INSTANCES))

    timing = "compared in %.1f s, %.1f s in all" % (compared - read, compared - start)
    if changed["base"]:
        say("compare_masks: FAIL, base layers differ: %s (%s)" % (", ".join(changed["base"]), timing))
        return finish(args.out, 1)
    if changed["metal"]:
        say("compare_masks: pass, metal and via layers differ: %s (%s)" % (", ".join(changed["metal"]), timing))
    else:
        say("compare_masks: pass, no layer differs (%s)" % timing)
    return finish(args.out, 0)


if __name__ == "__main__":
    sys.exit(main())
