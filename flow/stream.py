import collections
import os
import re
import sys

import pya

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_cells = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(pdk, "libs.ref", "sg13g2_sram", "lef", cell + ".lef") for cell in sram_cells]
gds_files = [os.path.join(pdk, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(pdk, "libs.ref", "sg13g2_sram", "gds", cell + ".gds") for cell in sram_cells
]


def fail(message):
    print("stream: FAIL, " + message)
    sys.exit(1)


# def_file and gds_file come from klayout's -rd options
for path in lef_files + gds_files + [def_file]:
    if not os.path.isfile(path):
        fail("missing " + path)

# DEF with absolute LEF paths and the kit's layer map
# a .lyt names its LEFs relative to the DEF's folder, and a DEF read from elsewhere loses its
# signal vias with no more than a warning, so the paths are given here
technology = pya.Technology()
technology.load(os.path.join(pdk, "libs.tech", "klayout", "tech", "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = os.path.join(pdk, "libs.tech", "klayout", "tech", "sg13g2.map")
config.read_lef_with_def = False
config.macro_resolution_mode = 1

# With -rd fill_datatype=filler the fill net's special wiring goes to the GDS as DEF fill, which the kit's map
# puts on the filler datatype (x/22). The release streams it as drawn metal, because the sign-off holds every
# wire of the database to the drawn layers, and the database must keep the fill as wiring for the extraction.
fill_net = "FILL"
wire_point = r"\( (-?\d+|\*) (-?\d+|\*) \)"
fill_wire = re.compile(r"(?:\+ ROUTED|NEW) (\w+) (\d+) \+ SHAPE DRCFILL %s %s(?: ;)?" % (wire_point, wire_point))


def fill_rectangles(lines):
    rectangles = []
    for line in lines:
        match = fill_wire.fullmatch(line.strip())
        if not match:
            fail("unread wiring of net %s: %s" % (fill_net, line.strip()))
        layer, width, x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if int(width) % 2:
            fail("odd width of net %s: %s" % (fill_net, line.strip()))
        x1, y1, x2, y2, half = int(x1), int(y1), int(x2), int(y2), int(width) // 2
        if x1 == x2:
            rectangles.append((layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
        elif y1 == y2:
            rectangles.append((layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half))
        else:
            fail("diagonal wiring of net %s: %s" % (fill_net, line.strip()))
    return rectangles


fill_datatype = globals().get("fill_datatype", "drawn")
if fill_datatype not in ("drawn", "filler"):
    fail("fill_datatype is drawn or filler, not %s" % fill_datatype)
stream_def = def_file
fills = []
if fill_datatype == "filler":
    stream_def = os.path.splitext(gds_file)[0] + "_stream.def"
    with open(def_file) as channel:
        lines = channel.read().split("\n")
    if any(line.startswith("FILLS ") for line in lines):
        fail("%s has a FILLS section already" % def_file)
    first = next((number for number, line in enumerate(lines) if line.strip().startswith("- %s " % fill_net)), None)
    fills = []
    if first is not None:
        last = first
        while not lines[last].rstrip().endswith(";"):
            last += 1
        if not re.fullmatch(r"- %s \+ USE GROUND" % fill_net, lines[first].strip()):
            fail("net %s is not a pinless ground net: %s" % (fill_net, lines[first].strip()))
        fills = fill_rectangles(lines[first + 1:last + 1])
        del lines[first:last + 1]
        start = next(number for number, line in enumerate(lines) if line.startswith("SPECIALNETS "))
        count = int(lines[start].split()[1])
        lines[start:start + 1] = ["FILLS %d ;" % len(fills)] + [
            "    - LAYER %s RECT ( %d %d ) ( %d %d ) ;" % fill for fill in fills
        ] + ["END FILLS", "", "SPECIALNETS %d ;" % (count - 1)]
    with open(stream_def, "w") as channel:
        channel.write("\n".join(lines))

layout = pya.Layout()
layout.read(stream_def, options)
top = layout.top_cells()
if len(top) != 1:
    fail("the DEF gives %d top cells" % len(top))
top = top[0]

if fill_datatype == "filler":
    # the reader puts DEF fill into a cell of its own, which is flattened into the top cell
    fill_cell = layout.cell(top.name + "_DEF_FILL")
    if fill_cell is not None:
        for index in layout.layer_indexes():
            top.shapes(index).insert(fill_cell.shapes(index))
        fill_cell.delete()

    # every fill rectangle of the DEF must come through on its layer's filler datatype
    fill_layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
    expected = collections.Counter(fill[0] for fill in fills)
    unknown = sorted(set(expected) - set(fill_layers))
    if unknown:
        fail("fill of net %s on %s, which has no filler datatype here" % (fill_net, ", ".join(unknown)))
    for name, number in fill_layers.items():
        found = top.shapes(layout.layer(number, 22)).size()
        if found != expected[name]:
            fail("%d fill rectangles on %s in the DEF, %d shapes on %d/22" % (expected[name], name, found, number))

# every via that the router placed must come through, counted by name in the DEF's nets and in
# the layout, before the kit's cells are merged
with open(lef_files[0]) as channel:
    via_names = {words[1] for words in map(str.split, channel) if len(words) > 1 and words[0].upper() == "VIA"}
routed = collections.Counter()
with open(def_file) as channel:
    in_nets = False
    for line in channel:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            routed.update(token for token in line.split() if token in via_names)
streamed = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name[len("VIA_"):]
    if instance.cell.name.startswith("VIA_") and name in via_names:
        streamed[name] += instance.na * instance.nb if instance.is_regular_array() else 1
if not routed or routed != streamed:
    lost = {name: routed[name] - streamed[name] for name in routed if routed[name] != streamed[name]}
    fail("%d routed vias in the DEF, %d in the layout, differing %s" % (sum(routed.values()), sum(streamed.values()), lost))

# cell layouts from the kit take the place of the LEF abstracts
masters = {layout.cell(index).name for index in top.each_child_cell()}
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, merge)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = sorted(name for name in masters if not name.startswith("VIA") and layout.cell(name).is_empty())
if empty:
    fail("no layout for %s" % ", ".join(empty[:10]))

layout.write(gds_file)
print("stream: %s, %d masters, %d routed vias, %d fill shapes" % (gds_file, len(masters), sum(streamed.values()),
                                                                  len(fills)))
